Run 06: first full pass to GDS and the whole sign-off
=====================================================

``make signoff THREADS=12`` from commit ed017ca took the trial netlist from
synthesis to GDS and the hand-off views, then ran ``signoff run
signoff/gcp.toml`` and the own scripts. The stages that changed after run 05
are the floorplan (macro pin edges on the router grid, soft strips beside the
banks' port-0 pins, the outline from a cell growth of 1.60), placement (a tie
cell for each load, own scan stitching with a lockup latch) and the clock
stage (a buf_16 at each clock pin, no macro insertion delay, delay cells on
the SRAM clock pins). The sign-off was run again with ``--record`` after two
changes that move no layout: the shift SDC times scan_out[3] against
ring_clk and drops hold between the clocks in shift, and a crossing entry
covers scan_out[3] in functional mode.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - note
   * - placement
     - 9 min
     - +0.130
     - 0
     - 0.095
     - ideal clocks; utilisation 44.9%
   * - clock tree, before repair
     - 5 min
     - -0.602
     - -2.357
     - -0.854
     - 1,439 hold endpoints
   * - clock tree, after repair
     -
     - -0.078
     - -0.310
     - 0.100
     - 1,211 hold buffers
   * - global route, before repair
     - 10 min
     - -1.021
     - -15.120
     - -0.085
     - overflow 0
   * - global route, after repair
     -
     - -0.115
     - -0.257
     - 0.103
     - 218 buffers, 71 hold buffers; overflow 0
   * - detailed route
     - 47 min
     -
     -
     -
     - 0 violations after 27 min; three antenna rounds (80, 12, 4, 4 nets)
   * - sign-off (extracted)
     - 25 min
     - -0.255
     - -0.298
     - 0.031
     - ss setup, ff hold; DRC 0, LVS clean

Global routing had no overflow on any layer, against 69 in run 05. The
usage picture (doc/congestion_route.png) puts the busiest cells in the centre
channel west of bank 0, 15 of them at 100% and none over. The routing check
found every one of the 1,067 connected SRAM signal pins reached, with no
router marker at any of them and no pin without an access point.

Worst paths after extraction, from the sign-off's timing reports::

    func  ss setup  -0.255  gen_bank[1].u_bank.u_macro -> gen_lane[1].u_lane.in_elev[7]_reg
    func  ss hold    0.041  gen_lane[0].u_lane.pattern_data_q[24]_reg -> gen_lane[2].u_lane.u_pattern.u_macro
    func  tt setup   2.686  gen_bank[1].u_bank.u_macro -> gen_lane[1].u_lane.in_elev[7]_reg
    func  ff hold    0.031  u_fill.skid_read_reg -> u_fill.buffer_entry[81]_reg
    shift ss setup   6.576  core_rst_n -> gen_lane[0].u_lane.backscatter_table[490]_reg
    shift ff hold    0.031  u_fill.skid_read_reg -> u_fill.buffer_entry[81]_reg

The setup miss is the C3 read of review finding R9. Bank 1 is clocked at
11.26 ns (three delay cells bring its clock pin to the registers' mean) and
its data travel through five wire buffers and the read mux to lane 1's
elevation register. Hold repair put a 1.28 ns delay gate (hold22898) on the
last stage of that mux, for a shorter path into the same register, so the
setup path carries it too::

     1   16.1332    0.8833    1.0266   14.7332 ^ _102146_/Y (sky130_fd_sc_hd__a2111oi_2)
     1    3.3203    0.1112    1.2763   17.5067 v hold22898/X (sky130_fd_sc_hd__dlygate4sd3_1)
                                       17.8250   data arrival time
                                       17.5701   data required time

The first sign-off run showed two faults of the shift constraints, which the
second run no longer has. Chain 3 ends on a ring_clk register but its port was
timed against core_clk (output hold -1.968 ns at ss), and the functional
paths from ring_clk to core_clk registers were held to hold in shift,
although every register takes its scan input there (52 endpoints, worst
-1.674 ns).

What stays open, each in signoff/pending with its figure:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause as far as read
   * - slack
     - -0.255 ns at ss, 2 endpoints
     - the C3 path above
   * - clocks, port skew
     - 1.879 ns at ss (limit 0.5 ns), 77 of 261 port registers
     - the tree balances the clock-gated branches against the free registers
       only coarsely (core_clk latency 3.3 to 9.7 ns)
   * - clocks, pin slew
     - 310.6 ps at tt on 60 pins (limit 150 ps)
     - long clock-gate output nets
   * - electrical, slew
     - 1,184 pins over 0.75 ns at ss, worst 1.153 ns
     - clock-gate outputs driving their subtree's root buffer across the
       channel
   * - electrical, capacitance
     - bank 1's dout1 at 33.8 fF (limit 27.6 fF), 11 pins
     - SRAM outputs driving long wires without a buffer at the pin
   * - antenna
     - 4 nets, ratio up to 22,394 against 9,407
     - long nets into bank 1's addr1 pins, each already with a diode
   * - rtl
     - 115 registers of lane 0's C4 stage differ
     - lane 0's sample-valid bit is always 1 (see below)
   * - own clock check
     - SRAM clock pins 0.470 ns from the mean at ss (limit 0.384 ns)
     - two pins at the ends of the tree; within bounds at ff

Passed: lock, design, size, structure, bench, coverage (100% lines, 98.7%
branches), mutants (28 of 30, 20 of 20), gatesim, equiv, crossings, grid,
placement, macros, routing (0 router violations), power (109.2 mW, of which
87.8 mW in the SRAMs), static IR drop (0.051%, over the met5 supply pins),
DRC (0 markers), LVS, corners, parasitics, sdc, constrained, exceptions and
the beam-time goal. The own scripts passed the latency bound (11 cycles),
the stall reach (751 cycles), the four-state reset run, the scan shift
through all four chains (1,668, 1,668, 1,667 and 1,667 registers, 2,116
cycles), the routing check and the final utilisation (46.0%, in a band of
one point round the target).

The rtl check's difference was traced afterwards. In u_seq a lane's sample
is valid while ``c0_sample <= 4095 - lane``, which for lane 0 is always true
of a 12-bit count. Synthesis replaced the three registers that carry that bit
(u_seq.c1_sample_valid[0], u_xbar.read_sample_valid[0] and
u_xbar.sample_valid[0]) by the constant 1, as its log says::

    Setting constant 1-bit at position 0 on $driver$u_seq.c1_sample_valid ($dff)

so lane 0's C4 clock gate takes ``in_group`` alone. The check keeps the three
registers in its RTL model and starts them free, which makes every register
behind that gate differ. A SAT induction on a model of the chain, from reset,
proves the bit is 1 whenever its stage is valid, so no reachable state
differs; equiv and gatesim pass. The run calls for one RTL change, made after
freeze with this report line as its reason: drive lane 0's bit as the
constant it is, so the RTL and the netlist agree register for register.

The static drop is taken with every met5 supply pin as an ideal source, as
a flat block is fed from the chip's grid. It rests on typical-only SRAM views
and the 6 mW that the specification assigns to each SRAM, so it is an
estimate. Decap cells were not inserted, and density was not checked.

A second ``make signoff THREADS=12`` from a clean clone of commit b618603
(the frozen outline, which places the macros exactly as before) rebuilt every
stage in 1 h 50 min. Placement (+0.130 ns), the clock stage (-0.078 ns) and
global routing (-0.115 ns, hold +0.103 ns) gave the same figures; detailed
routing at twelve threads rather than thirteen came out slightly different
(634,964 vias against 634,781), with setup at -0.272 ns, port skew 1.874 ns,
hold +0.033 ns at ff and utilisation 46.0%. The sign-off ended SIGNOFF OPEN
with 25 checks passed, the record among them, and the same five open, and
the own scripts gave the same results.
