Wattlebird-GCP design plan
==========================

The ground-clutter predictor sits between the range processor (north) and
the weather processor (south) of the airborne weather radar processor, once
per chip. For every beam position it works out where each of the beam's
4,096 ground samples (512 range bins, eight cross-range samples each) lands
on the cached terrain, predicts the clutter level of each bin at both antenna
tilts, and compares it with the measured returns. The ports, registers and
arithmetic are specified in the interface specification. This plan covers
the units, the pipeline, the clocks and resets, and the floorplan, with the
sizes and margins derived.

The block is built flat as one level, ``gcp``, on sky130_fd_sc_hd, and is
timed at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with 5% OCV. core_clk
runs at 12.8 ns (78 MHz) and ring_clk at 50 ns (20 MHz).


Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - sequencer
     - ``gcp_seq``
     - descriptor register at the west pins, beam start, bin admission,
       per-bin constants, issue of ``LANES`` samples per cycle
   * - lane front end (x ``LANES``)
     - ``gcp_lane_front``
     - sample position, tile compare, bank and word address
   * - tile tags
     - ``gcp_tile_tags``
     - 16 tags with valid bits, in flops
   * - tile fill
     - ``gcp_fill``
     - AXI4-Stream slave with a 2-entry skid register at the west pins,
       4-entry fill buffer beside the banks, slot choice, tag clear and set
   * - bank arbiter
     - ``gcp_bank_arb``
     - per-bank grants, conflict stall, replay bookkeeping, fill writes
   * - gather crossbar
     - ``gcp_gather_xbar``
     - address muxes into the eight bank ports, read muxes, hold registers
   * - terrain banks (x4)
     - ``gcp_sram_512x32``
     - sky130_sram_2kbyte_1rw1r_32x512_8
   * - lane back end (x ``LANES``)
     - ``gcp_lane``
     - height, depression angle, pattern gain from its own
       ``gcp_sram_256x32`` (sky130_sram_1kbyte_1rw1r_32x256_8), backscatter
       from its own 32-entry flop table, two power products
   * - bin unit
     - ``gcp_bin``
     - lane sums per tilt, bin accumulator, level conversion, range scaling
   * - decision unit
     - ``gcp_decide``
     - return buffer (``gcp_sram_512x32``), match, mask or subtract, output
       queue
   * - ring node and registers
     - ``gcp_ring``, ``gcp_regs``
     - ring node on ring_clk, crossing into core_clk, register file
   * - wrappers
     - ``gcp_clock_gate``, ``gcp_sync``, ``gcp_reset_sync``
     - clock gate, synchroniser and reset synchroniser

With four lanes the block holds nine SRAMs: four terrain banks, four pattern
tables and the return buffer.


Pipeline
--------

A group of ``LANES`` consecutive samples moves through the pipeline as one
unit. The sample address register (C0) is the output of the front end's
position step, and the bound of 11 cycles runs from it to the bin
accumulator.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - C0
     - sample address register, written by the issue stage
   * - C1
     - tile compare against 16 tags, bank decode, register
   * - C2
     - arbitration, conflict stall to the front-end clock-gate enables,
       address mux to the bank pins
   * - C3
     - bank read (data after the falling edge), read mux and hold, register
       beside the crossbar
   * - C4
     - route to the lane back end, height above terrain
   * - C5
     - height times 1/R with the curvature term, depression angle
   * - C6
     - offsets from both tilts, pattern address to the lane's SRAM,
       backscatter index
   * - C7
     - pattern read at both tilts (data after the falling edge), backscatter
       mux
   * - C8, C9
     - the two power products, two-stage 16x16 multipliers
   * - C10
     - lane sum per tilt, split by bin
   * - C11
     - bin accumulator

Range scaling, level conversion, the decision and the output queue follow
and are outside the bound. A stage added in C1 to C11 must be paid for by
merging two others.

The conflict stall is decided in C2 and gates the clocks of C0, C1, C2 and
the issue stage in the same cycle, through the enables of their clock gates.
Served lanes keep their data in a hold register, and a group leaves C3 only
when every lane that hit has its data, so the back ends see a bubble and
never stall. The front ends of all lanes sit with the arbiter in the channel
between the banks, so the stall travels a few hundred microns. The stall
also ends at ``BEAM_COUNT`` through ``beam_start``. The counter's increment
is therefore worked out ahead of it, and ``beam_start`` only selects between
the count and the count plus one, so it never runs through the 32-bit carry
chain.

Both SRAM reads are half-cycle reads: the address is captured on a rising
edge and the data is valid 3 ns after the next falling edge. C3 therefore has
6.4 ns less 3 ns for the read mux and the trip round the macro, which is why
the elevation is registered beside the crossbar and travels to the lane in
C4.


Throughput and lane count
-------------------------

A beam takes ``ceil(4096 / LANES)`` cycles plus conflict stalls, provided
the returns arrive ahead of need and the output is not held. The output
queue has 16 entries. Between admission and the queue a bin spends about 20
cycles (issue, C1 to C11, four cycles of level conversion and two of
decision), which is at most 10 bins at four lanes and 13 at five, so the
queue never limits the sustained rate.

Lanes that want the same word of a bank share its read, so conflicts come
only from different words on one bank. Averaged over every step code, the
reference model gives 2.8, 7.2 and 55 stall cycles per beam at three, four
and five lanes, and beams whose tiles fit the cache (steps under about 0.25
post) have none.

``LANES`` is 4. The first synthesis gave 29,651, 35,560 and 42,798 cells
(logic, registers and clock gates) at three, four and five lanes, and four
lanes come nearest the planned 36,000 with a beam time of 1,024 cycles.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - loads
   * - core_clk
     - 12.8 ns
     - port ``core_clk``
     - everything but the ring transport, through clock gates on the lane
       front ends, the lane back-end stages and the cache pipelines
   * - ring_clk
     - 50 ns
     - port ``ring_clk``
     - ring node input, delay line, frame decode and the ring end of the
       crossing

The two clocks are asynchronous. Setup uncertainty is 0.4 ns and hold
uncertainty 50 ps in both modes. There are two modes: ``func``, and
``shift``, in which both clocks run at 50 ns with ``scan_en`` and
``scan_mode`` high.

Each domain's reset is asserted asynchronously and released through a
``gcp_reset_sync``, which ``scan_mode`` bypasses. A ring write crosses into
core_clk by a toggle synchroniser with its address and data held stable, and
the readback crosses back the same way. Each reset is brought into the other
domain through its own synchroniser, where it blocks the strobe of that end
of the crossing. Each toggle is cleared only by the other domain's reset as
brought across, so neither reset alone makes a false edge at the far end. At
the core end the toggle path is two stages longer than the reset path, so
the block always arrives before a toggle that changed at a ring reset, and
while blocked the core end follows the toggle so that no edge is left
pending. The readback toggle has two stages at the ring end, because a read
frame must have its data before its byte 3 leaves the node. Every crossing and asynchronous input is bounded by a
``set_max_delay`` of 12.8 ns.

The ring answers a ``PATTERN`` write two core cycles before the pattern
tables take it, and the tables outlive a core reset. So the table write's
strobe, address and data, in ``gcp_regs`` and in each lane, have no reset: a
reset that falls between the answer and the SRAM edge cannot cancel a write
that was answered, and the tables' select, write enable and address never
change with the reset. The strobe is low from the second edge of a reset on,
because the reset clears the ring's request.

Scan is full scan with four chains from ``scan_in[3:0]`` to
``scan_out[3:0]``, with ``scan_en`` as the shift enable. Every register is a
scan flop. The clock gates take ``scan_en`` on their test enable and are in no
chain. The chains are stitched after global placement. The core_clk registers
are cut into four bands along the long axis, and each band is walked in a
serpentine of horizontal lanes that starts and ends on its east side, next to
the scan pins. The ring_clk registers close the east chain behind a lockup
latch (dlxtn), clocked by the clock of the last core_clk register and open
while core_clk is low. In shift both clocks come from one source, and the
latch holds the core bit for the half cycle by which the ring clock may
arrive late, so it adds no shift cycle. The east chain takes that many fewer
core_clk registers, so the four chains differ by at most one register. A
synchroniser's first stage shifts into its own second stage, and no chain
ends on a first stage, because that stage would then also drive a port. The
chain report lists each chain's registers in shift order, and the scan shift
check flushes every chain of the gate-level netlist against it.

Clock trees
~~~~~~~~~~~

Each clock port drives one buf_16 beside its pin. Below it a buffered trunk
reaches the group drivers, and every register and SRAM clock pin sits two
local drivers below the trunk:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - drives
     - placed
   * - group driver
     - a copy of the registers' clock gate (sdlclkp_4), or a clkbuf_4 for
       free registers
     - at most 8 leaf drivers within 150 um
     - at the group's centre
   * - leaf driver
     - a clkbuf_4
     - at most 12 registers within 45 um
     - at the cluster's centre
   * - SRAM clock driver, in a free group
     - the port's own clock gate (sdlclkp_4)
     - one SRAM clock pin
     - 3 um outside the pin

The drivers are built before the trunk, from the placed registers. Each
clock gate of the netlist first gets a leaf driver for each cluster of its
registers, and the leaf drivers are then grouped, with one copy of the gate
per group. A copy shares the gate's clock, enable and test enable, so the
netlist's registers and their enables are unchanged. Free registers are
clustered the same way, and their leaf drivers are grouped together with the
SRAM clock drivers under clkbuf_4 group drivers.

The structure comes from where the clock power goes. In release 1.0.1 a
copy of the gate drove each cluster of at most 12 of its registers
directly, so 1,947 copies sat on the trunk, and the trunk and the copies
toggled on every edge, while the gated nets below them mostly did not (the
enables are high in at most a quarter of the workload's cycles). Run 14
spent 21.2 mW in the clock network, of which about 10.9 mW in the trunk's
clkbuf_16 and 5.2 mW in the copies themselves. With the gates one level up,
the leaf drivers of gated registers toggle only in enabled cycles, and the
trunk reaches 602 group drivers of core_clk in run 15 (571 in the trial on
run 14's placement) in place of about 2,400 local drivers. On run 15's
global route, with run 14's workload activity, ``make power-predict`` gave
12.3 mW for the clock network without the registers' clock pins, against
run 14's 21.180 mW at sign-off; that figure bounds the release's clock
power target, and run 15 signed off at 11.550 mW. The trial itself was
judged on its sinks and slack; its power was predicted only after run 15's
sign-off (``make clock-trial``, with run 15's workload activity, run 14's
being lost), at 12.527 mW, which bounds the target too. A gate is copied only where its registers lie more than 150 um
apart or it has more than 8 leaf drivers, because a group driver then keeps
the same load as a free one and the same delay. Keeping each enable's
registers together in placement would need fewer copies still, but the
registers of one gate follow their data across a lane (the crossbar's group
gate serves 252 registers over 1.2 mm), so a region per enable would move
the data paths for little gain once the copies are this few.

Gated and free registers reach the same depth because both have one group
driver and one leaf driver of the same kinds below the trunk. At the same
load, sdlclkp_4 and clkbuf_4 come within 60 ps of each other at ss (0.45
against 0.51 ns at 50 fF) and 15 ps at ff, and a group driver's load is
bounded like a leaf's, so no delay cell is needed for the gate. The trunk
leaves some groups early, so any group driver whose registers arrive more
than 0.12 ns before the clock's mean gets one delay cell at its input
(clkbuf_1, clkdlybuf4s15_1 or clkdlybuf4s25_1, chosen by its delay at ss).
Late groups are left as they are.

A gate one level above its registers is clocked one leaf driver earlier
(about 0.3 ns at ss) than in 1.0.1, and that time comes from its enable.
Every enable's clock-gating check at ss is therefore listed by ``make
gating-report`` at each stage. In run 14 at sign-off the least of them was
+1.336 ns in the base and +1.332 ns in revision 1 (the output queue's gates,
whose enables come from ``out_ready``), and the stall-enabled gates of the
front ends and the issue stage had +3.886 and +2.656 ns at least. So every
gate, including those, moves up one level.

The trunk is built by the tree builder from the input buffer's net to the
group drivers' inputs, with clkbuf_4 to clkbuf_16, leaf clusters of 20
within 60 um, and wires on met3 and met4. The nets below the group drivers
get no tree of their own.

Targets at ss, with extracted wires, and the window that they come from:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - core_clk insertion delay
     - at most 5 ns
     - OCV of 5% on the clock paths below the common point; about 0.1 ns
       of pessimism on a path whose launch and capture split three levels
       above the registers
   * - core_clk registers
     - mean arrival plus or minus 0.5 ns
     - sign-off's window for registers on port paths in a block with macros
   * - SRAM clock pins
     - each inside its own window, at ss and at ff
     - the setup and hold slack of the paths that the pin's clock times
       (SRAM clock windows, below)
   * - clock-pin slew
     - 150 ps at tt
     - sign-off's limit

Each SRAM clock pin is driven by its port's clock gate, placed beside the
pin, which hangs on a free group driver like a leaf driver, so the pin is
two drivers below the trunk like the registers. The lightly loaded gate in
front of the pin is faster than a loaded leaf driver with its cluster's
wire, so the SRAM pins arrive a little early and need no delay cells. At the
clock stage of run 15 the pattern SRAMs and the return buffer arrived 0.43
ns early to 0.08 ns late at ss.

The four terrain banks are the exception. Their read data leave on the
falling edge and have half a cycle to the C3 registers, while their address,
control and write paths have a whole cycle. Once the trunk is built, each
bank's two port gates are moved one level up, from their group driver onto
the trunk leaf above it, which clocks the banks one group driver (0.3 to
0.4 ns at ss) before the registers, and the delay cells leave them alone.
In run 12, with the banks clocked with the registers, the C3 read from bank
1 was the worst setup path of the block at +0.122 ns, and a rebuild of the
same netlist read -0.051 ns there. The windows below bound how early a bank
may be. The move comes after the tree's own repair of long nets, so a
trunk leaf can reach a bank's gate 600 to 700 um away: in run 17 bank 3's
read-port gate put 0.50 pF behind a clkbuf_16, whose net then read 0.751 ns
at ss in sign-off against the 0.75 ns limit. The repair stage's rounds give
such a gate a clkbuf_8 of its own on the same level (Layout runs).

SRAM port clocks
~~~~~~~~~~~~~~~~

The SRAMs' power view charges a whole access (13.81 pJ on the 512x32
macros, 9.59 pJ on the 256x32 ones, on each clock edge) whatever the port's
select says, so a port clocked in a cycle that it does not use costs as much
as one that reads. In run 14's workload the ports were deselected in most
cycles: port 0 of each terrain bank in 96.8% and port 1 in 91 to 92%, both
ports of the return buffer in 87.5%, and the pattern SRAMs' ports in 73.3
and 74.9%. Those cycles cost 28.9 mW of the SRAMs' 33.6 mW.

Each of the 18 SRAM clock pins is therefore gated by its port's enable,
through the clock gate wrapper in the SRAM wrapper, and the select pins are
driven as before. A cycle with no clock edge does nothing in the macro. Its
inputs are registered on the rising edge, and the write and the read take
place after the falling edge, so without an edge nothing is written or read
and the read data of the last access stay on the pins. Port 1 is also
clocked in the cycles in which port 0 writes. The simulation model checks a
write against port 1's registered select and address, and with port 1 left
unclocked those would still hold its last read.

A port gate drives its pin alone, so its clock moves with the pin, and the
enable's gating check moves like the port's address and select inputs. The
SRAM clock windows below therefore take the gate's setup check on the early
side and its hold check on the late side. At the clock stage of run 15 the
least gating slack of a port gate was +2.009 ns at ss (bank 2, port 0).

Once the tree exists, both modes' SDC are read again, so the port budgets
count from the registers' mean arrival, and setup and hold are repaired with
``scan_en`` free, which gives the shift paths their hold delay too. The
ring_clk tree is built the same way.

SRAM clock windows
~~~~~~~~~~~~~~~~~~

An SRAM clock pin need not arrive with the registers, because its offset
only moves slack from one kind of path to another. An SRAM puts out its read
data after the falling edge (0.38 to 0.53 ns in the typical view, 0.58 ns
with the 10% derate), and the half-cycle C3 path from a bank to a lane's
elevation register is the worst setup path of the block. An SRAM clocked
early helps its reads, at the cost of the same amount on the address,
control, data and mask inputs that it samples on the rising edge. A late
clock does the reverse, and hold trades the other way round. Each pin
therefore gets a window of its own, worked out from its own paths.

We write a for a clock latency, P for the SRAM clock pin and R for the
register at the other end of one of its paths, m for the mean latency of the
clock's flip-flops at the corner, and o = a_P - m for the pin's offset. T is
the period, u_s (0.4 ns) and u_h (0.05 ns) are the SDC's uncertainties, d is
the data delay of the path from its launching clock pin (clock to output,
wires and logic), and t_su and t_h belong to the capturing pin. A read is
launched on the falling edge and captured on the next rising edge, and its
hold is checked against the rising edge half a cycle before the launch. The
four slacks are:

::

    read setup     S_rs = T/2 + a_R - t_su - u_s - (a_P + d_max)
    read hold      S_rh = T/2 + a_P + d_min - (a_R + t_h + u_h)
    input setup    S_is = T + a_P - t_su - u_s - (a_R + d_max)
    input hold     S_ih = a_R + d_min - (a_P + t_h + u_h)

Moving the pin later by x takes x from S_rs and S_ih and adds it to S_rh and
S_is. With S the worst slack of each kind over all of the pin's paths at its
present offset, M_s the setup margin and M_h the hold margin, the pin may
sit anywhere between

::

    earliest = o - min(S_is - M_s, S_rh - M_h)
    latest   = o + min(S_rs - M_s, S_ih - M_h)

For the read setup term this reads latest = T/2 + (a_R - m) - t_su - u_s -
d_max - M_s for the worst register R, so each edge is set by the data delays
and by the arrivals of the registers at the far end, and not by the pin's own
arrival. The window is counted from the flip-flops' mean because the tree is
built and measured against that mean (the delay cells above and the port
budgets), so the tree's figures and the windows share one reference. The far
registers' own arrivals are already in the slacks, so counting from them
instead would move the window and the offset alike and change no verdict.
The formulas are exact for small moves. A move made with delay cells also
changes the pin's slew and adds the cells' own 5% derate, so the edges shift
a little: two clkdlybuf4s50_1 in front of bank 1's port 0 moved that pin
from -0.187 to +1.474 ns at ss and its late edge from -0.115 to +0.064 ns.

The margins come on top of the SDC's uncertainty and derates:

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - M_s, setup
     - 0.05 ns
     - Routing alone moves the SRAM paths. The C3 read from bank 1 to lane
       3's elevation register went from +0.165 to +0.122 ns when run 12's
       second repair round routed the design again, and to +0.100 ns in
       revision 1, with its cells unchanged. The margin keeps one such pass
       in hand.
   * - M_h, hold
     - 0.05 ns
     - The repair stage on the routed database adds hold delay up to this
       margin, and a pin that drifts late must not take that delay back.

The own clock check takes all four kinds of path at both corners from the
routed database, extracted with the kit's rules at max for ss and min for ff
as the repair stage and sign-off extract it, and fails a pin that lies outside
its window. Its slacks match sign-off's timing report of run 12 where we
compared them (the C3 read at +0.122 ns, bank 1's ``addr0[4]`` setup at
+1.361 ns and the return buffer's ``din0[16]`` hold at +0.231 ns at ff). It
reports the port registers and the scan lockup latch without judging them,
because sign-off's clocks check judges the port registers at 0.5 ns and the
shift mode times the latch.

``make check-clocks`` on run 12's base (the second repair round's database)
gave the windows and offsets below, in ns from the flip-flops' mean of 4.361 ns
at ss and 1.628 ns at ff. The last column is the pin's nearest edge at either
corner and the kind of path that sets it. Every pin is inside its window at
both corners. The late edge is the one that binds, set by the half-cycle
reads at ss or the hold of the inputs at ff, while the address and data
paths leave every early edge 1.2 ns or more away. The nearest pin is bank
1's port 0, 0.072 ns inside its late edge at ss, where the C3 read has
+0.122 ns. The SRAMs have a typical view only, so these windows are
estimates.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - window at ss
     - offset at ss
     - window at ff
     - offset at ff
     - nearest edge
   * - ``gen_bank[0].u_bank`` clk0
     - -1.691 to +0.601
     - -0.394
     - -6.904 to +0.462
     - -0.148
     - 0.610, late at ff (input hold)
   * - ``gen_bank[0].u_bank`` clk1
     - -5.107 to +0.119
     - -0.294
     - -7.231 to +0.490
     - -0.126
     - 0.413, late at ss (read setup)
   * - ``gen_bank[1].u_bank`` clk0
     - -1.497 to -0.115
     - -0.187
     - -6.944 to +0.617
     - -0.071
     - 0.072, late at ss (read setup)
   * - ``gen_bank[1].u_bank`` clk1
     - -4.205 to +0.507
     - -0.237
     - -7.148 to +0.569
     - -0.079
     - 0.648, late at ff (input hold)
   * - ``gen_bank[2].u_bank`` clk0
     - -2.083 to +0.205
     - -0.368
     - -7.042 to +0.402
     - -0.133
     - 0.535, late at ff (input hold)
   * - ``gen_bank[2].u_bank`` clk1
     - -5.555 to +0.243
     - -0.246
     - -7.192 to +0.482
     - -0.111
     - 0.489, late at ss (read setup)
   * - ``gen_bank[3].u_bank`` clk0
     - -1.718 to +0.187
     - -0.281
     - -7.102 to +0.629
     - -0.096
     - 0.468, late at ss (read setup)
   * - ``gen_bank[3].u_bank`` clk1
     - -3.833 to +0.127
     - -0.327
     - -7.174 to +0.596
     - -0.108
     - 0.454, late at ss (read setup)
   * - ``gen_lane[0].u_lane.u_pattern`` clk0
     - -1.974 to +2.102
     - -0.381
     - -6.921 to +0.638
     - -0.141
     - 0.779, late at ff (input hold)
   * - ``gen_lane[0].u_lane.u_pattern`` clk1
     - -2.297 to +1.659
     - -0.384
     - -7.002 to +0.505
     - -0.143
     - 0.648, late at ff (input hold)
   * - ``gen_lane[1].u_lane.u_pattern`` clk0
     - -2.709 to +2.037
     - -0.358
     - -6.924 to +0.604
     - -0.128
     - 0.732, late at ff (input hold)
   * - ``gen_lane[1].u_lane.u_pattern`` clk1
     - -3.056 to +1.602
     - -0.362
     - -7.044 to +0.492
     - -0.129
     - 0.621, late at ff (input hold)
   * - ``gen_lane[2].u_lane.u_pattern`` clk0
     - -2.373 to +0.520
     - -0.222
     - -6.645 to +0.159
     - -0.092
     - 0.251, late at ff (input hold)
   * - ``gen_lane[2].u_lane.u_pattern`` clk1
     - -2.233 to +2.021
     - -0.545
     - -6.816 to +0.633
     - -0.194
     - 0.827, late at ff (input hold)
   * - ``gen_lane[3].u_lane.u_pattern`` clk0
     - -3.263 to +0.862
     - -0.036
     - -6.582 to +0.274
     - +0.003
     - 0.271, late at ff (input hold)
   * - ``gen_lane[3].u_lane.u_pattern`` clk1
     - -1.772 to +2.089
     - -0.547
     - -6.812 to +0.674
     - -0.195
     - 0.869, late at ff (input hold)
   * - ``u_decide.u_retbuf`` clk0
     - -10.773 to +0.083
     - -0.547
     - -11.789 to -0.014
     - -0.195
     - 0.181, late at ff (input hold)
   * - ``u_decide.u_retbuf`` clk1
     - -6.689 to +0.409
     - -0.383
     - -6.668 to +0.119
     - -0.119
     - 0.238, late at ff (input hold)

Port budgets
------------

Each interface's budget applies to both directions. Every input goes to a
register beside its pins, and every ready output comes straight from a
register, because a path from an input to a ready output would need both
budgets in one cycle (7.0 + 7.0 + 0.4 ns on the fill interface is already
more than 12.8 ns).

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - budget
     - left inside the block
   * - measured returns
     - north
     - 5.1 ns
     - 7.3 ns
   * - output
     - south
     - 5.8 ns
     - 6.6 ns
   * - descriptor
     - west
     - 5.8 ns
     - 6.6 ns
   * - tile fill
     - west
     - 7.0 ns
     - 5.4 ns
   * - ring
     - east
     - 20 ns of 50 ns
     - 29.6 ns
   * - scan
     - east
     - 20 ns of 50 ns
     - 29.6 ns

The figure left is the period less the budget and the setup uncertainty.
The tile fill has the least, and its first register is the skid register at
the west pins. The 2 mm trip to the fill buffer in the centre channel gets a
cycle of its own.


Floorplan
---------

The outline has a 3:1 aspect, with the long edges against the two
neighbours. The macros take 2.19 mm\ :sup:`2` (five 683.1 x 416.54 um and
four 479.78 x 397.5 um). Sign-off counts utilisation as placed cells, taps
and macros over the core, so the outline was fixed at RTL freeze from the
routed design's own cell and tap area.

.. list-table::
   :header-rows: 1

   * - routed design (run 06)
     - area
   * - macros
     - 2.186 mm\ :sup:`2`
   * - standard cells (scan flops, tree, repair buffers and diodes included)
     - 0.620 mm\ :sup:`2`
   * - taps
     - 0.065 mm\ :sup:`2`
   * - total
     - 2.870 mm\ :sup:`2`

At 46% this needs a core of 6.24 mm\ :sup:`2`, which at 3:1 is 4,331.8 by
1,444.3 um on the site and row grid (die 4,371.8 by 1,484.3 um with a 20 um
margin). The routed design fills it to 46.0%. The cells grew 1.60 times from
the synthesised 0.432 mm\ :sup:`2`, against the 1.1 to 1.2 first assumed:
scan flops, 1,300 hold buffers and the clock tree take most of it.

::

    north edge: ret_* pins over the return buffer
    +----------------------------------------------------------------------------+
    | edge channel, about 100 um                                                   |
    | [PAT0 R0]  [BANK0 R0] [BANK1 R0]  [PAT2 R0]                 [RETBUF MX]      |
    |  lanes 0, 1  fronts, tags, arbiter,  lanes 2, 3   bin unit   decision unit   |
    |  back ends   crossbar, fill buffer   back ends                               |
    | [PAT1 MX]  [BANK2 MX] [BANK3 MX]  [PAT3 MX]                                  |
    | edge channel, about 100 um                                                   |
    +----------------------------------------------------------------------------+
    west: desc_*, fill_*     south: out_*, core_clk, core_rst_n    east: ring_*, scan_*

The terrain cache sits near the middle of the long axis with two lanes on
each side, so the crossbar and the stall run at most about 1.5 mm. Macros in
the north row are placed R0 so that port 0 faces the centre channel, and
those in the south row MX for the same reason. The return buffer is placed
MX in the north row, so its write port faces the measured-return pins and
its read port faces the decision logic.

Each SRAM has port 0's address and control pins on its west short edge and
port 1's on its east short edge, so every gap between two macros carries
the short-edge pins of both neighbours (about 16) and up to 64 read-data bits
that wrap round. Every gap is therefore at least 60 um, and each row keeps a
margin at both ends. Gaps are widened where global routing shows overflow.

The height is 100 um of edge channel, a 416.5 um macro row, the centre
channel, a second macro row and the second edge channel, which leaves a
centre channel of about 400 um. Each macro's edge towards the centre channel
sits on a line of the global router's 6.9 um grid, because a grid cell that a
macro edge cuts keeps almost none of its horizontal capacity, and the edge
channels grow by up to one grid cell to make room. Beside the port-0 pins of
the four banks a soft blockage keeps global placement out of a 25 um strip,
so the read data leave the pins before the crossbar logic begins. Every gap
is 220 um on the frozen outline.

Signals route on met1 to met4. The grid has met4 vertical straps over the
standard-cell areas and met5 horizontal straps everywhere, reaches each
SRAM's vccd1 and vssd1 from met5, and has its supply pins on the met5
straps.

Static IR drop must stay under 3% of 1.8 V per rail with each SRAM counted
at 6 mW. The block is flat, so the whole 3% belongs to this level. The
sign-off figure takes every met5 supply pin as an ideal source, as the
chip's grid feeds a flat block, and rests on the SRAMs' typical-only views,
so it is an estimate.

Decap cells are placed before detailed routing, where the static analysis
of the grid shows the most drop, and plain fill takes the rest of the rows.
The decap target is ten times the capacitance that the logic (clock
network, registers and gates, without the SRAMs) switches in each cycle at
tt over the workload, so a cycle's charge alone would move the local supply
by about 9% even if the grid gave nothing back within the cycle. For
release 1.1 the logic was predicted at about 24 mW on run 15's global route
(placement wires), which at 1.8 V and 78 MHz is 96 pF a cycle, so the target
is 960 pF. Release 1.0.1 used 850 pF, from run 06's 21.4 mW. A cell's capacitance is taken as its gate
area times the thin oxide's 8.3 fF per um2 (decap_12 56 fF, decap_8 34 fF,
decap_6 23 fF, decap_4 12 fF, decap_3 7 fF).

SRAM pin transitions
~~~~~~~~~~~~~~~~~~~~

The SRAM views limit the address and mask pins (``addr0``, ``addr1`` and
``wmask0``) to 0.04 ns, and their delay, setup and hold tables cover input
slews of 0.00125 to 0.04 ns only. No cell meets 0.04 ns at ss: a buf_16
beside the pin, with 9 fF of pin and wire, gives about 0.05 ns. We hold these
pins to 0.10 ns instead, which is what a buf_8 beside the pin gives with
room for its wire. At ss, from a 0.4 ns input slew, a buf_8 gives 0.056 ns
at 10 fF, 0.068 ns at 15 fF, 0.079 ns at 20 fF and 0.101 ns at 30 fF
(OpenSTA on the ss Liberty alone). The pin takes 6.9 fF, so 0.10 ns leaves
about 20 fF of wire, some 100 um. The tables are then read at most 2.5 times
beyond their range, where run 18's base read its worst address pin at
0.4654 ns, 11.6 times beyond it.

The limit is written into the run-time Liberty copies of the SRAMs, which
every stage and sign-off read, and the macros' other inputs keep the
views' own limits. The clock stage puts a buf_8 beside every address and
mask pin that switches, whatever the distance to its driver. Where
placement's repair has already given the pin a buffer of its own, that
buffer moves beside the pin and takes the buf_8 instead, since a second
buffer costs about 0.2 ns at ss on the bank address paths, which are among
the block's worst. The repair rounds take such a pin over 90% of the limit
as a miss (Layout runs).

Layout runs
~~~~~~~~~~~

Every layout stage runs at seven threads, set in ``flow.mk`` and written
into each stage's stamp, because the placer and the routers repeat exactly
only at a fixed thread count. Seven lets two builds run side by side on 15
cores. The detailed router gives the same database, byte for byte, from the
same database (run 13). It follows the database's ids as well as the design,
so the flow scripts never order cells or nets by their handles, whose text
holds an address: placement once destroyed the scan_out ties in such an
order, and two builds with the same DEF then routed differently (run 13).

The last repairs work on the routed database with its own extraction, in
rounds. A round extracts at ss and ff in a session of its own (the extractor
drops the router's patches from the database in memory), then repairs. Every
extraction of the flow (these rounds, revision 1's stage, the SRAM clock
windows and the hand-off views) uses the kit's rules with a resistance for
each cut (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm), which the
technology LEF does not give, so that vias are not read as shorts. A round
repairs:

* a driver of a pin over 90% of the slew limit takes the next drive strength
  of its function, unless its own output is within the limit while a load is
  over it, or no stronger cell is left. Such a net is RC-limited, and gets a
  buf_8 halfway between the driver and the late loads;
* an SRAM address or mask pin over 90% of its own limit (SRAM pin
  transitions) gets a buf_8 of its own beside the pin, or, where a buffer
  beside the pin drives it already, that buffer takes the next drive;
* a clock net with a pin over 90% of the slew limit: sign-off's extraction
  reads a long clock net slower than the round's own (run 17:
  0.751 ns against 0.749 ns on a level-4 net of 0.50 pF behind a
  clkbuf_16, the library's largest). The load farthest from a buffer
  driver, diodes aside, moves to a clkbuf_8 beside that driver, fed from
  the driver's own input net, so that it keeps its level of the tree; a
  driver that is no buffer takes the next drive of its function;
* setup by sizing alone, since a new net has no extracted wire yet;
* hold with delay buffers, with ``scan_en`` free.

The changed cells are legalised with every other cell locked, and the nets
of new, resized or moved cells lose their wires. A round that finds nothing
to repair ends the stage, and so does one that finds no limit missed (no
pin over the slew or capacitance limit, no clock net over 90% of the slew
limit, no antenna net, no port register to pad or unpad and no slow pad,
setup at least 0.03 ns,
hold at least 0), even with signal pins between 90% and 100% of the slew
limit. After four
rounds a last one only judges, and the stage fails with the pins and paths
still over a limit.

Each routed-database change routes only the nets that it changes, because
the detailed router on a routed database takes up nearly every net, however
small the change (45 to 65 minutes a round, up to 0.2 ns on the C3 read and
about 100 new antenna diodes each time in runs 11 to 13). The held-wire
router (``flow/route_held.py``) does that. In a scratch database read from
the patched DEF, every other signal and clock net becomes a special net with
its wire shapes, of shape BLOCKAGEWIRE, which the router keeps at their real
size (a special path of shape NONE gets half its width added at both ends).
Pin access checks its vias against the cells' own shapes and leaves special
wires out, so a held net is routed too where one of its shapes lies within
the layer's spacing of a changed cell's signal pin, or of the pad of an
access via on a track over such a pin. Where the router still leaves a
violation against a held wire, the held nets within 1.5 um of it are
released and the nets routed again. The routed nets' wiring and any new
diodes are then spliced into the patched DEF. Held clock nets keep their
shapes but lose their non-default spacing in the scratch database. In run
14 the first repair round routed 74 nets (30 of them released) in 416 s.

``scripts/compare_routes`` then compares the routed databases before and
after the stage net by net, and fails if a net that the stage did not route
changed its wires, pins or connectivity, or if a supply net changed.
``GCP_FIX_ROUTER`` and ``ECO_ROUTER`` set to full route every net again in
the stage's own session instead, and the comparison then fails and says so.

A register that takes a port's data or drives a port must sit within 0.5 ns
of its clock's mean arrival (the specification's port-register window).
Each repair round reads this as sign-off does: the mean is taken over every
edge-triggered register of the clock except the SRAMs, and each arrival
midway between the early and late derates. Up to release 1.1 the rounds took
the mean over the 257 port registers alone, which are early as a group, so
they read the early registers about 0.14 ns later than sign-off did (0.31
against 0.45 ns for ``u_decide.ret_valid_q_reg`` in run 15, where sign-off's
and the round's extraction differ by 0.5 ps). A register more than 0.35 ns
early now gets one to three clkbuf_1 cells in series in front of its clock
pin, about 0.13 ns each at ss, to bring it to about 0.2 ns. The 0.35 ns keeps
0.05 ns of the release's 0.40 ns goal for revision 1's drift (0.004 ns in
1.1), the extraction and the pads' own routing. The early edge is the one
to move, because the window's late side is the mean of all 6,500 registers,
which no pad shifts. A pad can still land tens of microns from its register
where the cells are packed, and then adds up to 0.45 ns on its wire. So a
register more than 0.35 ns late loses the pad in front of its clock pin, and
a pad over 0.20 ns of slew at ss becomes a clkbuf_2. The 0.20 ns follows
from the clock-pin slew target of 150 ps at tt, since a clkbuf_1 pad read
0.264 ns at ss where sign-off read 156 ps at tt (run 20). A revision that
must keep the clock tree (the metal-only revision 1) runs the rounds without
padding, and a register more than 0.40 ns early or late, or a pad over
0.20 ns, is then a miss like any other.


Spare cells
~~~~~~~~~~~

Revision 1 and any later fix are made by wiring alone, so that a stepping
changes only the contact-to-metal and metal masks (mcon, met1 to met4 and
their vias) and shares every base-layer mask with the base. The base
therefore holds spare cells, inserted after global placement in clusters,
each with its own tie cell. A spare gate has every input on the cluster's
tie-low net and its outputs open. A spare flip-flop (sdfrtp_1, a scan flop
with reset) has D on the tie-low net, its reset on the tie-high net and its
clock on core_clk, so the tree builder hangs it on a leaf near it under the
tree's rules, and scan stitching puts it in a chain like any other register,
which keeps the four chains within one register of each other. Every spare
is named ``spare_<cluster>_<cell>_<n>``. Gates, ties and tie nets are
dont_touch, but the flip-flops are not, because the tree builder skips a
dont_touch sink.

The kinds come from the fixes that a block like this gets late, each of
which must be made in one level of logic where it sits on a timed path:

.. list-table::
   :header-rows: 1

   * - fix
     - typical change
     - spares
   * - a lane's grant or port select (arbiter)
     - one term forced or masked, in both polarities, since the layout
       carries many terms in both
     - a21boi_0, a21bo_1 (AOI21 and AO21 with an inverted input),
       a21oi_1, o21ai_0, o21bai_1
   * - a lane- or bank-indexed select
     - one of four terms picked by a two-bit index
     - mux4_1, mux2_1
   * - stall, replay and write grant
     - one more term in an OR, in both polarities, or a three-term condition
     - or2_1, nor2_1, nor3_1, a21o_1
   * - fill control and sequencing
     - a decode of a count or a state
     - nand2_1, nor2_1, and2_1, inv_1
   * - the decision unit's compare, the register ring
     - an equality bit, a field bit or a read-mux input
     - xor2_1, a22oi_1, mux2_1
   * - new state
     - a register on the nearest clock leaf and in a chain
     - sdfrtp_1
   * - a corrected net that a base cell of drive 2 to 8 drove before
     - the same gate, strong enough for the base's loads
     - inv_4, nand2_4, nor2_4, or2_4
   * - long nets, hold and antennas
     - a stronger driver, a delay, a diode on a net
     - buf_4, buf_8, dlygate4sd3_1, diode_2

Each cluster holds one of two mixes. A control cluster can correct the
grant and port select of one and a half lanes in both polarities, with or
without an inverted input (three each of a21boi_0, a21bo_1, a21oi_1 and
a21o_1), pick among four twice (two mux4_1) and drive two corrected nets
that reach several clusters or a buffer tree (two each of buf_4 and buf_8).
A correction that takes over a stall or grant net drives what the base gave
a cell of drive 2 to 8, and a spare of drive 1 there costs about half a
nanosecond at ss: run 16's first revision 1 lost 0.56 ns in a nor2_1 with a
0.64 ns output slew and 0.42 ns in an inv_1 on the stall's complement. Each
control cluster therefore also holds one each of inv_4, nand2_4, nor2_4 and
or2_4, and each general cluster one inv_4 and one nor2_4:

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
   * - control
     - inv_1 2, nand2_1 2, nor2_1 2, and2_1 2, or2_1 2, nor3_1 1, a21oi_1 3,
       o21ai_0 1, a21o_1 3, a21boi_0 3, a21bo_1 3, o21bai_1 1, a22oi_1 1,
       xor2_1 1, mux2_1 1, mux4_1 2, inv_4 1, nand2_4 1, nor2_4 1, or2_4 1,
       buf_4 2, buf_8 2, dlygate4sd3_1 1, diode_2 2, sdfrtp_1 1 and the tie
       (43 cells)
   * - general
     - inv_1 2, nand2_1 2, nor2_1 2, a21oi_1 1, o21ai_0 1, a21o_1 1,
       a22oi_1 1, xor2_1 1, mux2_1 1, inv_4 1, nor2_4 1, buf_4 1, buf_8 1,
       dlygate4sd3_1 1, diode_2 1, sdfrtp_1 1 and the tie (20 cells)

Control clusters sit on a 100 by 90 um pitch over the control region, the
box from the 10th to the 90th percentile of the registers of the lane front
ends, the tile tags, the arbiter, the fill buffer and the crossbar in the
centre channel. The grid has a point on the mean place of the arbiter's
registers, where the grant, select and stall terms meet. Any of those registers is then within about 70 um of a
cluster, and the arbiter has four within 150 um along the axes: twelve of
each inverted-input AOI21 and AO21 and eight MUX4 for its four lanes. General clusters sit on a
300 by 200 um pitch over the rest of the core. A cluster is a box 40 um wide
and four rows high, and it is dropped where the box touches a keep-out: a
macro with its 10 um halo, the 25 um strips beside the banks' port-0 pins,
a gap between two macros of a row across its width (their short-edge pin
fronts) or 60 um beside a macro's short edge at a row end. It is also
dropped where the global placement fills less than 15% of the free area
within one pitch of it, since a spare far from logic serves no fix. Legal
places come from the placement's own legalisation, which moves the spares
and their neighbours by a few sites. On the placement of run 16 this gives
16 control and 15 general clusters, 894 cells of 7,350 um2 (0.12% of the
core) with 31 flip-flops, and the floorplan check finds four clusters
within 150 um of the arbiter's registers with 12 a21boi_0, 12 a21bo_1 and
8 mux4_1. With the drive-4 gates, run 17's placement holds 988 spares of
8,213 um2 in the same 31 clusters. The check also holds
every spare to its keep-outs, its tie nets and its dont_touch setting.


Protocol models
---------------

The fill, gather and replay rules of the terrain cache were model-checked in
Murphi before the cache RTL was written, and both models were brought up to
date with the shared word read and with revision 1 (``make model``, outside
CI, about 25 minutes). Each model runs for the
base rule and for the ECO rule.

With the shared word read a bank refuses a lane only when it is asked for a
third different word, or when a fill write takes the read-write port. The
smallest size at which requests collide is therefore three lanes on one bank
that holds four different words, and both models use one bank with two slots
of two words. Both beats of a tile then go to the same bank, as beats
16m + 15 and 16m + 16 do in the RTL.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - what it holds
   * - messages
     - 3 lanes, 1 bank, 2 slots, 2 words a tile, 3 tiles, 4 fills, 2 groups
     - the fill unit, tag table, lanes and bank as agents that take messages
       in any order, where a message that a state does not expect is an
       error. One read serves every lane waiting on its word, and a refusal
       refuses all of them. Lanes are a scalarset, so states that differ
       only in lane numbering are folded together.
   * - pipeline
     - 3 lanes (2 for the beam-start runs), 1 bank, 2 slots, 2 words a tile,
       3 tiles, 4-entry fill buffer, ECO threshold at three entries
     - one rule firing per ``core_clk`` cycle, with the tags, fill buffer,
       tag set stage, C1, C2 with the read-only and read-write words, replay,
       the rotating priority and the beam-start rule

Both models check that a gather returns the data of the tile its hit named
(never an unwritten word or a stale one), that a write never meets a read of
the same word, that a valid tag covers a fully written tile held in one slot,
that a tile's writes land in beat order before its tag set, and deadlock
(stuck states in the message model, a drain within ten cycles once input
stops in the pipeline model). The pipeline model also holds the cycle bounds:

- a group leaves C2 within ``max(1, ceil(w / 2))`` cycles, one more with
  the ECO rule, so every refused lane is served;
- a lane is refused only for a third word on its bank, or while the fill
  buffer holds three or more entries;
- with the ECO rule the buffer is full only behind a tile's first beat, and
  for at most three cycles in a row. Here the slot choice takes one cycle
  against two in the RTL and there is no skid register, so three cycles
  stand for the four of the specification.

Each run must also reach the collisions it is there for, stated as cover
properties, and a cover that no state reaches fails the run: lanes sharing a
read, three words on the bank, a fill write refusing a shared word, and a
full buffer behind a first beat.

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - states
     - time (s)
   * - ``messages_base``
     - base
     - 22,736,309
     - 173
   * - ``messages_eco``
     - ECO
     - 23,474,669
     - 183
   * - ``pipeline_base``
     - base
     - 382,715
     - 101
   * - ``pipeline_eco``
     - ECO
     - 973,659
     - 161
   * - ``fence_base`` (2 lanes, beam-start rule)
     - base
     - 840,239
     - 109
   * - ``fence_eco`` (2 lanes, beam-start rule)
     - ECO
     - 1,188,775
     - 145

rumur's thread count is set for each run, so that a run repeats. A run that
must fail has one thread and stops at the same state every time. The full
explorations have two, which reach the same states in any order, and so do
``fault_lost_replay_messages`` and both starve runs, which take more than
five minutes on one thread.

Faulty rules are kept behind a constant, and ``make model`` fails unless each
of these runs fails with the error given:

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - the verifier printed
   * - ``fault_no_drain`` (messages)
     - writes without waiting for held hits
     - fill write into a slot that a group still holds
   * - ``fault_set_with_write`` (messages)
     - tag set sent with the last write
     - fill writes out of beat order
   * - ``fault_reversed_beats`` (messages)
     - each beat written to the mirror-image word
     - fill writes out of beat order
   * - ``fault_lost_replay_messages`` (messages, ECO)
     - a refused shared word replays only one of its lanes
     - deadlock
   * - ``fault_set_on_accept`` (pipeline)
     - tag set on TLAST acceptance
     - invariant "valid tag holds its own tile" failed
   * - ``fault_clear_on_entry`` (pipeline)
     - clear on entry instead of at the buffer head
     - invariant "valid tag holds its own tile" failed
   * - ``fault_set_wins`` (pipeline)
     - a set that wins over a clear
     - fill write into a slot with a valid tag
   * - ``fault_lost_replay`` (pipeline, ECO)
     - a preempted shared word replays only the lane that set the port's word
     - lane leaves arbitration without a read of its word
   * - ``fault_preempt_at_two`` (pipeline, ECO)
     - preemption at two buffered entries
     - gather refused without a third word below three entries
   * - ``starve_base`` (pipeline)
     - none, a wait limit of six cycles
     - fill head refused too long
   * - ``starve_eco`` (pipeline, ECO)
     - none, a wait limit of six cycles
     - fill head refused too long

No bound of the models tells a preemption at two entries from one at three.
A run by hand of the pipeline model with that fault and without the refusal
check found no error in 993,443 states, because a lower threshold only
writes sooner, and the number of preemptions that a group can meet is set by
the order of beats over the banks. What tells them apart is that revision 1
behaves as revision 0 below three entries, which is the refusal check above
and, on the bench, the exact ``STALL_COUNT`` after a paced fill.

The models leave out the 2-entry skid register at the west pins (so the
beam-start rule must also count TLAST beats still in the skid, which the RTL
does), resets, the status bits and ``STALL_COUNT``. With one bank they never
see a write on a bank that no gather wants while another bank is busy. At
two slots a group that asks three words of the bank holds hits on both
slots, so no write can preempt it, and a lane refused twice in one group
(finding E1) is not reached. A pipeline run at three slots had 2.8 million
states and a growing queue at five minutes and was dropped, so that case
rests on the reference model's self-checks and the bench. Four and five
lanes are not modelled either. To stay under five minutes the pipeline model
issues groups in sorted lane order, and the message model runs two groups.
The models found that in the base rule a fill can wait without bound while
gathers keep the read-write port busy (listed as M1 in the design review),
and that a tile counts as being filled until its tag set, or a resend one
cycle after the last write takes a second slot (M2). With the shared word
read and the ECO rule they found no new fault.


ECO: fill preemption
--------------------

The ECO makes revision 1 of the block, specified in the interface
specification (Revision 1: fill preemption). The base design stays as it is,
so that make rebuilds its database, and the ECO's changes to the RTL, the
testbench, the reference model and the cases are one patch,
``eco/gcp_eco.patch``. ``make eco-src`` copies the base sources to
``build/eco/src`` and applies it, and the sign-off configuration
``gcp_eco`` reads that copy.

The change is small and adds no register:

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``gcp_fill``
     - ``write_urgent``, the buffer's registered count compared with three
   * - ``gcp_bank_arb``
     - a preempt flag per bank (urgent write request on a bank whose
       read-write port a gather holds), which grants the write, masks the
       read-write grant and port select of that bank's lanes and joins the
       stall
   * - ``gcp_regs``
     - revision 1 in ``ID[15:8]``, a constant
   * - ``gcp``
     - one wire from the fill unit to the arbiter

The urgent flag is decoded from a register, so it is ready early in C2. The
stall gains one more input, the AND of the write request (which already
waits on the held-hit compare of the group in C2), the flag and the bank's
two-word term, and the read-write grants and the port select gain one gate
each. C2 is the stage that review finding W4 found tight, so the ECO's
placed timing is judged on the C2 paths first. Synthesised alone (Yosys with
ABC on the tt Liberty), ``gcp_bank_arb`` grows from 315 to 367 cells, which
is inside the ECO's limit of 150 added or moved cells before any reuse of
the existing gates.

The testbench runs the case ``preempt`` after ``first_tile`` in one run,
since the bench allows twelve runs. Its beams run on eleven cached tiles
while tiles stream into four slots that no beam reads, so the outputs are
exact whatever the timing:

.. list-table::
   :header-rows: 1

   * - beam
     - fill during the beam
     - checked
   * - 0
     - a tile and its resend in pairs of beats with six idle cycles before
       each pair, so the buffer never holds three entries
     - ``STALL_COUNT`` equal to the model's, read before beam 1 starts
   * - 1
     - two tiles at the full rate, behind a beam that asks two words of one
       bank in about half of its groups, often sharing one
     - ``STALL_COUNT`` above the model's, by at most one per group with two
       or more words on a bank, and by at least the fewest extra cycles that
       the model gives for any fill start in its window
   * - 2
     - a new tile and a resend at the full rate, starting 54 idle cycles
       after the beam's first output, behind a beam with three words on one
       bank in some groups, so that beats 16m + 15 and 16m + 16 meet them
     - the same

In every run the testbench also holds ``fill_tready`` to its bounds (one
fall for each tile, four cycles at most), and ``FIGURE fill_wait`` gives the
longest wait in either revision.
The stall check runs ``preempt`` as well as ``one_bank``, with the fill
segments following the beams. It works out each cycle's stall from the words
still wanted on each bank and the fill unit's count, request and bank, and
checks that every cycle added to the model's count stalled for a preemption
alone.

The reference model's ``run_fill`` follows the pins, skid register, buffer,
slot choice and C2 cycle by cycle, with the shared word read, for either
revision. The case generator checks each paced or full-rate beam against it
for fill starts from 0 to 234 cycles into the beam. At four lanes the model
gives 16 to 39 and 17 to 43 extra cycles for beams 1 and 2, and a threshold
of four entries at most 8 and 10, so the floor tells the two apart. Two
faulty rules are kept in the model for its self-checks: a preemption at two
entries, which shows in the paced beam's stall count, and a lost replay,
which leaves a lane without its word.

The base cases whose tiles stream during a beam allow the same extra cycles
in revision 1, so their stall ranges in the patched cases are wider.


ECO layout and proof
~~~~~~~~~~~~~~~~~~~~

Revision 1 is a placement ECO of the base (``flow/gcp/eco.tcl``, ``make
eco-layout``), made on the base layout's final database with macros, pins,
grid, clock tree and every base cell's place left as they are. Each new cell
starts at the old driver of the base net whose loads it takes over, or at
the median of the pins that it connects to, and is legalised with every
base cell locked. Setup repair sizes the new cells and the base's
combinational cells on the patch's worst paths, and a resized base cell
that no longer fits its place may move (listed under ``[frozen].except``).
The changed nets are routed by the held-wire router, and the routed patch
goes through the base's repair rounds with at most two editing rounds and a
judging round. At most 150 cells may be added or moved.

The metal-only stage (``ECO_STYLE=metal``, ``flow/gcp/eco_metal.tcl``) makes
revision 1 by wiring alone instead: every cell keeps its master, place and
orientation, fill included, and the patch is wired from the spare cells
(Spare cells). On run 19's base it misses setup by 1.452 ns (design review,
N14), so the sign-off configuration of revision 1 holds the placement ECO.
The rest of this section describes the metal-only stage where the two
differ. In both, the patch is worked out by the project's own engine (``eco/engine``) from three
netlists: the base layout's, the resynthesised revision-1 RTL, and copies of
both RTL versions with the arbiter's change points kept as named nets. The
engine finds, for each kept base signal, the layout net that carries it (or
its complement), by random simulation and SAT as described below. The new
logic is the short list of correction gates in ``eco/engine/points.txt``,
one for each change point (``grant_rw``, ``port_rw_lane``, ``write_grant``
and ``stall``), the shared urgent term and the revision bit of ``ID``, all
in masters that the spares offer. Their loads move from the old net to the
corrected one, and the patched layout netlist is then proved equal to the
resynthesised netlist at every register, port and macro input before the
database is touched. The revision adds no register, so no clock leaf or
scan chain changes. Spare flip-flops exist only in the layout netlist, so
the engine and its proof take them by their name pattern, leave them
unpaired and prove that each one's next state is constant and its reset
inactive. ``make eco-proof-spare-fault`` must see the proof fail when a
spare's D or reset is moved to a live net.

Each correction cell gets a free spare of its master. A cell whose output
takes over a base net's loads is wanted at that net's old driver, so that
the base's buffering of the loads still serves, and any other cell at the
median of the placed pins that it connects to. The nearest free spare along
the axes is taken, takeovers first, and a cell that reads another correction
cell comes after it. The spares are of the smallest drive, so a corrected
net with four or more loads, or longer than 60 um, gets a free spare buf_8
(buf_4 once none is left) within 100 um of its driver. On placement
estimates, the nets with the worst slack get their buffers first, and the
loads within 0.2 ns of a net's worst slack stay on its driver while the
buffer takes the rest, so that the buffer's delay falls on the loads that
can wait. On run 16's base this took the worst path through the wired patch
after the margin stage's sizing from -0.592 to -0.261 ns at global routing.
Then each correction cell with less than the stepping margin (below) at its
output, worst first, is tried on the nearest free spare of its function and
a larger drive within 60 um (inv_4 for inv_1, nor2_4 for nor2_1), and the
move is kept only where the slack at its output improves. Last, a base net
that the patch loads and that is over 90% of the slew limit (0.75 ns) or
over the capacitance limit at ss gets the nearest free spare buf_4 (buf_8
once none is left) within 100 um of the patch loads, which then drives
them; in the margin stage the net's base driver first takes the next drive
of its function. Run 16's first revision 1 failed its judging round on 35
such slew pins and 4 capacitance pins; on run 16's second base the margin
stage resized the four drivers concerned (two xor2_1, an o31ai_1 and a
nor2_1) and buffered three of the nets. ``spares_used.rpt`` gives each
cell's spare and its distance, each buffer and each move to a stronger
spare. The spare's inputs leave the tie net for the
patch's nets and the endpoints move. A gate that loses its loads stays as it is, and no gate is
removed. Every net whose pins changed loses its wires, and the held-wire
router (Layout runs) routes them with every other net held. A clock wire
on a used spare's pin access, or a clock or supply net in the way of a
violation within 10 um of a used spare, stops it and names the spare
nearest each such violation, and the assignment is made again without
that spare. A clock net in the way of violations with no used spare within
10 um is routed again, since no other assignment would clear it, and so is
any clock net in the way from the third attempt on, so that the patch is not
pushed ever further from its nets: sign-off's ``[frozen]`` clock_tree keeps
the tree's cells, places and sinks, and the judging round times the new
wires. The grid is never routed again. (On run 16's second base, revision 1
lost all fourteen used spares of one cluster to one violation, and then
failed on a clock net with no spare near.) The router adds no diode either. An attempt whose
only faults are antenna violations is kept: the next attempt starts from its
routed database, joins the nearest free spare diode to each gate pin over
the ratio (read from the router's antenna report), and routes only those
nets and the diodes' tie nets, with every other net held, at most six
attempts in all. A new assignment would route every patch net again and
move the violations to other nets. A round of the base's repair stage then only
judges, with no port-register padding, and fails the stage on any limit
missed, a register more than 0.40 ns from its clock's mean among them. The
sign-off configuration ``gcp_eco`` holds the result to the base under
``[frozen]``: placement, clock tree, pins, pin order, outline and
``base_layers`` (the same cells in the same places, fill too), with no
exception, and met5 and via4 unchanged. ``make mask-list`` compares the two
GDS files layer by layer and lists the masks that the stepping changes.
``ECO_STYLE=placement`` makes revision 1 a placement ECO of the base instead
(``flow/gcp/eco.tcl``), as in release 1.1, with the spares kept out of its
dead-gate sweep.

A metal-only patch cannot resize or move a base cell, so the base carries
the margin that the patch's paths need (``flow/gcp/margin.tcl``, between
global and detailed routing). The engine works out revision 1's patch for
the globally routed base's own netlist, the patch is wired from the spares
in a scratch session and its nets routed globally, and while a path through
it has less than ``GCP_STEPPING_MARGIN`` (0.35 ns) of setup slack at ss on
global routes, setup repair resizes the base's combinational cells on the
worst such paths, with every other cell held and no buffer added, for at
most four rounds. The resizer works on placement estimates, because it keeps
no state for global-route parasitics outside the incremental router, so its
margin is raised by what placement estimates read better than global routes
on the worst path through the patch (0.7 to 1.2 ns on run 16's base).
The patch is then taken out again, and the resized cells keep their masters
and are legalised. The stage's report gives, for each change point, the
slack through the base's old driver and through the spare that takes it
over, before and after sizing, which is the trial of the metal-only patch
on the base. So the base depends on the revision-1 sources from global
routing on.

The proof that the two revisions agree wherever preemption cannot fire
(``make eco-proof``) is a miter of the base and revision-1 netlists, whose
registers and ports are matched by name. It is constrained by registers
alone: the fill buffer holds fewer than three entries, and the ring's
request address is not that of ``ID``, whose revision field differs. The
engine follows the strategies of "A Proof Engine Approach to Solving
Combinational Design Automation Problems". Random simulation of 4,096
patterns proposes internal equivalences, which are proved bottom-up by SAT
with a conflict budget and then serve as assumptions (section III-E, Finding
lemmas, and section III-B). Each pair of next-state functions is then
decided by the lemmas, by SAT without the constraint (which lists the
endpoints that the ECO changes), and by SAT with it. Where SAT runs out of
budget, the pair is split on the six most shared nodes of its cone and each
case is decided alone (in the manner of section III-C, BDD-based cut), and
section IV's composition is the fixed order of these steps. A pair that no
step decides fails the proof. The report gives the strategy and time of each
pair. ``make eco-proof-fault`` runs the same proof on a revision that
preempts at two entries and passes only if the proof fails, and ``make
eco-proof-undecided`` starves the budgets and passes only if the undecided
pairs fail it.
