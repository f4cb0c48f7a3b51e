# Wattlebird-GCP

The ground-clutter predictor of the airborne weather radar processor. For every beam position it
finds where the beam's 4,096 ground samples (512 range bins, eight cross-range samples each) land
on cached terrain, predicts each bin's clutter level at both antenna tilts, and compares the
prediction with the measured returns: clutter bins are masked and the rest leave with the clutter
power subtracted. It is one flat block, `gcp`, on sky130_fd_sc_hd with nine SRAMs, at 78 MHz
(core_clk, 12.8 ns) with a 20 MHz register ring (ring_clk).

![Routed design](doc/layout_route.png)

The picture is the routed design (run 06) on the frozen outline, 4.37 x 1.48 mm: the four terrain
banks in the middle of both macro rows, a pattern table for each lane beside them, the return buffer
at the north-east end, and met2 (blue), met3 (green) and met4 (orange) wiring over the cell rows.
[doc/congestion_route.png](doc/congestion_route.png) shows the global-route usage of the same run.

## Status

Not signed off. The first full pass (run 06) took the trial netlist to GDS, the hand-off views and
the whole sign-off in both modes; `signoff` ends SIGNOFF OPEN (24 checks pass; rtl, antenna, slack,
clocks and electrical are open), with every miss listed in [signoff/pending](signoff/pending).
The ECO is not built yet.

RTL freeze is declared at this outline: a core of 4,331.8 x 1,444.3 um (die 4,371.8 x 1,484.3 um),
derived in the plan from the routed cell and tap area at 46%. From here on an RTL change needs a
reason from a report, a review or a failing test.

Layout figures are from run 06, built in the working copy from the scripts of commit `ed017ca`,
stage by stage (placement at 8 threads, clock tree 8, global route 10, detailed route 13), and
finished by `make signoff THREADS=12`. The recorded sign-off ([runs/signoff.csv](runs/signoff.csv))
is of that layout with the constraints and sign-off configuration of commit `5efc61b`, whose shift
SDC and crossing entry move no layout.

`make signoff THREADS=12` from a clean clone of commit
`b618603` then rebuilt the whole level in 1 h 50 min and ended at the same verdict, SIGNOFF OPEN
with the same five checks open: placement, clock and global-route figures were identical, and after
detailed routing at another thread count setup was -0.272 ns (against -0.255 ns) and port skew
1.874 ns; the own scripts gave the same results, the clock check failing at ss only.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.4 ns, extracted | WNS >= 0 | -0.255 ns, 2 endpoints (C3 read path) | r06 |
| hold at ff_n40C_1v95 (and ss, tt), 50 ps | >= 0 | +0.031 ns at ff, +0.041 ns at ss | r06 |
| shift mode, 20 MHz, setup and hold at every corner | >= 0 | setup +6.576 ns, hold +0.031 ns | r06 |
| ring_clk 50 ns and the port budgets (returns 5.1, descriptor 5.8, fill 7.0, output 5.8, ring 20 ns) | met | met in both modes (sdc and slack checks) | r06 |
| port registers within 0.5 ns of the mean clock arrival (sign-off clocks check) | 0.5 ns | 1.879 ns at ss | r06 |
| SRAM clock pins against the registers' mean arrival (own check) | 0.384 ns | 0.470 ns at ss, 0.221 ns at ff | r06 |
| static IR drop per rail, SRAMs at 6 mW | <= 3% | 0.051% (estimate: typical-only SRAM views, met5 pins as sources) | r06 |
| SRAM pin-access violations and global-route overflow, base | 0 | 0 and 0 | r06 |
| SRAM pin-access violations and global-route overflow, ECO | 0 | open (ECO not built) | |
| utilisation 46% at RTL freeze | 46% | 46.0% | r06 |
| sample address to bin accumulator, no conflicts | <= 11 cycles | 11 (every group, 4 beams) | `make latency-check` |
| conflict stall at every lane front end in the cycle it is decided | same cycle | held in all 751 stall cycles of `one_bank` | `make stall-check` |
| beam time: beam_cycles - conflict_stalls - 4096/LANES | <= 1 | 1024 - 0 - 1024 = 0 | bench `workload` |
| cells, about 36,000 at the first synthesis (locked limit 72,000) | about 36,000 | 35,560 at the first synthesis; 64,123 with the flow's delay mapping | r01, r03 |
| ECO: fill preempts a bank's gather at three of four buffered entries | | open (not built) | |

## Checks

| check | result (run 06) | how |
|---|---|---|
| `signoff` lock, design, size, structure, bench, coverage, mutants, gatesim, equiv | pass; coverage 100% of lines and 98.7% of branches; 28 of 30 and 20 of 20 mutants caught | `make signoff` |
| `signoff` crossings, grid, placement, macros, routing, power, ir, corners, parasitics, sdc, constrained, exceptions, goals | pass; 0 router violations; 109.2 mW | `make signoff` |
| `signoff` drc, lvs | pass; 0 DRC markers | `make signoff` |
| `signoff` slack, clocks, electrical, antenna, rtl | open, each in signoff/pending with its figure | `make signoff` |
| own: latency bound, stall reach, four-state reset (Icarus) | pass | `make own-checks` |
| own: scan shift through all four chains of the final netlist | pass (1,668, 1,668, 1,667 and 1,667 registers) | `make scan-shift` |
| own: global-route overflow and SRAM pin access | pass | `make check-routing` |
| own: clock insertion delay and skew at port registers and SRAM clock pins | fails at ss (SRAM pins 0.470 ns), pass at ff | `make check-clocks` |
| own: final utilisation | pass, 46.0% | `make check-utilisation` |
| reference model self-checks and committed cases equal to the generator's | pass | `make model-test cases-check` |
| Murphi models of the fill, gather and replay protocol | pass | `make model` (outside CI, about 10 minutes) |
| flow gate on the placed design, floorplan check, `signoff --early` | pass | `make flow-gate check-floorplan early` |

Open items, besides the pending list: the ECO; the two surviving mutants, which no legal input
reaches (run 04); replay is reached only by the `one_bank` beams; in the base rule a fill can wait
without bound while gathers hold port 0 (model finding M1); the rtl check's difference behind lane
0's C4 clock gate comes from a valid bit that is always 1 and that synthesis made a constant (run
06), and the RTL change it calls for waits for the next pass; decap cells are not inserted and
density is not checked.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification: interface (ports, registers, arithmetic), plan (units, pipeline, clocks, floorplan), integration notes, design review |
| rtl/ | SystemVerilog, one module per file; top `gcp` |
| tb/ | the self-checking top-level bench and the SRAM simulation models |
| model/ | the bit-exact Python reference model, the case generator, and the Murphi protocol models |
| tests/cases/ | bench inputs and expected results, generated by model/gen_cases.py |
| tests/ | the project's own checks (latency, stall reach, four-state reset, scan shift) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/, flow.mk | the Tcl flow on Yosys, OpenROAD and KLayout: synthesis, floorplan, grid, placement with scan, clock tree, global and detailed routing, fill, GDS and hand-off views |
| scripts/ | the flow gate, the floorplan check, the routing and clock checks, the pin order |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, rumur (Debian package, for `make model`),
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Test command

    make ci

This runs the model self-checks, the cases check, `signoff run signoff/gcp.toml --only
lock,design,bench,coverage,mutants`, the own checks, the flow through placement, the flow gate,
the floorplan check and `signoff run --early` on the placed database. `.ci/run` installs what it
uses and calls it. From a clean checkout it took 26 minutes at eight threads (commit `0872898` plus documents).

    make signoff THREADS=12

builds every stage from a clean checkout to GDS and the hand-off views in build/gcp/views (GDS,
LEF, Liberty and SPEF at ss and ff, netlists, both SDC), then runs `signoff run
signoff/gcp.toml` and every own script, and fails if any fails. It takes about two hours at
twelve threads, most of it in detailed routing and the sign-off's DRC.
