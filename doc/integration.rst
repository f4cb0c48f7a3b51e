Wattlebird-GCP integration notes
================================

The block is delivered as a hard macro with its GDS, DEF, LEF, Liberty at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, gate-level netlists with and
without physical cells, SPEF at the same corners and the SDC of both modes,
in one folder for each revision (``make handoff``) with a manifest that gives
each file's checksum, the commit and the stage that made it. It is placed once per chip, between
the range processor on its north edge and the weather processor on its south
edge, with the long edges against those neighbours.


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
the mean clock arrival at the block's port registers.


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
three idle ring cycles between the two, or it comes back refused.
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
     - the base database with the patch's 24 cells, 15 buffers and 86
       antenna diodes added, 15 base cells on the patch's paths resized and
       moved, 5 gates without loads removed, and the design routed again by
       the detailed router (run 12)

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
pins are the met5 straps inside it. The SDCs source the sign-off's helper
procedures (``/opt/signoff/sdc.tcl``), which the top needs to read them.
