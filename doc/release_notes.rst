Wattlebird-GCP release notes
============================

1.2 (in progress, not released)
-------------------------------

Release 1.2 designs spare cells into the base, repairs a pattern-table
write that a core reset could lose, and holds the SRAM address and mask
pins to 0.10 ns. The head of main holds:

- spare cells in clusters after global placement, by the rule of the plan
  (Spare cells), checked by the floorplan check on the placed and the
  final database;
- the pattern-table write's strobes without reset, so that a ``PATTERN``
  write that the ring has answered reaches every table across a core reset,
  and the own check ``reset-write`` that sweeps the reset across the write
  (design review, N11);
- the SRAM address and mask pins held to 0.10 ns by the Liberty copies that
  the flow and sign-off read, with a buf_8 beside each switching pin and
  the repair rounds aiming at 90% of the limit (N12);
- one procedure that sets the vias' resistance for every extraction of the
  flow (N13);
- repair rounds that read the port-register window as sign-off reads it,
  split a clock net over 90% of the slew limit, route antenna nets again,
  and route a net that lost its wires to a size taken back;
- a held-wire router that keeps ``dont_touch`` (N9) and, for the metal-only
  stage, keeps a routing whose only faults are antenna violations and
  routes the spare diodes' nets on top of it (N10);
- a margin stage that sizes the base's cells on the metal-only patch's
  paths, and the metal-only stage itself (``ECO_STYLE=metal``);
- a beam counter that adds its increment ahead of ``beam_start``, which
  only selects, so that the stall no longer runs through its carry chain
  (N14);
- repair rounds that also take a pad out in front of a late port register
  and make a slow pad a clkbuf_2 (N15);
- revision 1 as a placement ECO, as in release 1.1, whose sizing rounds no
  longer buffer.

Run 20 built both revisions from synthesis (the run 20 record). Both end
``signoff run --record`` at SIGNOFF PASS, with 30 checks for the base and
31 for revision 1, and ``--release`` with 31 and 32 checks, and every own
check passes. The pending list is empty. The targets
of the release and their state:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 15)
     - 1.2 target
     - run 20
   * - core_clk setup at ss
     - +0.523 / +0.272 ns
     - at least +0.15 ns
     - +0.390 / +0.182 ns
   * - port-register window at ss
     - 0.453 / 0.455 ns
     - at most 0.40 ns
     - 0.279 / 0.279 ns
   * - total ``power_mw``
     - 83.999 / 84.005 mW
     - at most 85.0 mW
     - 84.330 / 84.336 mW
   * - worst SRAM address or mask pin slew at ss
     - 0.503 ns worst of any pin (the pins held to 0.75 ns)
     - at most 0.10 ns
     - 0.0748 / 0.0748 ns
   * - revision 1 as a metal-only change
     - a placement ECO (47 cells)
     - no cell added, moved, resized or removed
     - missed: the metal-only stage's judging round read -1.452 ns on run
       19's base (run 16: -0.496 ns), so revision 1 is a placement ECO
       again (34 cells added, 1 removed)

The test command of CI, ``make -j3 -O ci THREADS=4``, passed from a clean
clone of commit ``d5f84e0`` with an empty home folder in 809 s. No
``make signoff`` from a clean checkout has run for 1.2, and 1.2 has no tag.

Run 19 built the base with the first three repairs and signed it off, but
its revision 1 missed setup by 0.245 ns on the beam counter (run 19
record). Runs 16 to 18 built release 1.2's first bases. Run 18's base (run 17's
routed database through the repair stage of commit ``f52000b``) ended its
record and release runs at SIGNOFF PASS, with the SRAM address pins held to
0.75 ns, and its metal-only revision 1 never reached a judging round (run 18
record).

1.1
---

Release 1.1 is commit ``6832041`` (tag ``v1.1``). It gives back power that
release 1.0.1 spent where no path needed it, on the same outline, pins, pin
order, macros, register map and function. Its base is run 15, whose record
run of ``signoff`` ends SIGNOFF PASS with 30 checks (setup +0.523 ns at
ss). Its revision 1 is run 15's final database through the ECO stage, and
ends SIGNOFF PASS too with 31 checks (setup +0.272 ns at ss, 47 cells added
or moved). ``signoff run --release`` passes for both, with 31 and 32 checks
and the record compared, and every own check passes. The record runs used
the stage inputs of commit ``e8ff320`` (base) and ran at commits ``e8ff320``
and ``7a11d03`` (revision 1), whose checked files equal the release
commit's.

``make signoff THREADS=12`` from a clean clone of ``6832041``, held at that
commit from start to end, with an empty home folder, ended with exit status
0 after 10,908 s (3 h 02 min). It gave SIGNOFF PASS for ``gcp`` with 31
checks and for ``gcp_eco`` with 32, with the lock and the committed record
compared (21 of 21 and 22 of 22 figures equal to the record runs'), and
every own check passed. It rebuilt every stage's database from the clock
stage on, and both revisions' final databases, DEF, netlists and GDS came
back with run 15's checksums (GDS sha256 ``eb01fce59b2a3328...`` for the
base and ``c11f9e7e8baae2c2...`` for revision 1). Only its placed database
differs, by three cells mirrored in place. Detailed routing took 52 minutes
and revision 1's stage 17, with the two sign-offs side by side (run 15
record, Second build and clean checkout).

The test command of CI, ``make -j3 -O ci THREADS=4``, passed from a clean
clone of ``6832041`` with an empty home folder in 1,214 s (about 20
minutes, beside another build's detailed routing on the same machine), and
from one of commit ``33bb44a`` (1.1's documents) in 834 s.

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

The design review (Review of release 1.0.1 for power) set these targets.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 (run 14, commit ``45f4afc``)
     - 1.1 target
     - 1.1 base (run 15)
     - 1.1 revision 1 (run 15)
   * - clock network power, without the registers' clock pins (power
       split, equal to sign-off's ``clock_power_mw``)
     - 21.180 mW
     - at least 25% below run 14 (at most 15.885 mW), at most 12.527 mW
       (trial) and at most 12.3 mW (run 15's global route)
     - 11.550 mW (45.5% below)
     - 11.551 mW (45.5% below)
   * - total power (``power_mw``)
     - 121.964 mW (both revisions)
     - at most 116 mW
     - 83.999 mW
     - 84.005 mW
   * - core_clk setup at ss
     - +0.278 / +0.217 ns
     - at least +0.15 ns
     - +0.523 ns
     - +0.272 ns
   * - C3 read at ss after global route (``make c3-report``)
     - +0.272 ns
     - at least +0.2 ns
     - +0.468 ns
     - (the base's global route)
   * - C3 read at ss after detailed routing, the repair stage and in revision 1
     - +0.377, +0.370 and +0.368 ns
     - positive at every routed stage
     - +0.523 and +0.523 ns
     - +0.524 ns

Run 14's figures come from commits ``35d103b`` and ``630a2b6`` (release
1.0.1). Run 15's are those of the record runs (``signoff run --record``),
built with the stage inputs of commit ``e8ff320``, which equal those of
``6832041``. Up to detailed routing they also equal those of commit
``0cb1955``, with which a first build of run 15 gave the same figures. The
12.3 mW bound is ``make power-predict`` on run 15's global route with run
14's workload activity (run 15 record, Clock power predicted). The 12.527
mW bound is ``make clock-trial`` (commit ``56ce0f3``): the clock structure's
clock stage and global route on run 14's placement, with run 15's workload
activity because run 14's was lost. It was made after run 15's sign-off, not
before the full layout (run 15 record, Trial on run 14's placement, and the
trial's prediction committed beside it). Every other figure of 1.0.1 holds
(Targets of the specification, below): hold, shift, port budgets,
port-register window (0.453 ns at ss, limit 0.5), clock-pin slew (116.8
ps), slew and capacitance, SRAM clock windows, 0 antenna, DRC and LVS, IR
drop, no overflow or pin-access violation, latency 11 cycles, stall reach,
beam cycles, outline, and the ECO within 150.

Power split
~~~~~~~~~~~

At tt over the sign-off's workload (``make power-split``), in mW, with the
cell count in parentheses. The splits of run 14, run 15 and run 15's
revision 1 are committed beside the run 14 and run 15 records. Run 14's
revision 1 was not split.

=====================================================  ================  ===============  ===============
part                                                   1.0.1 (run 14)    1.1 base         1.1 revision 1
                                                                         (run 15)         (run 15)
=====================================================  ================  ===============  ===============
SRAMs, typical view                                    33.733            5.450            5.450
SRAMs, 6 mW each added by the limits (macro_mw)        54.000            54.000           54.000
clock input buffers and trunk                          11.808 (474)      6.530 (332)      6.530 (332)
clock gates and their copies                           5.221 (1,947)     1.628 (545)      1.628 (545)
buffers below the clock gates                          0                 0.942 (1,992)    0.942 (1,992)
free local drivers                                     1.993 (296)       1.896 (279)      1.896 (279)
delay cells                                            2.158 (875)       0.555 (206)      0.555 (206)
clock network without the registers' clock pins        21.180            11.550           11.551
registers' clock pins                                  5.519             5.520            5.520
registers, clock pins aside                            0.568             0.577            0.578
combinational cells (with tie, fill, decap, diode)     6.964             6.902            6.906
total                                                  121.964           83.999           84.005
=====================================================  ================  ===============  ===============

The clock network's cells are counted from the clock ports to the register
and SRAM clock pins in the database. The 545 gates of run 15 are its 527
register gates and copies and its 18 SRAM port gates.

What changed
~~~~~~~~~~~~

Each change answers a finding of the design review (Review of release
1.0.1 for power), and the run 15 record shows it:

- SRAM port clocks (P4, RTL commit ``8f97117``). The SRAMs' power view
  charges a whole access on every clock edge of a port, whatever its select
  says, and run 14's workload left the ports deselected in 73 to 97% of the
  cycles, 28.9 mW of the SRAMs' 33.6 mW. Each of the 18 SRAM clock pins is
  now gated by its port's enable through the clock gate wrapper. Port 1 is
  also clocked when port 0 writes, for the SRAM model's same-word check. The
  locked bench (12 of 12 runs), its cases, coverage (lines 100%, branches
  98.7%) and mutants (28 of 30 and 20 of 20, the same two survivors) pass
  unchanged, and revision 1's patch applies unchanged. The SRAMs'
  typical-view power fell from 33.7 to 5.5 mW.
- Clock trees (P2, commit ``54cde25``). The clock gates moved one level up.
  A copy of a gate drives up to 8 leaf clkbuf_4 within 150 um, each leaf up
  to 12 registers within 45 um, and free registers hang under clkbuf_4 group
  drivers the same way, so gated and free registers sit at the same depth.
  Run 15 has 527 gates and copies (run 14: 1,947), 206 delay cells (875) and
  257 trunk buffers (474), and the trunk reaches 602 group drivers of
  core_clk. The clock network draws 11.550 mW (run 14: 21.180 mW).
- The decap target is 960 pF (850 pF in 1.0.1), from the logic power
  predicted on run 15's global route by the plan's rule (commit
  ``0cb1955``).
- The ECO stage ends with the base's repair rounds on the routed patch (P5,
  commit ``959bfe9``): at most two editing rounds, each routed by the
  held-wire router, and a judging round that fails the stage on a limit
  still missed. On run 15's revision 1 its first round found every limit
  met. The held-wire router reports the held nets that it releases by
  cause, and all 81 of revision 1 lay on a changed cell's pin access.
- ``make power-split`` splits a sign-off's power into each SRAM, the clock
  network by level, the registers' clock pins, the registers and the logic
  with no residual (P1). ``make power-predict`` gives the same split on a
  stage before routing, and ``make clock-trial`` does so for this
  structure's clock stage and global route on run 14's placement.
  ``make clock-report`` and ``make gating-report`` give the tree's drivers,
  insertion delay, spread and clock-pin slew at ss, tt and ff, and each
  enable's clock-gating check (P1, P2). ``make clock-trial`` came after the
  release commit.
- No change to synthesis (P3). The logic's own power is 7.5 mW of run 14's
  122.0 (gates 6.96, registers' data pins 0.57), too little for area
  recovery to reach any target, and the multiply-adds need the delay
  mapping. Run 15 synthesises to 63,982 cells without buffers (65,233 with
  them, sign-off's count), against 63,770 (65,026) in run 14.
- ``make signoff`` runs the base's sign-off and own checks beside revision
  1's layout, sign-off and checks.

Two RTL changes have been made since RTL freeze, which stands at the
outline of run 06 (a core of 4,331.8 x 1,444.3 um, die 4,371.8 x 1,484.3
um), each with its reason. Lane 0's sample-valid bit, which is always 1, is
a constant (commit ``85677e4``, from run 06's rtl report), and the SRAM
port clocks are gated (commit ``8f97117``, from run 14's power split).

Targets of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions of 1.1 (run 15) and of 1.0.1 (run 14):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - base, run 15 (1.1)
     - revision 1, run 15 (1.1)
     - base, run 14 (1.0.1)
     - revision 1, run 14 (1.0.1)
   * - core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.4 ns,
       extracted
     - WNS >= 0
     - +0.523 ns
     - +0.272 ns
     - +0.278 ns
     - +0.217 ns
   * - hold at ss, tt and ff, 50 ps, both modes
     - >= 0
     - +0.387, +0.140 and +0.065 ns
     - +0.387, +0.140 and +0.065 ns
     - +0.393, +0.151 and +0.065 ns
     - +0.393, +0.151 and +0.065 ns
   * - shift mode, 20 MHz, setup and hold at every corner
     - >= 0
     - setup +6.770 ns, hold +0.065 ns
     - setup +6.769 ns, hold +0.065 ns
     - setup +6.699 ns, hold +0.065 ns
     - setup +6.699 ns, hold +0.065 ns
   * - ring_clk 50 ns and the port budgets
     - met
     - met in both modes (sdc and slack checks)
     - met in both modes (sdc and slack checks)
     - met in both modes
     - met in both modes
   * - port registers within 0.5 ns of the mean clock arrival (sign-off
       clocks check)
     - 0.5 ns
     - 0.453 ns at ss
     - 0.455 ns at ss
     - 0.341 ns at ss
     - 0.341 ns at ss
   * - clock-pin slew at tt (sign-off clocks check)
     - 150 ps
     - 116.8 ps
     - 116.8 ps
     - 115.9 ps
     - 115.9 ps
   * - slew and capacitance at every corner (electrical check)
     - 0.75 ns, views' limits
     - met (worst 0.503 ns at ss)
     - met (worst 0.503 ns at ss)
     - met (worst 0.481 ns at ss)
     - met (worst 0.481 ns at ss)
   * - SRAM clock pins inside the window derived from their own paths,
       0.05 ns margins (the plan, own check)
     - per pin
     - pass at ss and ff (nearest at ss bank 3 clk0, 0.477 ns inside its
       late edge; at ff lane 3's pattern clk0, 0.221 ns)
     - pass at ss and ff (nearest at ss bank 2 clk0, 0.261 ns inside its
       early edge; at ff lane 3's pattern clk0, 0.219 ns)
     - pass at ss and ff (bank 1 clk0 nearest, 0.322 ns inside its late
       edge at ss)
     - pass at ss and ff (bank 1 clk0 nearest, 0.318 ns inside its late
       edge at ss)
   * - antenna, DRC, LVS
     - 0
     - 0 antenna nets, 0 DRC markers, LVS clean
     - 0 antenna nets, 0 DRC markers, LVS clean
     - 0 antenna nets, 0 DRC markers, LVS clean
     - 0 antenna nets, 0 DRC markers, LVS clean
   * - static IR drop per rail, SRAMs at 6 mW
     - <= 3%
     - 0.034% (estimate)
     - 0.034% (estimate)
     - 0.051% (estimate)
     - 0.051% (estimate)
   * - SRAM pin-access violations and global-route overflow
     - 0
     - 0 and 0
     - 0 and 0 (the held-wire router's global route)
     - 0 and 0
     - 0 and 0 (the held-wire router's global route)
   * - utilisation 46% at RTL freeze (outline fixed)
     - die 6,480,000 to 6,490,000 um2
     - 45.9%, die 6,489,180 um2
     - outline unchanged ([frozen] outline passes)
     - 46.4%, die 6,489,180 um2
     - outline unchanged ([frozen] outline passes)
   * - sample address to bin accumulator, no conflicts
     - <= 11 cycles
     - 11
     - 11
     - 11
     - 11
   * - conflict stall at every lane front end in the cycle it is decided
     - same cycle
     - held in all 751 stall cycles of ``one_bank``
     - held in 161 cycles of ``preempt`` and all 751 of ``one_bank``
     - held in all 751 stall cycles of ``one_bank``
     - held in 161 cycles of ``preempt`` and all 751 of ``one_bank``
   * - ECO: at most 150 cells added or moved, on the base layout
     - 150
     -
     - 47 by sign-off's count. The stage added 43 cells and 4 antenna
       diodes and moved 4 base cells, 8 resized, 12 removed. 198 nets
       routed again, 81 of them held nets released on the changed cells'
       pin access.
     -
     - 47 by sign-off's count (35 added, 12 moved), 50 with the 3 antenna
       diodes. 12 resized, 5 removed, 217 nets routed again.

The IR figure takes every met5 supply pin as an ideal source, as the chip's
grid feeds a flat block, with the SRAMs' typical-only views at 6 mW each, so
it is an estimate. 960 pF of decap cells (850 pF in 1.0.1) sit where the
static analysis shows most drop (the plan, Floorplan). The port-register
window is closer to its limit than in 1.0.1 (0.453 against 0.341 ns). The
earliest port register, ``u_decide.ret_valid_q_reg``, arrives 0.453 ns
before the mean at sign-off, and the repair stage pads a port register's
clock only from 0.35 ns in its own extraction, which reads such registers
about 0.1 ns later than sign-off (the plan, Clock trees).

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result (run)
     - how
   * - ``signoff`` on the base: lock, rebuilt, design, size, structure,
       bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid,
       placement, macros, routing, antenna, power, ir, corners,
       parasitics, electrical, sdc, constrained, exceptions, clocks, slack,
       lvs, drc, goals
     - run 15: pass (SIGNOFF PASS, 30 checks with ``--record``; release run
       and clean checkout of 1.1 31 checks). Run 14: pass (30 with
       ``--record``, 31 in the clean checkout of 1.0.1 and in its release
       run). Coverage 100% of lines and 98.7% of branches, 28 of 30 and 20
       of 20 mutants caught.
     - ``make signoff``
   * - ``signoff`` on revision 1, the same checks and frozen
     - run 15: pass (SIGNOFF PASS, 31 checks with ``--record``; release run
       and clean checkout of 1.1 32 checks). Run 14: pass (31 with
       ``--record``, 32 in the clean checkout of 1.0.1 and in its release
       run).
     - ``make signoff``
   * - own: latency bound, stall reach, four-state reset (Icarus)
     - pass
     - ``make own-checks``
   * - own: scan shift through all four chains of the final netlist
     - pass on both revisions of run 15 and of run 14 (1,668, 1,668, 1,667
       and 1,667 registers)
     - ``make scan-shift``, ``make eco-checks``
   * - own: global-route overflow, SRAM pin access and the router's markers
       (the held-wire router's own reports where it wrote the database)
     - pass on both revisions of run 15 and of run 14. A held-wire report
       with 12 markers and a missing one fail it, and so did the held
       router's whole log of revision 1, whose antenna repair routes
       globally after the congestion report.
     - ``make check-routing``, ``make eco-checks``
   * - own: SRAM clock pins against their derived windows (with a port
       gate's setup and hold checks where the gate drives the pin alone),
       port registers and the lockup latch reported
     - pass at ss and ff on both revisions of run 15 and of run 14. On run
       15, two delay cells in front of bank 1's clock pin fail it as late,
       and four on bank 2's port gate enable fail that pin as early by the
       gate's setup check.
     - ``make check-clocks``, ``check-clocks-fault``, ``make eco-checks``
   * - own: final utilisation
     - pass, 45.9% (run 15; band 45 to 47%)
     - ``make check-utilisation``
   * - own: power split of a sign-off run with no residual, and the count
       of SRAM clock edges on deselected ports
     - run 14, run 15 and its revision 1 split with residual 0.000 mW. A
       truncated table, a missing SPEF, a residual and a missing clock
       group fail it.
     - ``make power-split``, ``make power-predict``
   * - own: clock tree figures and every enable's clock-gating check at ss
     - run 15: least gating slack +0.906 ns (base) and +0.406 ns (revision
       1, bank 2's read-write port gate)
     - ``make clock-report``, ``make gating-report``
   * - reference model self-checks and committed cases equal to the
       generator's
     - pass
     - ``make model-test cases-check``
   * - Murphi models of the fill, gather and replay protocol, both rules,
       with fault runs
     - fails (25 and 26 min, two runs on the working tree of commit
       ``126dca7`` with the thread counts pinned and
       ``fault_reversed_beats`` added). Every protocol run passes and every
       other fault is caught, but ``fault_set_with_write`` reports another
       of the fault's violations than the one that the run expects (listed
       miss, Still open below). Not run again for 1.1, whose RTL change
       does not touch the protocol.
     - ``make model`` (outside CI)
   * - revision 1: bench, coverage and mutants on the patched sources; its
       cases, latency and stall reach
     - pass; nine hand-made faults of the ECO logic caught
     - ``make eco-check eco-own-checks``
   * - revision 1: own proof that the revisions agree wherever preemption
       cannot fire
     - pass on run 15 (102.3 s against the base synthesis, 104.0 s against
       the base's layout netlist), run 14 (68.6 s) and run 12. The
       two-entry fault fails it (run 08).
     - ``make eco-proof`` (and ``eco-proof-fault``,
       ``eco-proof-undecided``, which must fail inside)
   * - revision 1: the ECO stage's repair rounds after its routing
     - run 15: the first round judged every limit met, 0 nets routed
       again. A copy with ten weakened drivers fails the judging round
       (163 slew pins over the limit).
     - ``make eco-layout``, ``make eco-fix-fault``
   * - flow gate on the placed design, floorplan check, ``signoff --early``
     - pass
     - ``make flow-gate check-floorplan early``
   * - hand-off folders and manifests; committed LEF, Liberty and SDC equal
       to the built ones
     - pass on both revisions of run 15 (``rebuilt``, 10 of 10 each)
     - ``make handoff``, then ``signoff``
   * - hand-off SDCs read without any file of the sign-off command: every
       port's setup and hold slack against the sign-off way
     - pass on both revisions of run 15 and of run 14, func and shift at ss
       and ff (0.000 ns difference on 211 ports). A changed budget and a
       hidden ``source`` fail it.
     - ``make handoff-sdc-check``
   * - net-by-net comparison of two routed databases
     - run 15's repaired database against its routed one passes (77,256 of
       77,329 nets unchanged, every changed net touched), and its revision
       1 against its base (77,171 of 77,372 unchanged, every changed net
       routed or removed by the ECO). A database against itself passes.
       Run 11's repair against run 12's, with no net listed as touched,
       fails on 28,378 nets.
     - ``make compare-routes``, ``compare-routes-fault``

Still open
~~~~~~~~~~

The pending list is empty. These limits and open items stay:

- ``make model`` fails on the fault run ``fault_set_with_write``, which
  expects "fill writes out of beat order" and gets "tag set before every
  word of its tile is written". The faulty rule breaks both assertions, and
  the verifier reports the first that it reaches. The runs that must fail
  now have one thread, so each stops at the same state every time, and this
  one gives the second assertion after 147,739 states in both runs of
  ``make model``. The starve runs and ``fault_lost_replay_messages`` are the
  exception. They keep two threads to finish within five minutes (one
  thread took 286 s for ``starve_base`` and over 300 s for the other two),
  so their state counts change between runs while their messages do not.
  The beat-order assertion is seen to fail in ``fault_reversed_beats``,
  whose fill unit writes each tile's two words in reverse order, and a
  separate run of that fault with the assertion removed, outside ``make
  model``, found no error in 22,736,309 states. The run stays as written
  and is listed as a miss, as in 1.0.1.
- The two surviving mutants, which no legal input reaches (run 04).
- In the base rule a fill can wait without bound while gathers hold port 0
  (model finding M1), which revision 1 bounds.
- The bench's ``fill_wait`` figure is the longest wait at the fill port (2
  cycles in both revisions), since the bench sees only the ports.
- The Murphi models do not reach a lane refused twice in one group
  (finding E1), which rests on the reference model and the bench.
- Revision 1 differs from its base in more nets than the patch's own. Of
  the 198 nets that the held-wire router routed on run 15, 81 are held nets
  that it released because they lay on a changed cell's pin access, so
  their wires changed although the patch did not touch them. The
  comparison counts them as the stage's.
- The placed database does not repeat exactly. In both clean-checkout runs
  of 1.1, ``optimize_mirroring`` gave three cells the other orientation at
  the same place (a different set each time, run 15 record, Second build
  and clean checkout), and the cause was not found. The clock stage's
  legalisation gives the same database from each, so every later database,
  DEF, netlist and GDS repeats.
- The trial of the two-level clock structure on run 14's placement was
  judged on its trunk sinks and slack. Its power prediction (12.527 mW) was
  made only after run 15's sign-off and with run 15's workload activity,
  run 14's being lost.
- The deselected-port count of ``make power-split`` takes a port's select
  as independent of its clock gate, so on a gated pin it only estimates
  (0.070 to 0.473 mW a pin on run 15).
- The insertion delay of ``core_clk`` is 0.235 ns longer at ss than in
  1.0.1, which the chip's tree must allow for (integration notes, Clocks).
- The Liberty models cover functional mode only, and the hand-off SDCs name
  register clock pins as the budgets' references, so they serve the
  netlist with its SPEF.

1.0.1
-----

Release 1.0.1 is commit ``45f4afc`` (tag ``v1.0.1``). It carries the same
design as 1.0 (same RTL, outline, pins, pin order, macros, grid and register
map) from a flow that rebuilds it. Its base is run 14, which ends
``signoff`` at SIGNOFF PASS (setup +0.278 ns at ss) and was built twice with
the same databases, DEF, netlists and GDS. Its revision 1 is run 14's final
database through the ECO stage of commit ``630a2b6``, and ends ``signoff``
at SIGNOFF PASS too (setup +0.217 ns at ss, 47 cells added or moved, 217
nets routed again). ``signoff run --release`` passes for both. ``make
signoff THREADS=12`` from a clean checkout ended with SIGNOFF PASS for both
revisions, every own check passing and exit status 0 after 3 h 11 min, and
rebuilt both revisions' final databases, DEF, netlists and GDS byte for
byte (GDS sha256 ``f05c9f6790658f59...`` for the base and
``e557e8643eac393a...`` for revision 1; the hand-off manifests list the
rest). The checkout started at commit ``630a2b6`` and was moved on to
``45f4afc`` before its revision 1 part; the commits between change no file
that the base's part reads (run 14 record, Clean checkout). Detailed
routing took 46 minutes and revision 1's stage 22, the two parts one after
the other. Release 1.0.1 stays buildable from its commit. The test command
of CI passed from a clean clone of commit ``76c9840``, which records the
release, in 652 s, alone on the machine.

Still open in 1.0.1: ``make model`` fails on the fault run
``fault_set_with_write`` (listed miss); revision 1's held-wire routing
also routed 106 held nets next to the changed cells again, whose wires
therefore differ from the base's although the patch did not touch them;
and the ECO stage runs no repair round after its routing, which revision 1
did not need.

Against 1.0 the flow changes as follows, each for a finding of the review of
release 1.0 (the design review, Review of release 1.0):

- Every layout stage runs at seven threads, held in its stamp, and placement
  takes the scan_out ties by name, so that two builds hand out the same
  instance ids. The GDS is written without timestamps (F1).
- Each terrain bank's clock buffers hang one trunk level up, so the banks are
  clocked ahead of the registers (F4). Bank 1's C3 read reads +0.369 ns at
  sign-off in run 14, against +0.122 ns in 1.0 and -0.051 ns in the clean
  rebuild of 1.0.
- The routed-database repair is one stage of bounded rounds that sizes or
  adds a repeater and fails on a miss left (F3).
- The repair rounds route only the nets that they change, with every other
  net's wires held, and the net-by-net comparison of routed databases shows
  it (F2). The ECO stage uses the same router: revision 1 differs from the
  base in the 110 nets of the cells that the patch added, resized, moved or
  removed, in 106 held nets that the router released because they lay on
  those cells' pin access or next to a violation, in the 5 nets of the
  removed gates and in 3 antenna diodes, against a full routing and 86
  diodes in 1.0. Its first setup repair sizes only, since with buffering it
  strung 23 buffers on one net of run 13's patch.
- The own clock check judges each SRAM clock pin against a window derived
  from its paths (F5).
- The hand-off SDCs are self-contained, one per mode and corner, and the
  integration notes give each clock's insertion delay (F6).
- ``make model`` repeats, and the beat-order assertion fails alone in
  ``fault_reversed_beats`` (F7).

1.0
---

Release 1.0 is commit ``77d1c1e`` (tag ``v1.0``). It contains two revisions of the ground-clutter predictor ``gcp``
on one outline (4,371.8 x 1,484.3 um die), with the same pins, pin order,
supplies, clocks, port budgets and register map. Both come from run 12, and
both pass ``signoff run`` and ``signoff run --release``. One target of the
plan is still missed in both revisions: the own clock check holds the SRAM
clock pins to 0.384 ns of the clock's mean arrival, and four of them are
0.57 ns early at ss. It stays in the pending list after three attempts, as
described under Known limits. ``make signoff`` from a clean checkout was not
run for 1.0: the stages were run one at a time through make, over runs 08 to
12, and every stage's inputs still match the committed scripts. A later
clean-checkout run of release 1.0 at ``THREADS=12`` took 5 h 19 min and
ended with exit status 1 (run 14 record, Clean checkout). The router's
result depends on the thread count, so a rebuild at other counts gives an
equivalent layout, not the same one.

Revision 0 (base)
~~~~~~~~~~~~~~~~~

Tile-fill writes always yield a bank's read-write port to gathers. ``ID``
reads 0x4743_0004. The layout is run 12: run 08's routed database (scripts
of commit ``e0433fe``) through two rounds of the routed-database repair
stage (commits ``d2298f4`` and ``978117c``) and finishing, rebuilt by
``make finish``.

.. list-table::
   :header-rows: 1

   * - figure (run 12)
     - value
   * - setup at ss, func
     - +0.122 ns
   * - hold at ss, tt, ff, both modes
     - +0.338, +0.150, +0.078 ns
   * - shift setup at ss
     - +6.564 ns
   * - port registers against the mean clock arrival
     - 0.396 ns at ss (limit 0.5 ns)
   * - slew at ss
     - 0.488 ns worst (limit 0.75 ns)
   * - SRAM clock pins, own check
     - 0.572 ns early at ss, limit 0.384 ns (pending)
   * - DRC, LVS, antenna
     - 0, clean, 0
   * - power, IR drop
     - 121.1 mW, 0.051% (estimate)
   * - utilisation
     - 46.4%

``signoff run signoff/gcp.toml`` ends SIGNOFF PASS with 30 checks, and the
release run with 31.

Revision 1 (fill preemption)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill preempts a bank's gather once the fill buffer holds three of its four
entries, and the gather's lanes replay. ``ID`` reads 0x4743_0104. The layout
is run 12's ECO pass (``make eco-layout``, scripts of commit ``9247b43``) on
the base's final database: 24 correction cells, 15 buffers and 86 antenna
diodes added, 15 base cells on the patch's paths resized and moved, 5 gates
without loads removed. Sign-off counts 39 cells added, diodes aside, and 15
moved, against the bound of 150. ``make eco-proof`` proves that the
revisions agree wherever preemption cannot fire (run 12's layout, 103.3 s
and 104.8 s).

.. list-table::
   :header-rows: 1

   * - figure (run 12)
     - value
   * - setup at ss, func
     - +0.100 ns
   * - hold at ss, tt, ff, both modes
     - +0.343, +0.153, +0.080 ns
   * - port registers against the mean clock arrival
     - 0.392 ns at ss (limit 0.5 ns)
   * - SRAM clock pins, own check
     - 0.568 ns early at ss (pending, as the base)
   * - global-route overflow and SRAM pin access, own check
     - 0 and 0
   * - DRC, LVS, antenna
     - 0, clean, 0
   * - frozen pins, pin order, outline, clock tree, placement, met5, via4
     - pass

``signoff run signoff/gcp_eco.toml`` ends SIGNOFF PASS with 31 checks, and
the release run with 32. Setup through the patch missed in three earlier
passes (-7.10 ns in run 09, -0.73 and -0.27 ns in run 11). The last of them
showed the cause: the stage sized the patch after a ``read_spef`` that
dropped the placement estimates of the patch's own nets, so they were sized
with pin loads alone. Run 12 sizes them with their estimated wire.

Known limits
~~~~~~~~~~~~

- The SRAM clock pins miss the plan's window of 0.384 ns at ss by up to
  0.19 ns in both revisions (own clock check, pending after runs 06, 08 and
  11). The clock stage pads only the SRAM clock buffers that its estimate
  shows more than 0.33 ns early, and extraction makes them about 0.2 ns
  earlier. A later SRAM clock costs its read paths the same time, and the
  worst setup path of both revisions is an SRAM read (C3). At ff the pins are
  within 0.233 ns.
- ``make model`` fails on one fault run, ``fault_set_with_write``: the
  faulty rule breaks two assertions, and the one-thread verifier reports
  "tag set before every word of its tile is written" first, while the run
  expects "fill writes out of beat order". The beat-order assertion fails in
  the fault run ``fault_reversed_beats``, which breaks only the beat order.
  Every protocol run passes and every other fault run is caught as expected,
  in two runs of ``make model`` (25 and 26 min) on the working tree of commit
  ``126dca7`` with the verifier's thread counts pinned.
- In revision 0 a fill can wait without bound while gathers hold port 0
  (model finding M1). Revision 1 bounds it.
- Two surviving mutants, which no legal input reaches (run 04).
- The SRAMs have only a typical timing view, so SRAM arcs at ss and ff, the
  IR figure and the SRAMs' power (6 mW each) are estimates.
- The Murphi models do not reach a lane refused twice in one group (finding
  E1), which rests on the reference model and the bench.
- The bench's ``fill_wait`` figure is the wait at the fill port (2 cycles in
  both revisions), because the bench sees only the ports.
- Any change to a routed database costs a detailed route that takes up
  nearly every net (about an hour at 7 or 8 threads) and 86 to 121 antenna
  diodes.
