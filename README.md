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

The picture is the routed base design of release 1.1 (run 15) on the frozen outline, 4.37 x 1.48
mm: the four terrain banks in the middle of both macro rows, a pattern table for each lane beside
them, the return buffer at the north-east end, and met2 (blue), met3 (green) and met4 (orange)
wiring over the cell rows. [doc/congestion_route.png](doc/congestion_route.png) shows the
global-route usage of run 15.

## Status

Release 1.1 is commit `6832041` (tag `v1.1`); release 1.0.1 (commit `45f4afc`, tag `v1.0.1`)
stays buildable from its commit. 1.1 gives back power that release 1.0.1 spent where no path needed
it, on the same outline, pins, pin order, macros, register map and function. Its base is run 15 and
its revision 1 is run 15's final database through the ECO stage. Both end `signoff run` at SIGNOFF
PASS (record runs: 30 checks for the base, 31 for revision 1), `signoff run --release` passes for
both (31 and 32 checks, the record compared), and every own check passes. Every target of the
release is met (below). `make signoff THREADS=12` from a clean clone of `6832041`, held at that
commit from start to end, with an empty home folder, ended with exit status 0 after 10,908 s (3 h 02
min): SIGNOFF PASS for `gcp` with 31 checks and for `gcp_eco` with 32 (lock and the committed record
compared, 21 of 21 and 22 of 22 figures equal to the record runs'), and every own check passing.
It rebuilt every stage's database from the clock stage on, both revisions' final databases, DEF,
netlists and GDS with run 15's checksums (base GDS sha256 eb01fce5..., revision 1 c11f9e7e...);
only its placed database differs, by three cells mirrored in place ([run 15
record](runs/r15_clock_power.rst), Second build and clean checkout).

What changed, each for a finding of the design review (Review of release 1.0.1 for power), with the
run that shows it ([run 15 record](runs/r15_clock_power.rst)):

- SRAM port clocks (P4, RTL commit `8f97117`). The SRAMs' power view charges a whole access on every
  clock edge of a port, whatever its select says, and run 14's workload left the ports deselected
  in 73 to 97% of the cycles, 28.9 mW of the SRAMs' 33.6 mW. Each of the 18 SRAM clock pins is now
  gated by its port's enable through the clock gate wrapper; port 1 is also clocked when port 0
  writes, for the SRAM model's same-word check. The locked bench (12 of 12 runs), coverage (lines
  100%, branches 98.7%) and mutants (28 of 30 and 20 of 20, the same two survivors) pass unchanged,
  and revision 1's patch applies unchanged. The SRAMs' typical-view power fell from 33.7 to 5.5 mW.
- Clock trees (P2, commit `54cde25`). The clock gates moved one level up: a copy of a gate drives
  up to 8 leaf clkbuf_4 within 150 um, each leaf up to 12 registers within 45 um, and free
  registers hang under clkbuf_4 group drivers the same way, so gated and free registers sit at the
  same depth. Run 15 has 527 gates and copies (run 14: 1,947), 206 delay cells (875) and 257 trunk
  buffers (474); the trunk reaches 602 group drivers of core_clk. The clock network draws 11.550 mW
  (run 14: 21.180 mW).
- The decap target is 960 pF, from the logic power predicted on run 15's global route by the plan's
  rule (commit `0cb1955`).
- The ECO stage ends with the base's repair rounds on the routed patch (P5, commit `959bfe9`): at
  most two editing rounds, each routed by the held-wire router, and a judging round that fails the
  stage on a limit still missed. On run 15's revision 1 its first round found every limit met.
  The held-wire router reports the held nets that it releases by cause: all 81 of revision 1 lay
  on a changed cell's pin access.
- `make power-split` splits a sign-off's power into each SRAM, the clock network by level, the
  registers' clock pins, the registers and the logic with no residual (P1); `make power-predict`
  gives the same split on a stage before routing, and `make clock-trial` does so for this
  structure's clock stage and global route on run 14's placement; `make clock-report` and `make gating-report` give
  the tree's drivers, insertion delay, spread and clock-pin slew at ss, tt and ff, and each
  enable's clock-gating check.
- No change to synthesis (P3): the logic's own power is 7.5 mW of run 14's 122.0 (gates 6.96,
  registers' data pins 0.57), too little for area recovery to reach any target, and the
  multiply-adds need the delay mapping. Run 15 synthesises to 63,982 cells without buffers (65,233
  with them, sign-off's count), against 63,770 (65,026) in run 14.
- `make signoff` runs the base's sign-off and own checks beside revision 1's layout, sign-off and
  checks.

### Targets of release 1.1

| figure | 1.0.1 (run 14, commit `45f4afc`) | 1.1 target | 1.1 base (run 15) | 1.1 revision 1 (run 15) |
|---|---|---|---|---|
| clock network power (power split, without the registers' clock pins; sign-off's `clock_power_mw`) | 21.180 mW | at least 25% below run 14 (at most 15.885 mW) and at most the predictions, 12.527 mW (trial) and 12.3 mW (run 15's global route) | 11.550 mW (45.5% below) | 11.551 mW (45.5% below) |
| total `power_mw` | 121.964 mW (both revisions) | at most 116 mW | 83.999 mW | 84.005 mW |
| core_clk setup at ss | +0.278 / +0.217 ns | at least +0.15 ns | +0.523 ns | +0.272 ns |
| C3 read at ss (`make c3-report`) | +0.272 ns after global route | at least +0.2 ns after global route, positive at every routed stage | +0.468 ns after global route, +0.523 after detailed routing, +0.523 after the repair stage | +0.524 ns |

The figures are those of the record runs (`signoff run --record`) on run 15, built with the stage
inputs of commit `e8ff320`, which equal those of the release commit `6832041` (up to detailed routing
they equal those of commit `0cb1955`, with which a first build of run 15 gave the same figures); the 12.3 mW prediction is `make power-predict` on run 15's global
route with run 14's workload activity ([run 15 record](runs/r15_clock_power.rst), Clock power
predicted). The 12.527 mW is `make clock-trial` (commit `56ce0f3`): the structure's clock stage and global route on run
14's placement, with run 15's workload activity, since run 14's was lost; it was made after run 15's
sign-off, not before the full layout ([run 15 record](runs/r15_clock_power.rst), Trial on run 14's
placement; the committed [trial prediction](runs/power_trial_r14.txt)).

### Power split of both releases

At tt over the sign-off's workload (`make power-split`; the committed splits of [run 14](runs/power_r14.txt),
[run 15](runs/power_r15.txt), [run 15's revision 1](runs/power_r15_rev1.txt)), in mW:

| part | 1.0.1 (run 14) | 1.1 base (run 15) | 1.1 revision 1 (run 15) |
|---|---|---|---|
| SRAMs, typical view | 33.733 | 5.450 | 5.450 |
| SRAMs, 6 mW each added by the limits (`macro_mw`) | 54.000 | 54.000 | 54.000 |
| clock input buffers and trunk | 11.808 (474 cells) | 6.530 (332) | 6.530 (332) |
| clock gates and their copies | 5.221 (1,947) | 1.628 (545) | 1.628 (545) |
| buffers below the clock gates | 0 | 0.942 (1,992) | 0.942 (1,992) |
| free local drivers | 1.993 (296) | 1.896 (279) | 1.896 (279) |
| delay cells | 2.158 (875) | 0.555 (206) | 0.555 (206) |
| clock network without the registers' clock pins | 21.180 | 11.550 | 11.551 |
| registers' clock pins | 5.519 | 5.520 | 5.520 |
| registers, clock pins aside | 0.568 | 0.577 | 0.578 |
| combinational cells (with tie, fill, decap, diode) | 6.964 | 6.902 | 6.906 |
| total | 121.964 | 83.999 | 84.005 |

The clock network's cells are counted from the clock ports to the register and SRAM clock pins in
the database; the 545 gates of run 15 are its 527 register gates and copies and its 18 SRAM port
gates. Run 14's revision 1 was not split.

### Release 1.0.1

Release 1.0.1 (commit `45f4afc`, tag `v1.0.1`, run 14) carries the design of release 1.0 (commit
`77d1c1e`, run 12) from a flow that rebuilds it: both revisions signed off (record and release runs),
and `make signoff THREADS=12` from a clean checkout ended with SIGNOFF PASS for both after 3 h 11
min and rebuilt their final databases, DEF, netlists and GDS byte for byte. Its changes and figures
are in the [release notes](doc/release_notes.rst) and the [run 14 record](runs/r14_held_repairs.rst);
1.0.1 stays buildable from its commit.

RTL freeze stands at the outline of run 06: a core of 4,331.8 x 1,444.3 um (die 4,371.8 x 1,484.3
um). Two RTL changes were made after freeze, each with its reason: lane 0's sample-valid bit, which
is always 1, is a constant (commit `85677e4`, from run 06's rtl report), and the SRAM port clocks are
gated (commit `8f97117`, from run 14's power split).

| target (requirements) | limit | base, run 15 (1.1) | revision 1, run 15 (1.1) | base, run 14 (1.0.1) | revision 1, run 14 (1.0.1) |
|---|---|---|---|---|---|
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.4 ns, extracted | WNS >= 0 | +0.523 ns | +0.272 ns | +0.278 ns | +0.217 ns |
| hold at ss, tt and ff, 50 ps, both modes | >= 0 | +0.387, +0.140 and +0.065 ns | +0.387, +0.140 and +0.065 ns | +0.393, +0.151 and +0.065 ns | +0.393, +0.151 and +0.065 ns |
| shift mode, 20 MHz, setup and hold at every corner | >= 0 | setup +6.770 ns, hold +0.065 ns | setup +6.769 ns, hold +0.065 ns | setup +6.699 ns, hold +0.065 ns | setup +6.699 ns, hold +0.065 ns |
| ring_clk 50 ns and the port budgets | met | met in both modes (sdc and slack checks) | met in both modes (sdc and slack checks) | met in both modes | met in both modes |
| port registers within 0.5 ns of the mean clock arrival (sign-off clocks check) | 0.5 ns | 0.453 ns at ss | 0.455 ns at ss | 0.341 ns at ss | 0.341 ns at ss |
| clock-pin slew at tt (sign-off clocks check) | 150 ps | 116.8 ps | 116.8 ps | 115.9 ps | 115.9 ps |
| slew and capacitance at every corner (electrical check) | 0.75 ns, views' limits | met (worst 0.503 ns at ss) | met (worst 0.503 ns at ss) | met (worst 0.481 ns at ss) | met (worst 0.481 ns at ss) |
| SRAM clock pins inside the window derived from their own paths, 0.05 ns margins (the plan, own check) | per pin | pass at ss and ff (nearest at ss bank 3 clk0, 0.477 ns inside its late edge; at ff lane 3's pattern clk0, 0.221 ns) | pass at ss and ff (nearest at ss bank 2 clk0, 0.261 ns inside its early edge; at ff lane 3's pattern clk0, 0.219 ns) | pass at ss and ff (bank 1 clk0 nearest, 0.322 ns inside its late edge at ss) | pass at ss and ff (bank 1 clk0 nearest, 0.318 ns inside its late edge at ss) |
| antenna, DRC, LVS | 0 | 0 antenna nets, 0 DRC markers, LVS clean | 0 antenna nets, 0 DRC markers, LVS clean | 0 antenna nets, 0 DRC markers, LVS clean | 0 antenna nets, 0 DRC markers, LVS clean |
| static IR drop per rail, SRAMs at 6 mW | <= 3% | 0.034% (estimate) | 0.034% (estimate) | 0.051% (estimate) | 0.051% (estimate) |
| SRAM pin-access violations and global-route overflow | 0 | 0 and 0 | 0 and 0 (the held-wire router's global route) | 0 and 0 | 0 and 0 (the held-wire router's global route) |
| utilisation 46% at RTL freeze (outline fixed) | die 6,480,000 to 6,490,000 um2 | 45.9%, die 6,489,180 um2 | outline unchanged ([frozen] outline passes) | 46.4%, die 6,489,180 um2 | outline unchanged ([frozen] outline passes) |
| sample address to bin accumulator, no conflicts | <= 11 cycles | 11 | 11 | 11 | 11 |
| conflict stall at every lane front end in the cycle it is decided | same cycle | held in all 751 stall cycles of `one_bank` | held in 161 cycles of `preempt` and all 751 of `one_bank` | held in all 751 stall cycles of `one_bank` | held in 161 cycles of `preempt` and all 751 of `one_bank` |
| ECO: at most 150 cells added or moved, on the base layout | 150 |  | 47 by sign-off's count; the stage added 43 cells and 4 antenna diodes and moved 4 base cells; 8 resized, 12 removed; 198 nets routed again (81 of them held nets released on the changed cells' pin access) |  | 47 by sign-off's count (35 added, 12 moved); 50 with the 3 antenna diodes; 12 resized, 5 removed; 217 nets routed again |

The IR figure takes every met5 supply pin as an ideal source, as the chip's grid feeds a flat block,
with the SRAMs' typical-only views at 6 mW each, so it is an estimate; 960 pF of decap cells (850 pF
in 1.0.1) sit where the static analysis shows most drop (the plan, Floorplan). The port-register
window is closer than in 1.0.1 (0.453 against 0.341 ns): the earliest port register,
`u_decide.ret_valid_q_reg`, arrives 0.453 ns before the mean at sign-off, and the repair stage pads
a port register's clock only from 0.35 ns in its own extraction, which reads such registers about
0.1 ns later than sign-off (the plan, Clock trees).

## Checks

| check | result (run) | how |
|---|---|---|
| `signoff` on the base: lock, rebuilt, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid, placement, macros, routing, antenna, power, ir, corners, parasitics, electrical, sdc, constrained, exceptions, clocks, slack, lvs, drc, goals | run 15: pass (SIGNOFF PASS, 30 checks with `--record`; release run and clean checkout of 1.1 31 checks); run 14: pass (30 with `--record`, 31 in the clean checkout of 1.0.1 and in its release run); coverage 100% of lines and 98.7% of branches; 28 of 30 and 20 of 20 mutants caught | `make signoff` |
| `signoff` on revision 1, the same checks and frozen | run 15: pass (SIGNOFF PASS, 31 checks with `--record`; release run and clean checkout of 1.1 32 checks); run 14: pass (31 with `--record`, 32 in the clean checkout of 1.0.1 and in its release run) | `make signoff` |
| own: latency bound, stall reach, four-state reset (Icarus) | pass | `make own-checks` |
| own: scan shift through all four chains of the final netlist | pass on both revisions of run 15 and of run 14 (1,668, 1,668, 1,667 and 1,667 registers) | `make scan-shift`, `make eco-checks` |
| own: global-route overflow, SRAM pin access and the router's markers (the held-wire router's own reports where it wrote the database) | pass on both revisions of run 15 and of run 14; a held-wire report with 12 markers and a missing one fail it, and so did the held router's whole log of revision 1, whose antenna repair routes globally after the congestion report | `make check-routing`, `make eco-checks` |
| own: SRAM clock pins against their derived windows (with a port gate's setup and hold checks where the gate drives the pin alone), port registers and the lockup latch reported | pass at ss and ff on both revisions of run 15 and of run 14; on run 15, two delay cells in front of bank 1's clock pin fail it as late, and four on bank 2's port gate enable fail that pin as early by the gate's setup check | `make check-clocks`, `check-clocks-fault`, `make eco-checks` |
| own: final utilisation | pass, 45.9% (run 15; band 45 to 47%) | `make check-utilisation` |
| own: power split of a sign-off run with no residual, and the count of SRAM clock edges on deselected ports | run 14, run 15 and its revision 1 split with residual 0.000 mW; a truncated table, a missing SPEF, a residual and a missing clock group fail it | `make power-split`, `make power-predict` |
| own: clock tree figures and every enable's clock-gating check at ss | run 15: least gating slack +0.906 ns (base) and +0.406 ns (revision 1, bank 2's read-write port gate) | `make clock-report`, `make gating-report` |
| reference model self-checks and committed cases equal to the generator's | pass | `make model-test cases-check` |
| Murphi models of the fill, gather and replay protocol, both rules, with fault runs | fails (25 and 26 min, two runs on the working tree of commit `126dca7` with the thread counts pinned and `fault_reversed_beats` added): every protocol run passes and every other fault is caught, but `fault_set_with_write` reports another of the fault's violations than the one that the run expects (listed miss, below); not run again for 1.1, whose RTL change does not touch the protocol | `make model` (outside CI) |
| revision 1: bench, coverage and mutants on the patched sources; its cases, latency and stall reach | pass; nine hand-made faults of the ECO logic caught | `make eco-check eco-own-checks` |
| revision 1: own proof that the revisions agree wherever preemption cannot fire | pass on run 15 (102.3 s against the base synthesis, 104.0 s against the base's layout netlist), run 14 (68.6 s) and run 12; the two-entry fault fails it (run 08) | `make eco-proof` (and `eco-proof-fault`, `eco-proof-undecided`, which must fail inside) |
| revision 1: the ECO stage's repair rounds after its routing | run 15: the first round judged every limit met, 0 nets routed again; a copy with ten weakened drivers fails the judging round (163 slew pins over the limit) | `make eco-layout`, `make eco-fix-fault` |
| flow gate on the placed design, floorplan check, `signoff --early` | pass | `make flow-gate check-floorplan early` |
| hand-off folders and manifests; committed LEF, Liberty and SDC equal to the built ones | pass on both revisions of run 15 (`rebuilt`, 10 of 10 each) | `make handoff`, then `signoff` |
| hand-off SDCs read without any file of the sign-off command: every port's setup and hold slack against the sign-off way | pass on both revisions of run 15 and of run 14, func and shift at ss and ff (0.000 ns difference on 211 ports); a changed budget and a hidden `source` fail it | `make handoff-sdc-check` |
| net-by-net comparison of two routed databases | run 15's repaired database against its routed one passes (77,256 of 77,329 nets unchanged, every changed net touched), and its revision 1 against its base (77,171 of 77,372 unchanged, every changed net routed or removed by the ECO); a database against itself passes; run 11's repair against run 12's, with no net listed as touched, fails on 28,378 nets | `make compare-routes`, `compare-routes-fault` |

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
model and the bench; revision 1 differs from its base in more nets than the patch's own: of the 198
nets that the held-wire router routed on run 15, 81 are held nets that it released because they lay
on a changed cell's pin access, so their wires changed although the patch did not touch them (the
comparison counts them as the stage's); the placed database does not repeat exactly: in both clean-checkout runs of 1.1,
`optimize_mirroring` gave three cells the other orientation at the same place (a different set each
time, run 15 record, Second build and clean checkout), whose cause was not found; the clock stage's
legalisation gives the same database from each, so every later database, DEF, netlist and GDS
repeats; the trial of the two-level clock structure on run 14's
placement was judged on its trunk sinks and slack, and its power prediction (12.527 mW) was made
only after run 15's sign-off and with run 15's workload activity, run 14's being lost; the deselected-port count of
`make power-split` takes a port's select as independent of its clock gate, so on a gated pin it only
estimates (0.070 to 0.473 mW a pin on run 15); the insertion delay of `core_clk` is 0.235 ns longer at
ss than in 1.0.1 (integration notes, Clocks); the Liberty models cover functional mode only, and the
hand-off SDCs name register clock pins as the budgets' references, so they serve the netlist with its
SPEF.

Run 15's figures come from the stage inputs of commit `e8ff320`, equal to those of the release commit
`6832041`; its sign-off records ran at commit `e8ff320` (base) and `7a11d03` (revision 1), whose
checked files equal the release commit's. Release 1.0.1's figures (run 14) are in its
[release notes](doc/release_notes.rst) and the [run 14 record](runs/r14_held_repairs.rst).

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
commit `6832041`, with an empty home folder, it passed in 1,214 s (about 20 minutes, beside another
build's detailed routing on this machine), and from one of commit `33bb44a` (1.1's documents) in 834 s;
from one of commit `76c9840`, alone, in 652 s.

    make signoff THREADS=12

builds every stage from a clean checkout to GDS and the hand-off folder build/handoff/rev0, then
runs two parts side by side: `signoff run signoff/gcp.toml` with the base's own scripts, and
revision 1 on that layout with its hand-off folder (`make eco-gds handoff-rev1`), `signoff run
signoff/gcp_eco.toml`, its own checks, the ECO proof and the hand-off SDC checks. It fails if any
fails. Every layout stage runs at 7 threads whatever `THREADS` says, which sets only make's jobs and
the sign-off's. A clean-checkout run of release 1.0 at THREADS=12 took 5 h 19 min and failed, and one
of release 1.0.1 took 3 h 11 min and passed (detailed routing 46 minutes, revision 1's stage 22, the
parts one after the other). One of release 1.1 took 3 h 02 min and passed (detailed
routing 52 minutes, revision 1's stage 17, the two sign-offs side by side; run 15 record).
