Wattlebird-GCP integration notes
================================

The block is delivered as a hard macro with its GDS, DEF, LEF, Liberty at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, gate-level netlists with and
without physical cells, SPEF at the same corners and the SDC of both modes
at each corner, in one folder for each revision (``make handoff``) with a
manifest that gives each file's checksum, the commit and the stage that made
it. It is placed once per chip, between the range processor on its north
edge and the weather processor on its south edge, with the long edges
against those neighbours.


Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - side
     - ports
   * - north
     - ``ret_valid``, ``ret_ready``, ``ret_data[31:0]``
   * - south
     - ``out_valid``, ``out_ready``, ``out_data[33:0]``, ``core_clk``,
       ``core_rst_n``
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``, ``fill_tvalid``,
       ``fill_tready``, ``fill_tdata[31:0]``, ``fill_tuser[7:0]``,
       ``fill_tlast``
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``, ``scan_en``,
       ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``

All signal pins are on met2 or met3 at the die edge. Their order and
positions are listed in the Pin order document, which is generated from the
placed database and changes until the outline is frozen. The budgets that the
neighbours must meet are those of the plan's port budget table, counted from
the mean clock arrival at the block's registers.


Clocks
------

``core_clk`` and ``ring_clk`` have no latency in front of the block's pins
and reach the registers through the block's own trees. To the chip's tree
each clock pin is one sink, with the block's registers one insertion delay
behind it. The chip has to deliver the clock to the pin that much earlier
than to the neighbours' port registers, so that both sides line up at the
block's mean arrival, from which the port budgets count. The figures below come from run 15's base
database with each corner's Liberty and the hand-off folder's SPEF of that
corner, without derates, as printed by the hand-off SDC sessions of
``make handoff``. Arrivals are in ns after the edge at the clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flip-flops, min / mean / max
     - SRAM clock pins, min / mean / max
   * - ``core_clk``
     - ss_100C_1v60
     - 4.067 / 4.599 / 5.055
     - 3.685 / 4.089 / 4.677
   * - ``core_clk``
     - tt_025C_1v80
     - 2.286 / 2.569 / 2.814
     - 2.059 / 2.289 / 2.616
   * - ``core_clk``
     - ff_n40C_1v95
     - 1.508 / 1.690 / 1.844
     - 1.355 / 1.506 / 1.722
   * - ``ring_clk``
     - ss_100C_1v60
     - 1.649 / 1.736 / 1.824
     - none
   * - ``ring_clk``
     - tt_025C_1v80
     - 0.927 / 0.980 / 1.037
     - none
   * - ``ring_clk``
     - ff_n40C_1v95
     - 0.621 / 0.657 / 0.701
     - none

``core_clk`` clocks 6,528 flip-flops and the 18 clock pins of the nine SRAMs,
and ``ring_clk`` 142 flip-flops. The SRAM pins' loads come from their typical
view at every corner, so their ss and ff figures are estimates. The terrain
banks' clock pins come earliest, by design (the plan, SRAM clock windows).
The scan lockup latch opens on the falling edge of ``core_clk`` and arrives
3.989, 2.275 and 1.541 ns after it at ss, tt and ff. Sign-off times with 5%
derates, so its late arrivals are 5% above these figures and its early ones
5% below. Revision 1 of run 15, printed the same way, is within 3 ps of
these figures at every corner. Against release 1.0.1 (run 14) the
registers' mean arrival of ``core_clk`` is 0.235 ns later at ss, 0.112 ns
at tt and 0.068 ns at ff, since the clock gates now sit one level above
their registers (the plan, Clock trees), and the chip's tree has to start
that much earlier.


Resets
------

``core_rst_n`` must also reset the range processor, the terrain DMA and the
weather processor, because the measured returns and the output carry no beam
counter and the fill stream no beat counter. After the reset the range
processor restarts at bin 0 of a beam, the terrain DMA at beat 0 of a tile,
and the weather processor expects bin 0 of a beam, which the output marks
with ``out_data[33]``. Both resets must be held low for at least 300 ns.
Both clocks must run while either reset is asserted.


Register ring
-------------

The node adds eight ``ring_clk`` cycles of delay to every byte. A master
addresses this node with a hop count equal to the number of nodes before it
on the ring. A read frame that follows a write to this node needs at least
three idle ring cycles between the two, or it may come back refused.
``ring_rst_n`` should be shared by every node of the ring and its master, so
that framing restarts everywhere at once; a node released while its upstream
neighbour is in the middle of a frame can take the rest of that frame as a new
one. Configuration is written while ``CTRL.hold`` is set and
``STATUS.idle`` reads 1, and the hold bit is cleared to start the beams.


Power
-----

The supply nets are ``VPWR`` and ``VGND``, brought out as the horizontal met5
straps of the block's grid, which the chip grid must reach from above or at
the short edges. The SRAMs' ``vccd1`` and ``vssd1`` are tied to them inside
the block. The drop analysis counts 6 mW for each SRAM.


Scan shift
----------

In scan shift both clocks run at 50 ns from one tester source, and
``scan_mode`` and ``scan_en`` are held at 1. The shift SDC gives every scan
port 20 ns of the period for the logic outside the block, with a minimum of
0 ns, counted like every other budget from its clock's mean register arrival.
``scan_in[3:0]`` and ``scan_out[2:0]`` are on ``core_clk``, and ``scan_out[3]``
is on ``ring_clk`` because chain 3 ends on the ring_clk registers.
``scan_en`` and ``scan_mode`` get no delay. Both modes hold them by case
analysis, so no path from them is timed, and the test logic should switch
them only while both clocks are stopped.

The worst path of each scan port with the hand-off shift SDC, from
``make handoff-sdc-check`` on run 12's base (hand-off netlist and SPEF, the
PDK's Liberty) is listed below. Times are in ns after the edge at the block's
clock pin, so they contain the insertion delay. An input's arrival and
required time are those at its first scan flip-flop, and the arrival includes
the 20 ns or 0 ns budget. An output's times are those at the pin, and its
required time includes the budget.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - ss arrival / required
     - ss slack
     - ff arrival / required
     - ff slack
   * - ``scan_in[0]``
     - setup
     - 25.855 / 52.860
     - 27.005
     - 22.245 / 50.849
     - 28.605
   * - ``scan_in[0]``
     - hold
     - 5.298 / 4.014
     - 1.284
     - 2.028 / 1.573
     - 0.455
   * - ``scan_in[1]``
     - setup
     - 25.601 / 53.012
     - 27.411
     - 22.126 / 50.909
     - 28.783
   * - ``scan_in[1]``
     - hold
     - 5.114 / 4.181
     - 0.932
     - 1.929 / 1.608
     - 0.321
   * - ``scan_in[2]``
     - setup
     - 25.364 / 52.925
     - 27.561
     - 22.041 / 50.883
     - 28.842
   * - ``scan_in[2]``
     - hold
     - 4.916 / 4.120
     - 0.796
     - 1.865 / 1.608
     - 0.257
   * - ``scan_in[3]``
     - setup
     - 25.082 / 52.815
     - 27.733
     - 21.892 / 50.868
     - 28.976
   * - ``scan_in[3]``
     - hold
     - 4.607 / 3.978
     - 0.629
     - 1.716 / 1.562
     - 0.154
   * - ``scan_out[0]``
     - setup
     - 7.981 / 33.961
     - 25.981
     - 2.868 / 31.228
     - 28.361
   * - ``scan_out[0]``
     - hold
     - 6.992 / 3.996
     - 2.997
     - 2.564 / 1.523
     - 1.041
   * - ``scan_out[1]``
     - setup
     - 7.466 / 33.961
     - 26.495
     - 2.695 / 31.228
     - 28.533
   * - ``scan_out[1]``
     - hold
     - 6.587 / 3.996
     - 2.591
     - 2.414 / 1.523
     - 0.890
   * - ``scan_out[2]``
     - setup
     - 6.936 / 33.961
     - 27.026
     - 2.507 / 31.228
     - 28.721
   * - ``scan_out[2]``
     - hold
     - 6.129 / 3.996
     - 2.134
     - 2.246 / 1.523
     - 0.723
   * - ``scan_out[3]``
     - setup
     - 2.808 / 31.034
     - 28.226
     - 0.988 / 30.156
     - 29.168
   * - ``scan_out[3]``
     - hold
     - 2.442 / 1.348
     - 1.094
     - 0.882 / 0.553
     - 0.330

Revision 1's slacks are within 21 ps of these.


Revisions
---------

The block ships in two revisions with the same outline, pins, pin order,
supplies, clocks, port budgets and register map. They differ in one
arbitration rule and in the revision field of ``ID``:

.. list-table::
   :header-rows: 1

   * - item
     - revision 0 (base)
     - revision 1 (fill preemption)
   * - fill write against a gather on the same bank's read-write port
     - the write waits
     - from three buffered entries the write takes the port and the
       gather's lanes replay
   * - ``fill_tready``
     - can stay low while gathers hold the port (no bound)
     - falls only at a tile's first beat, at most four cycles
   * - ``STALL_COUNT``
     - conflict stalls
     - conflict and preemption stalls
   * - ``ID`` (0x005)
     - 0x4743_0004
     - 0x4743_0104
   * - layout
     - the base database
     - the base database with the patch's 26 cells, 17 buffers and 4
       antenna diodes added, 8 base cells on the patch's paths resized (4
       of them moved), 12 gates without loads removed, and only the 198
       nets of the changed cells routed again, every other net keeping the
       base's wires (run 15)

Software tells the revisions apart by ``ID[15:8]``. The terrain DMA of the
next stepping, with its faster bursts, needs revision 1 to keep its bursts
from waiting behind gathers.

Views
-----

Each corner's Liberty model is written in an OpenROAD session of its own,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The SDC's driving cells are
left out while the models are written, so that the top's own drivers are not
counted twice. The SRAMs have only a typical timing view, which every corner
uses, so arcs through the SRAMs are estimates at ss and ff. The Liberty
models cover functional mode only and carry no power pins. The LEF abstract
covers the whole outline with obstructions on met1 to met5, and the supply
pins are the met5 straps inside it.

The project's constraints count every port budget from the clock's mean
arrival at the registers through helper procedures of the sign-off command,
which the chip's tools do not have. The hand-off SDCs are those constraints
with the helper's answer written out. For each mode and corner
(``gcp_func_ss_100C_1v60.sdc``, ``gcp_shift_ff_n40C_1v95.sdc`` and so on)
``make handoff`` reads the final database with the corner's Liberty, the
folder's SPEF and the helper, and writes each budget with the
``-reference_pin`` that the helper chose, the register clock pin that arrives
at the mean. Clocks are propagated unconditionally, and the files source
nothing. The pin differs between corners, so each SDC belongs to its own
corner:

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - ``core_clk`` reference pin
     - ``ring_clk`` reference pin
   * - 0
     - ss_100C_1v60
     - ``gen_lane[0].u_lane.height[5]_reg/CLK``
     - ``u_ring.held_address[1]_reg/CLK``
   * - 0
     - tt_025C_1v80
     - ``gen_lane[2].u_lane.backscatter_table[434]_reg/CLK``
     - ``u_ring.held_address[1]_reg/CLK``
   * - 0
     - ff_n40C_1v95
     - ``gen_lane[0].u_lane.backscatter_table[247]_reg/CLK``
     - ``u_ring.held_address[1]_reg/CLK``
   * - 1
     - ss_100C_1v60
     - ``gen_lane[0].u_lane.backscatter_table[27]_reg/CLK``
     - ``u_ring.held_address[0]_reg/CLK``
   * - 1
     - tt_025C_1v80
     - ``gen_lane[0].u_lane.backscatter_table[511]_reg/CLK``
     - ``u_ring.held_address[1]_reg/CLK``
   * - 1
     - ff_n40C_1v95
     - ``gen_lane[0].u_lane.backscatter_table[138]_reg/CLK``
     - ``u_ring.held_address[1]_reg/CLK``

We tried fixed delays in place of the pin on the base at ss in functional
mode, with the pin's late arrival added to each ``-max`` budget and its early
arrival to each ``-min`` budget (subtracted for outputs). Every ``core_clk``
port then timed within 1 ps, but ``scan_out[3]``, whose bound is a
``set_max_delay`` that ignores clock latency, moved by 10.7 ns, and the
numbers hold only under sign-off's 5% derates. The SDCs therefore keep the
pins.

``make handoff-sdc-check`` reads each revision's SDCs in a session of its
own with nothing but the hand-off netlist and SPEF, the PDK's Liberty and
LEF, and no file of the sign-off command, and compares every port's worst
setup and hold slack with a session that reads the project's constraints the
sign-off way, and with the slacks in sign-off's own timing facts. On runs 12,
14 and 15 it passed for both revisions in both modes at ss and ff. Every one of the
211 ports matched the sign-off way exactly at the reports' 0.1 ps. Of the 411
timed setup and hold lines in functional mode (412 in shift), 401 (402) equal
sign-off's own slacks. The other 10 are inputs whose worst path ends at a
register that a worse path from elsewhere also reaches. Sign-off keeps only
the worst path of each endpoint, so for these the check can only confirm that
its figure is no better than ours.
