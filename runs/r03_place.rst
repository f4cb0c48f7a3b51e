Run 03: first placement on the trial floorplan
==============================================

The flow (``make place``) synthesised the RTL flat, built the trial floorplan
(4.26 x 1.42 mm core, macros in two rows, port 0 of every row facing the
centre channel), replaced the registers with scan flops, placed the design
timing-driven, stitched four chains and repaired it, in one OpenROAD session
at four threads. Timing is at ss_100C_1v60 with 5% OCV, 0.4 ns setup
uncertainty and ideal clocks, and hold at ff_n40C_1v95.

From build/gcp/place_timing.rpt::

    place: WNS 0.163 ns, TNS 0.000 ns at ss; worst hold 0.096 ns at ff (func, OCV)

The worst core_clk path is a C3 read: bank 1's read-write port data, after
the falling edge, through five wire buffers and the read mux into lane 2's
elevation register, with 0.163 ns to spare. This is the review's R9 path; the
read data of the north banks travels about 1 mm to the crossbar registers.
The clock tree will move it.

The synthesised netlist has 64,123 cells (logic, registers, clock gates), far
more than the 35,560 of run 01. The flow's mapping script (flow/abc.script)
maps for delay and sizes with the Liberty, which splits large gates; the
area grew from 354,475 to 432,255 um2. The planned 36,000 counts the first
synthesis (run 01). The locked cell limit (72,000, of which the synthesised
netlist may hold 1.5 times) is met.

The floorplan check passed at 47.3% utilisation (target 46%), with every
gap 201 um, and the chains hold 1,668, 1,668, 1,668 and 1,666 registers. The
ring_clk registers sit inside chain 0 rather than at the end of a chain
behind a lockup latch, as the plan asks: the scan insertion does not order
by clock, and this is left to the scan stage of the first full pass.

The flow gate (func) and ``signoff run --early`` on the placed database
passed (33,598 timed endpoints, 12 exceptions, all set_max_delay bounds
12.8 ns).
