Wattlebird-GCP release notes
============================

1.1
---

Release 1.1 is commit ``6832041`` (tag ``v1.1``). It gives back power that
release 1.0.1 spent where no path needed it, on the same outline, pins, pin
order, macros, register map and function. Its base is run 15, whose record
run of ``signoff`` ends SIGNOFF PASS (setup +0.523 ns at ss); its revision 1
is run 15's final database through the ECO stage, and ends SIGNOFF PASS too
(setup +0.272 ns at ss, 47 cells added or moved). ``signoff run
--release`` passes for both. ``make signoff THREADS=12`` from a clean clone
of ``6832041``, held at that commit, ended with exit status 0 after 3 h 02
min: SIGNOFF PASS for ``gcp`` (31 checks) and ``gcp_eco`` (32), each
figure of the record equal, and every own check passing. It rebuilt both
revisions' final databases, DEF, netlists and GDS byte for byte (GDS sha256
``eb01fce59b2a3328...`` for the base and ``c11f9e7e8baae2c2...`` for
revision 1; run 15 record, Second build and clean checkout).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 (run 14)
     - 1.1 target
     - 1.1 base (run 15)
     - 1.1 revision 1 (run 15)
   * - clock network power, without the registers' clock pins
     - 21.180 mW
     - at most 15.885 mW, at most 12.527 mW (trial) and at most 12.3 mW
     - 11.550 mW
     - 11.551 mW
   * - total power
     - 121.964 mW
     - at most 116 mW
     - 83.999 mW
     - 84.005 mW
   * - core_clk setup at ss
     - +0.278 / +0.217 ns
     - at least +0.15 ns
     - +0.523 ns
     - +0.272 ns
   * - C3 read at ss after global route
     - +0.272 ns
     - at least +0.2 ns
     - +0.468 ns
     - (the base's global route)
   * - C3 read at ss after detailed routing, the repair stage and in revision 1
     - +0.377, +0.370 and +0.368 ns
     - positive
     - +0.523 and +0.523 ns
     - +0.524 ns

Run 14's figures come from commits ``35d103b`` and ``630a2b6`` (release
1.0.1); run 15's from a build with the stage inputs of commit ``e8ff320``,
equal to those of ``6832041``. The 12.3
mW bound is ``make power-predict`` on run 15's global route with run 14's
workload activity; the 12.527 mW bound is ``make clock-trial`` (commit ``56ce0f3``), the clock
structure on run 14's placement with run 15's activity (run 14's was lost),
made after run 15's sign-off. Every other figure of 1.0.1 holds (the README's table):
hold, shift, port budgets, port-register window (0.453 ns at ss, limit 0.5),
clock-pin slew (116.8 ps), slew and capacitance, SRAM clock windows, 0
antenna, DRC and LVS, IR drop, no overflow or pin-access violation, latency
11 cycles, stall reach, beam cycles, outline, and the ECO within 150.

Power split at tt over the sign-off's workload, in mW (``make power-split``):

=================================================  ========  ========  ==========
part                                               run 14    run 15    run 15
                                                                       revision 1
=================================================  ========  ========  ==========
SRAMs, typical view                                33.733    5.450     5.450
SRAMs, 6 mW each added by the limits               54.000    54.000    54.000
clock trunk and input buffers                      11.808    6.530     6.530
clock gates and copies                             5.221     1.628     1.628
buffers below the clock gates                      0         0.942     0.942
free local drivers                                 1.993     1.896     1.896
delay cells                                        2.158     0.555     0.555
registers' clock pins                              5.519     5.520     5.520
registers, clock pins aside                        0.568     0.577     0.578
combinational cells                                6.964     6.902     6.906
total                                              121.964   83.999    84.005
=================================================  ========  ========  ==========

What changed, each for a finding of the design review (Review of release
1.0.1 for power):

- Each of the 18 SRAM clock pins is gated by its port's enable through the
  clock gate wrapper (P4). The locked bench, its cases, coverage and
  mutants pass unchanged, and revision 1's patch applies unchanged.
- The clock gates sit one level above their registers: a gate copy drives
  up to 8 leaf buffers within 150 um, a leaf up to 12 registers within 45
  um, and free registers hang under clkbuf_4 group drivers (P2). 527 gates
  and copies against 1,947, 206 delay cells against 875.
- The decap target is 960 pF, from the logic power predicted on run 15.
- The ECO stage ends with the base's repair rounds on its routed patch, and
  the held-wire router reports each released held net by cause (P5).
- ``make power-split``, ``power-predict``, ``clock-report`` and
  ``gating-report`` (P1, P2). ``make clock-trial``, which predicts the trial's
  clock power, came after the release commit.
- Synthesis is unchanged (P3): the logic's own power is 7.5 mW of 122.0.
- ``make signoff`` runs the two revisions' sign-offs side by side.

Still open in 1.1: ``make model`` fails on the fault run
``fault_set_with_write`` (listed miss, as in 1.0.1); the placed database does
not repeat exactly (three cells mirrored in place by ``optimize_mirroring``
in each clean run, cause not found), though every database from the clock
stage on does; revision 1's held-wire
routing also routed 81 held nets on its changed cells' pin access again,
whose wires therefore differ from the base's although the patch did not
touch them; the trial of the clock structure on run 14's placement was given
its power prediction only after run 15's sign-off, and with run 15's
workload activity; the insertion delay of ``core_clk`` grew by
0.235 ns at ss, which the chip's tree must allow for (integration notes,
Clocks).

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
that the base's part reads (run 14 record, Clean checkout).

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
12, and every stage's inputs still match the committed scripts. The router's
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
