# Wattlebird-GCP

The ground-clutter predictor of the airborne weather radar processor. For every beam position it
finds where the beam's 4,096 ground samples (512 range bins, eight cross-range samples each) land
on cached terrain, predicts each bin's clutter level at both antenna tilts, and compares the
prediction with the measured returns: clutter bins are masked and the rest leave with the clutter
power subtracted. It is one flat block, `gcp`, on sky130_fd_sc_hd with nine SRAMs, at 78 MHz
(core_clk, 12.8 ns) with a 20 MHz register ring (ring_clk). It ships in two revisions: the base
(revision 0), where tile-fill writes always yield the banks' read-write ports to gathers, and
revision 1, where a fill preempts a bank's gather once the fill buffer holds three of its four
entries (the interface specification, Revision 1: fill preemption).

![Routed design](doc/layout_route.png)

The picture is the routed base design (run 14) on the frozen outline, 4.37 x 1.48 mm: the four
terrain banks in the middle of both macro rows, a pattern table for each lane beside them, the
return buffer at the north-east end, and met2 (blue), met3 (green) and met4 (orange) wiring over
the cell rows. [doc/congestion_route.png](doc/congestion_route.png) shows the global-route usage
of run 08, whose global route run 12 shares.

## Status

Release 1.0.1 is the current release. Release 1.0 (commit `77d1c1e`, run 12) signed off both
revisions, with `signoff run --release` passing for both, but a rebuild of it from a clean checkout
did not come back to SIGNOFF PASS. Release 1.0.1 (commit `45f4afc`, tag `v1.0.1`, run 14), on the same
RTL, outline and pins, does: both of its revisions are signed off (record and release runs), and
`make signoff THREADS=12` from a clean checkout of it ended with SIGNOFF PASS for `gcp` (31 checks)
and `gcp_eco` (32), every own check passing and exit status 0 after 3 h 11 min. That checkout
rebuilt both revisions' final databases, DEF, netlists and GDS byte for byte (base GDS sha256
f05c9f67..., revision 1 e557e864...). It started at commit `630a2b6` and was moved on to `45f4afc`
during the base's sign-off, before the revision 1 part; the commits between change no file that the
base's part reads ([run 14 record](runs/r14_held_repairs.rst), Clean checkout). What changed, with
the run that shows it:

- Builds repeat. Every layout stage runs at 7 threads, held in its stamp. Placement destroyed the
  scan_out ties in the order of their handles' addresses, so two builds handed out other instance
  ids and routed differently. It now takes them by name, and two runs of placement give the same
  database byte for byte. The detailed router repeats on one database (run 13 record). Run 14 and
  a second build of it wrote the same routed and final databases, DEF, netlists and GDS (sha256
  f05c9f67... for the GDS, written without timestamps since commit `33042de`), as the
  [run 14 record](runs/r14_held_repairs.rst) lists.
- Repairs and the ECO keep the untouched wires. The held-wire router (`flow/route_held.py`) releases
  the held nets that lie on a changed cell's pin access, which pin access cannot see, and keeps held
  wires at their real size. The repair stage uses it (run 14: 74 nets, 0 violations, 3 diodes, 416 s),
  and so does the ECO stage (run 14's revision 1: 216 nets, 0 violations, 3 diodes). `make
  compare-routes` shows no untouched net changed in either: 77,591 of 77,662 nets unchanged after
  the repair stage, and 77,480 of 77,697 after the ECO, every changed net routed or removed by the
  stage.
- The ECO's first setup repair sizes only. With buffering, on run 13's patch, it strung 23
  single-fanout buffers on one takeover net (about 5 ns at ss), and that path read -0.191 ns once
  routed. On run 14 the patch reads +0.507 ns on placement estimates and +0.218 ns after its held
  routing, in the stage's own extraction, and +0.217 ns at sign-off.
- The repair stage is one stage of rounds with a judging round. A round edits only where a limit
  is missed, sizes drivers over 90% of the slew limit or puts a repeater on an RC-limited net,
  sizes for setup, buffers hold, and fails on a miss left. Run 14: 22 drivers upsized in one
  round, then a clean round (677 s, against 3,698 s with one full routing in run 13).
- The terrain banks are clocked one trunk level ahead of the registers, which the derived SRAM
  clock windows allow. Bank 1's C3 read, the worst setup path of run 12 (+0.122 ns, -0.051 ns in
  the clean rebuild), reads +0.278 ns at sign-off in run 13 and +0.369 ns in run 14, whose worst
  setup path (+0.278 ns) is now a register-map counter.
- The own clock check judges each SRAM clock pin against a window derived from the paths that its
  clock trades, with 0.05 ns margins (the plan, SRAM clock windows).
- The hand-off SDCs are self-contained, one per mode and corner, and `make handoff-sdc-check`
  shows every port's slack equal to the sign-off way's.
- `make model` pins the verifier's threads, and `fault_reversed_beats` shows the beat-order
  assertion failing alone. `fault_set_with_write` still fails and stays a listed miss.

Run 14 (commit `35d103b`; synthesis and floorplan of run 13, which are equal in both builds) is the
1.0.1 base. `signoff run signoff/gcp.toml -j 7 --record` ends SIGNOFF PASS with 30 checks, the release run
(`--release`, on the GDS without timestamps) SIGNOFF PASS with 31, and the own checks
pass (scan shift, routing, SRAM clock windows, utilisation, hand-off SDCs at ss and ff).

Revision 1 of 1.0.1 is run 14's final database through the ECO stage of commit `630a2b6`
(`make eco-layout`, 1,371 s): 24 patch cells and 11 buffers added, 12 base cells on the patch's
paths resized and moved, 5 gates removed, and 216 nets routed by the held-wire router with 3
antenna diodes. Sign-off counts 35 cells added, diodes aside, and 12 moved (47, goal at most 150).
`signoff run signoff/gcp_eco.toml -j 7 --record` ends SIGNOFF PASS with 31 checks, [frozen] (pins,
pin order, outline, clock tree, placement, met5 and via4) among them, and the release run (`--release`) SIGNOFF PASS with 32. The own checks pass on it: routing (from the held router's last
attempt, commit `3f429d4`), SRAM clock windows at ss and ff, scan shift, latency and stall reach,
`make eco-proof` and the hand-off SDC check ([run 14 record](runs/r14_held_repairs.rst), Revision 1
on run 14). Its stage run again gave the same final database, DEF, netlists and GDS. `make
c3-report` reads bank 1's C3 read at +0.272 ns after global routing, +0.377 ns after detailed
routing, +0.370 ns after the repair stage and +0.368 ns in revision 1, at ss.

Run 13 (commit `5f5786a`, placement of `11ea3a0`) is the previous build of this flow: base SIGNOFF
PASS with 30 checks and the release run with 31, setup +0.278 ns at ss. It cannot be made again
by this commit's flow, whose placement hands out other ids. Its revision 1, routed again in full as
in release 1.0, read -0.088 ns and was not signed off ([run 13 record](runs/r13_rebuild.rst)).

The rest of this section describes release 1.0.

The base design is run 12: run 08's routed database (scripts of commit `e0433fe`) through two
rounds of the routed-database repair stage, `make fix` (run 11, commit `d2298f4`) and `make fix2`
(the same script on its own result, commit `978117c`, 7 threads), then finished. The second round
upsized the driver of run 11's last two slew pins and three more drivers near the limit
([runs/r12_second_repair_round.rst](runs/r12_second_repair_round.rst)). `signoff run
signoff/gcp.toml -j 7 --record` ends SIGNOFF PASS with 30 checks, and the release run with 31.

Revision 1 (`make eco-layout` at 8 threads, scripts of commit `9247b43`) is the base's final
database with the patch: 24 correction cells, 15 buffers and 86 antenna diodes added, 15 base
cells on the patch's paths resized and moved, 5 gates removed. Sign-off counts 39 cells added,
diodes aside, and 15 moved (54, goal at most 150). `signoff run signoff/gcp_eco.toml -j 10
--record` ends SIGNOFF PASS with 31 checks, [frozen] (pins, pin order, outline, clock tree,
placement, met5 and via4) among them, and the release run with 32. The patch now meets setup because the ECO stage sizes it
with its own nets' wire: before this run one `read_spef` of the base's extraction had wiped the
placement estimates of the patch's nets, which were then sized with pin loads alone (run 11,
-0.266 ns). `make eco-proof` proves the two revisions equal wherever preemption cannot fire.

The hand-off folders of both revisions (`make handoff`, build/handoff/rev0 and rev1) hold GDS,
DEF, netlists, LEF, Liberty and SPEF at ss, tt and ff, the SDCs and a manifest with checksums.
The LEF, Liberty and SDC are committed under views/rev0 and views/rev1 from run 14's two revisions
(release 1.0's, from run 12, are in its commit), and `signoff` compares them with the built ones
([[rebuilt]]). The timing excerpts are [runs/timing_rev0.txt](runs/timing_rev0.txt) and
[runs/timing_rev1.txt](runs/timing_rev1.txt), both from run 14;
the release notes of 1.0, which is commit `77d1c1e`, and of 1.0.1 are in [doc/release_notes.rst](doc/release_notes.rst).

RTL freeze stands at the outline of run 06: a core of 4,331.8 x 1,444.3 um (die 4,371.8 x
1,484.3 um). One RTL change was made after freeze, with run 06's rtl report as its reason: lane
0's sample-valid bit, which is always 1, is a constant (commit `85677e4`).

| target (requirements) | limit | base, run 14 (1.0.1) | revision 1, run 14 (1.0.1) | base, run 12 (1.0) | revision 1, run 12 (1.0) |
|---|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.4 ns, extracted | WNS >= 0 | +0.278 ns | +0.217 ns | +0.122 ns | +0.100 ns |
| hold at ss, tt and ff, 50 ps, both modes | >= 0 | +0.393, +0.151 and +0.065 ns at ss, tt and ff | +0.393, +0.151 and +0.065 ns at ss, tt and ff | +0.338, +0.150 and +0.078 ns at ss, tt and ff | +0.343, +0.153 and +0.080 ns at ss, tt and ff |
| shift mode, 20 MHz, setup and hold at every corner | >= 0 | setup +6.699 ns, hold +0.065 ns | setup +6.699 ns, hold +0.065 ns | setup +6.564 ns, hold +0.078 ns | setup +6.558 ns, hold +0.080 ns |
| ring_clk 50 ns and the port budgets | met | met in both modes (sdc and slack checks) | met in both modes (sdc and slack checks) | met in both modes (sdc and slack checks) | met (sdc and slack checks) |
| port registers within 0.5 ns of the mean clock arrival (sign-off clocks check) | 0.5 ns | 0.341 ns at ss | 0.341 ns at ss | 0.396 ns at ss | 0.392 ns at ss |
| clock-pin slew at tt (sign-off clocks check) | 150 ps | 115.9 ps | 115.9 ps | 114.1 ps | 114.2 ps |
| slew and capacitance at every corner (electrical check) | 0.75 ns, views' limits | met (worst 0.481 ns at ss) | met (worst 0.481 ns at ss) | met (worst 0.488 ns at ss) | met |
| SRAM clock pins inside the window derived from their own paths, 0.05 ns margins (the plan, own check) | per pin | pass at ss and ff (bank 1 clk0 nearest, 0.322 ns inside its late edge at ss) | pass at ss and ff (bank 1 clk0 nearest, 0.318 ns inside its late edge at ss) | pass at ss and ff (bank 1 clk0 nearest, 0.072 ns inside its late edge at ss) | pass at ss and ff (bank 1 clk0, 0.051 ns inside) |
| antenna, DRC, LVS | 0 | 0 antenna nets, 0 DRC markers, LVS clean | 0 antenna nets, 0 DRC markers, LVS clean | 0 antenna nets, 0 DRC markers, LVS clean | 0 antenna nets, 0 DRC markers, LVS clean |
| static IR drop per rail, SRAMs at 6 mW | <= 3% | 0.051% (estimate) | 0.051% (estimate) | 0.051% (estimate) | 0.051% (estimate) |
| SRAM pin-access violations and global-route overflow | 0 | 0 and 0 | 0 and 0 (the held-wire router's global route) | 0 and 0 | 0 and 0 (incremental global route) |
| utilisation 46% at RTL freeze (outline fixed) | die 6,480,000 to 6,490,000 um2 | 46.4%, die 6,489,180 um2 | 46.4%, outline unchanged ([frozen] outline passes) | 46.4%, die 6,489,180 um2 | outline unchanged ([frozen] outline passes) |
| sample address to bin accumulator, no conflicts | <= 11 cycles | 11 | 11 | 11 | 11 |
| conflict stall at every lane front end in the cycle it is decided | same cycle | held in all 751 stall cycles of `one_bank` | held in 161 cycles of `preempt` and all 751 of `one_bank` | held in all 751 stall cycles of `one_bank` | held in 161 cycles of `preempt` |
| ECO: at most 150 cells added or moved, on the base layout | 150 |  | 47 by sign-off's count (35 added, 12 moved); 50 with the 3 antenna diodes; 12 resized, 5 removed; 217 nets routed again | | 54 by sign-off's count (39 added, 15 moved); 140 with the 86 antenna diodes; 15 resized, 5 removed |

The IR figure takes every met5 supply pin as an ideal source, as the chip's grid feeds a flat block,
with the SRAMs' typical-only views at 6 mW each, so it is an estimate; 850 pF of decap cells sit
where the static analysis shows most drop (the plan, Floorplan). Power is 122.0 mW in both revisions of run 14
and 121.1 mW in both revisions of run 12.

## Checks

| check | result (run) | how |
|---|---|---|
| `signoff` on the base: lock, rebuilt, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid, placement, macros, routing, antenna, power, ir, corners, parasitics, electrical, sdc, constrained, exceptions, clocks, slack, lvs, drc, goals | run 14: pass (SIGNOFF PASS, 30 checks with `--record`, 31 in the clean checkout of 1.0.1; release run 31); run 12: pass (30 checks, release run 31); coverage 100% of lines and 98.7% of branches; 28 of 30 and 20 of 20 mutants caught | `make signoff` |
| `signoff` on revision 1, the same checks and frozen | run 14: pass (SIGNOFF PASS, 31 checks with `--record`, 32 in the clean checkout of 1.0.1; release run 32); run 12: pass (31 checks, release run 32) | `make signoff` |
| own: latency bound, stall reach, four-state reset (Icarus) | pass | `make own-checks` |
| own: scan shift through all four chains of the final netlist | pass on both revisions of run 14 and of run 12 (1,668, 1,668, 1,667 and 1,667 registers) | `make scan-shift`, `make eco-checks` |
| own: global-route overflow, SRAM pin access and the router's markers (the held-wire router's own reports where it wrote the database) | pass on both revisions of run 14 and of run 12; a held-wire report with 12 markers and a missing one fail it, and so did the held router's whole log of revision 1, whose antenna repair routes globally after the congestion report | `make check-routing`, `make eco-checks` |
| own: SRAM clock pins against their derived windows, port registers and the lockup latch reported | pass at ss and ff on both revisions of run 14 and of run 12; a bank clock delayed by two delay cells fails it | `make check-clocks`, `check-clocks-fault`, `make eco-checks` |
| own: final utilisation | pass, 46.4% (run 14) | `make check-utilisation` |
| reference model self-checks and committed cases equal to the generator's | pass | `make model-test cases-check` |
| Murphi models of the fill, gather and replay protocol, both rules, with fault runs | fails (25 and 26 min, two runs on the working tree of commit `126dca7` with the thread counts pinned and `fault_reversed_beats` added): every protocol run passes and every other fault is caught, but `fault_set_with_write` reports another of the fault's violations than the one that the run expects (listed miss, below) | `make model` (outside CI) |
| revision 1: bench, coverage and mutants on the patched sources; its cases, latency and stall reach | pass; nine hand-made faults of the ECO logic caught | `make eco-check eco-own-checks` |
| revision 1: own proof that the revisions agree wherever preemption cannot fire | pass on run 14 (68.6 s) and run 12 (103.3 s against the base synthesis, 104.8 s against the base's layout netlist); the two-entry fault fails it (run 08) | `make eco-proof` (and `eco-proof-fault`, `eco-proof-undecided`, which must fail inside) |
| flow gate on the placed design, floorplan check, `signoff --early` | pass | `make flow-gate check-floorplan early` |
| hand-off folders and manifests; committed LEF, Liberty and SDC equal to the built ones | pass on both revisions of run 14 (`rebuilt`, 10 of 10 each) | `make handoff`, then `signoff` |
| hand-off SDCs read without any file of the sign-off command: every port's setup and hold slack against the sign-off way | pass on both revisions of run 14 and of run 12, func and shift at ss and ff (0.000 ns difference on 211 ports); a changed budget and a hidden `source` fail it | `make handoff-sdc-check` |
| net-by-net comparison of two routed databases | run 14's repaired database against its routed one passes (70 nets changed, all touched), and its revision 1 against its base (217 changed, all routed or removed by the ECO); a database against itself passes; run 11's repair against run 12's, with no net listed as touched, fails on 28,378 nets, and revision 1 failed on the 5 nets of its removed gates before the stage listed them | `make compare-routes`, `compare-routes-fault` |

Known limits and open items (the pending list is empty): `make model` fails on the fault run
`fault_set_with_write`, which expects "fill writes out of beat order" and gets "tag set before every
word of its tile is written". The faulty rule breaks both assertions, and the verifier reports the
first that it reaches. The runs that must fail now have one thread, so each stops at the same state
every time, and this one gives the second assertion after 147,739 states in both runs of `make model`.
The starve runs and `fault_lost_replay_messages` are the exception. They keep two threads to finish
within five minutes (one thread took 286 s for `starve_base` and over 300 s for the other two), so
their state counts change between runs while their messages do not. The beat-order assertion is seen to
fail in `fault_reversed_beats`, whose fill unit writes each tile's two words in reverse order, and a
run by hand of that fault with the assertion removed found no error in 22,736,309 states. The run
stays as written and is listed here as a miss. Then: the two surviving mutants, which no legal
input reaches (run 04); in the base rule a fill can wait without bound while gathers hold port 0
(model finding M1), which revision 1 bounds; the bench's `fill_wait` figure is the longest wait at
the fill port (2 cycles in both revisions), since the bench sees only the ports; the Murphi
models do not reach a lane refused twice in one group (finding E1), which rests on the reference
model and the bench; revision 1 differs from its base in more nets than the patch's own: of the 216
nets that the held-wire router routed, 106 are held nets that it released because they lay on a
changed cell's pin access or within 1.5 um of a violation of its first attempt, so their wires
changed although the patch did not touch them (the comparison counts them as the stage's); the ECO
stage runs no repair round after its routing, which run 14's revision 1
did not need (no slew or capacitance pin over its limit, +0.218 ns in the stage's own extraction),
so a patch that misses a limit after routing makes the stage's result fail at sign-off rather than
in the stage; the Liberty models cover functional mode only, and the hand-off SDCs
name register clock pins as the budgets' references, so they serve the netlist with its SPEF.

The base figures of run 14 come from the scripts of commit `35d103b` (every layout stage, on the
synthesis and floorplan of run 13, whose databases are equal in both builds), with its GDS written
by commit `33042de`. Its repair stage, run again with the scripts of commit `f40bcf5`, wrote the same
database. Run 14's revision 1 comes from the ECO stage of commit `630a2b6`, its own routing check
from commit `3f429d4`. Run 12's figures
(release 1.0) come from commit `978117c` for the base (second repair round and finish on run 11's
repaired database) and `9247b43` for revision 1, with the clock-window, hand-off SDC and
comparison rows run on its layouts with the scripts of commits `ba398e8` and `5fdb120`. Run 13's
figures come from commit `5f5786a` (placement of `11ea3a0`).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification: interface (ports, registers, arithmetic, revision 1), plan (units, pipeline, clocks, floorplan, ECO), integration notes, design review |
| rtl/ | SystemVerilog, one module per file; top `gcp` (the base revision) |
| tb/ | the self-checking top-level bench and the SRAM simulation models |
| model/ | the bit-exact Python reference model, the case generator, and the Murphi protocol models |
| tests/cases/ | bench inputs and expected results, generated by model/gen_cases.py |
| tests/ | the project's own checks (latency, stall reach, four-state reset, scan shift) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/, flow.mk | the Tcl flow on Yosys, OpenROAD and KLayout: synthesis, floorplan, grid, placement with scan, clock tree, global and detailed routing, fill, GDS and hand-off views, and revision 1's layout stage |
| eco/ | revision 1: the patch of the RTL, bench, model and cases, and the engine that proves and computes the layout patch |
| scripts/ | the flow gate, the floorplan check, the routing and clock checks, the net-by-net comparison of routed databases, the hand-off SDC check, the pin order, reports of placement spread and of room for the ECO |
| signoff/ | the sign-off configurations of both revisions, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and python-sat (PyPI, `pip install
python-sat==1.9.dev24`, for the ECO engine), GNU make, rumur (Debian package, for `make model`),
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Test command

    make -j3 -O ci THREADS=4

This runs the model self-checks, the cases check, `signoff run --only
lock,design,bench,coverage,mutants` on both revisions, the own checks, the flow through
placement, the flow gate, the floorplan check and `signoff run --early` on the placed database,
three jobs side by side. `.ci/run` installs what it uses and calls it. From a clean clone of
commit `76c9840`, with an empty home folder, it passed in 652 s (about 11 minutes) on this machine.

    make signoff THREADS=12

builds every stage from a clean checkout to GDS and the hand-off folder build/handoff/rev0, runs
`signoff run signoff/gcp.toml` and every own script, then builds revision 1 on that layout
and its hand-off folder (`make eco-gds handoff-rev1`), runs `signoff run signoff/gcp_eco.toml`, its own
checks, the ECO proof and the hand-off SDC checks, and fails if any fails. Every layout stage runs at
7 threads whatever `THREADS` says, which sets only make's jobs and the sign-off's. In run 12 the base's
stages took 3.2 hours in all, revision 1's stage 69 minutes, and the two sign-offs 20 and 40 minutes;
a clean-checkout run of release 1.0 at THREADS=12 took 5 h 19 min and failed, and one of release 1.0.1
took 3 h 11 min and passed (detailed routing 46 minutes, revision 1's stage 22).
