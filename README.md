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

The picture is the routed base design (run 11) on the frozen outline, 4.37 x 1.48 mm: the four
terrain banks in the middle of both macro rows, a pattern table for each lane beside them, the
return buffer at the north-east end, and met2 (blue), met3 (green) and met4 (orange) wiring over
the cell rows. [doc/congestion_route.png](doc/congestion_route.png) shows the global-route usage
of run 08, whose global route run 11 shares.

## Status

Neither revision is signed off.

The base design (run 11) ends `signoff` at SIGNOFF OPEN: every check passes but electrical, whose
slew item (2 pins at 0.825 ns on one net, limit 0.75 ns) is in [signoff/pending](signoff/pending)
with what limits it, and the own clock check fails at ss on four SRAM clock pins. Run 11 is run
08's routed database (scripts of commit `e0433fe`) taken through the routed-database repair stage
`make fix` (sizing alone on extracted parasitics, the early port register padded) and finished
with the scripts of commit `d2298f4` (fix at 14 threads); it was signed off with `signoff run
signoff/gcp.toml -j 7 --record`. Setup (+0.165 ns) and port skew (0.393 ns) now pass; they were
pending in run 08 ([runs/r11_sized_repairs.rst](runs/r11_sized_repairs.rst)).

Revision 1 (run 11's ECO pass, `make eco-layout` at 8 threads, scripts of commit `6e55b6c`) is
the base's final database with the patch: 24 correction cells, 12 buffers and 98 antenna diodes
added, 11 base cells on the patch's paths resized and 10 of them moved, 5 gates removed (144
added plus moved, goal at most 150). Its sign-off (`signoff run signoff/gcp_eco.toml -j 12
--record`) ends at SIGNOFF OPEN: every check passes, [frozen] (pins, pin order, outline, clock tree, placement, met5) and the cell goal among them (signoff counts 36 added, diodes aside, and 10 moved), but slack and electrical, whose items are pending. Setup through the patch misses by -0.266 ns at ss (3 endpoints of
the beam counter behind the stall takeover), the third attempt after run 09 (-7.10 ns) and run
11's first pass (-0.73 ns); it stays pending with what limits it. `make eco-proof` proves the two
revisions equal wherever preemption cannot fire.

The hand-off folders of both revisions (`make handoff`, build/handoff/rev0 and rev1) hold GDS,
DEF, netlists, LEF, Liberty and SPEF at ss, tt and ff, the SDCs and a manifest with checksums.
The LEF, Liberty and SDC are committed under views/ from run 11's layouts, and `signoff` compares
them with the built ones ([[rebuilt]], 6 of 6 pass in both configurations). The timing excerpts
are [runs/timing_rev0.txt](runs/timing_rev0.txt) and [runs/timing_rev1.txt](runs/timing_rev1.txt);
the release notes of 1.0 are in [doc/release_notes.rst](doc/release_notes.rst).

RTL freeze stands at the outline of run 06: a core of 4,331.8 x 1,444.3 um (die 4,371.8 x
1,484.3 um). One RTL change was made after freeze, with run 06's rtl report as its reason: lane
0's sample-valid bit, which is always 1, is a constant (commit `85677e4`).

| target (requirements) | limit | base, run 11 | revision 1, run 11 |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.4 ns, extracted | WNS >= 0 | +0.165 ns | -0.266 ns, 3 endpoints (pending) |
| hold at ss, tt and ff, 50 ps, both modes | >= 0 | +0.363, +0.161 and +0.084 ns at ss, tt and ff, both modes | +0.374, +0.170 and +0.088 ns at ss, tt and ff, both modes |
| shift mode, 20 MHz, setup and hold at every corner | >= 0 | setup +6.501 ns, hold +0.084 ns | setup +6.551 ns, hold +0.088 ns |
| ring_clk 50 ns and the port budgets | met | met in both modes (sdc and slack checks) | met (sdc and slack checks) |
| port registers within 0.5 ns of the mean clock arrival (sign-off clocks check) | 0.5 ns | 0.393 ns at ss | 0.393 ns at ss |
| clock-pin slew at tt (sign-off clocks check) | 150 ps | 112.6 ps | 112.8 ps |
| slew and capacitance at every corner (electrical check) | 0.75 ns, views' limits | 2 pins at 0.825 ns at ss on one net (pending); capacitance met | the base's 2 pins (pending); capacitance met |
| SRAM clock pins against the registers' mean arrival (own check) | 0.384 ns | 0.566 ns at ss (4 pins), met at ff (0.231 ns) | 0.571 ns at ss (4 pins), met at ff (0.233 ns) |
| antenna, DRC, LVS | 0 | 0 antenna nets, 0 DRC markers, LVS clean | 0 antenna nets, 0 DRC markers, LVS clean |
| static IR drop per rail, SRAMs at 6 mW | <= 3% | 0.051% (estimate) | 0.051% (estimate) |
| SRAM pin-access violations and global-route overflow | 0 | 0 and 0 | 0 pin-access violations; 1 congested tile (overflow 1) in the ECO's incremental global route (own routing check fails) |
| utilisation 46% at RTL freeze (outline fixed) | die 6,480,000 to 6,490,000 um2 | 46.3%, die 6,489,180 um2 | outline unchanged ([frozen] outline passes) |
| sample address to bin accumulator, no conflicts | <= 11 cycles | 11 | 11 |
| conflict stall at every lane front end in the cycle it is decided | same cycle | held in all 751 stall cycles of `one_bank` | held in 161 cycles of `preempt` |
| ECO: at most 150 cells added or moved, on the base layout | 150 | | 46 by sign-off's count (36 added, 10 moved; goals pass); 144 with the 98 antenna diodes that the stage counts as added; 11 resized, 5 removed |

The IR figure takes every met5 supply pin as an ideal source, as the chip's grid feeds a flat block,
with the SRAMs' typical-only views at 6 mW each, so it is an estimate; 850 pF of decap cells sit
where the static analysis shows most drop (the plan, Floorplan).

## Checks

| check | base (run 11) | how |
|---|---|---|
| `signoff` lock, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl | pass; coverage 100% of lines and 98.7% of branches; 28 of 30 and 20 of 20 mutants caught | `make signoff` |
| `signoff` crossings, grid, placement, macros, routing, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, lvs, slack, clocks | pass | `make signoff` |
| `signoff` drc, goals, record | pass; 0 DRC markers; figures recorded in runs/signoff.csv | `make signoff` |
| `signoff` electrical | open: slew, in signoff/pending with its figure | `make signoff` |
| own: latency bound, stall reach, four-state reset (Icarus) | pass | `make own-checks` |
| own: scan shift through all four chains of the final netlist | pass (1,668, 1,668, 1,667 and 1,667 registers) | `make scan-shift` |
| own: global-route overflow and SRAM pin access | pass | `make check-routing` |
| own: clock insertion delay and skew at port registers and SRAM clock pins | fails at ss (SRAM pins 0.566 ns), pass at ff | `make check-clocks` |
| own: final utilisation | pass, 46.3% | `make check-utilisation` |
| reference model self-checks and committed cases equal to the generator's | pass | `make model-test cases-check` |
| Murphi models of the fill, gather and replay protocol, both rules, with fault runs | pass (20 min) | `make model` (outside CI) |
| revision 1: bench, coverage and mutants on the patched sources; its cases, latency and stall reach | pass; nine hand-made faults of the ECO logic caught | `make eco-check eco-own-checks` |
| revision 1: own proof that the revisions agree wherever preemption cannot fire | pass on run 11 (74.6 s against the base synthesis, 79.1 s against the base's layout netlist); the two-entry fault fails it (run 08) | `make eco-proof` (and `eco-proof-fault`, `eco-proof-undecided`, which must fail inside) |
| flow gate on the placed design, floorplan check, `signoff --early` | pass | `make flow-gate check-floorplan early` |
| hand-off folders and manifests; committed LEF, Liberty and SDC equal to the built ones | pass on run 11, both revisions (`rebuilt`, 6 of 6 each) | `make handoff`, then `signoff` |
| revision 1: own routing, clock and scan-shift checks on the ECO layout | scan shift passes; clocks fail at ss as in the base (0.571 ns); routing fails on 1 congested global-route tile | `make eco-checks` |

Known limits and open items, besides the pending list: the two surviving mutants, which no legal
input reaches (run 04); in the base rule a fill can wait without bound while gathers hold port 0
(model finding M1), which revision 1 bounds; the bench's `fill_wait` figure is the longest wait at
the fill port (2 cycles in both revisions), since the bench sees only the ports; the Murphi
models do not reach a lane refused twice in one group (finding E1), which rests on the reference
model and the bench; revision 1's incremental global route leaves 1 congested tile, which the own
routing check fails, though the detailed route ends with no violation; the ECO stage's pre-route
estimate of the patch's own nets reads short (0.011 pF estimated against 0.069 pF routed on the
stall takeover net), which is what leaves revision 1's setup negative; the detailed router takes
up nearly every net on any routed-database change (30 to 50 minutes and about 100 antenna diodes
each time); `signoff run --release` (run 11) fails for both configurations on their open items: the base on electrical (30 checks pass), revision 1 on slack and electrical, and on routing, whose rule check was killed (openroad exit -9) while the CI run went on beside it, though it passed in revision 1's sign-off run;
the Liberty models cover functional mode only and their SDCs source the sign-off's
`/opt/signoff/sdc.tcl`.

The figures of this README come from run 11: the base from commit `d2298f4` (repair stage and
finish on run 08's routed database of commit `e0433fe`), revision 1 from commit `6e55b6c`.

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
| scripts/ | the flow gate, the floorplan check, the routing and clock checks, the pin order, reports of placement spread and of room for the ECO |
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
commit `b86117d`, with THREADS=2, it took 14 minutes.

    make signoff THREADS=12

builds every stage from a clean checkout to GDS and the hand-off folder build/handoff/rev0, runs
`signoff run signoff/gcp.toml` and every own script, then builds revision 1 on that layout
and its hand-off folder (`make eco-gds handoff-rev1`), runs `signoff run signoff/gcp_eco.toml`, its own checks and the ECO proof, and
fails if any fails. It takes about three hours at twelve threads.
