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

![Routed base of release 1.2, run 20](doc/layout.png)

The routed base of run 20 (signed off) on the frozen outline, 4.37 x 1.48 mm: the four terrain
banks in the middle of both macro rows, a pattern table for each lane beside them, the return buffer
at the north-east end, and met2 (blue), met3 (green) and met4 (orange) wiring over the cell rows,
drawn by `flow/route_image.py` at 1,000 px from its GDS. Release 1.1's picture at [full
size](doc/layout_route.png) and its [global-route usage](doc/congestion_route.png) (run 15) are in
the run 15 record, Layout.

## Status

Release 1.1 (commit `6832041`, tag `v1.1`) is the released state, and its figures are in the
[release notes](doc/release_notes.rst), 1.1. The head of main is release 1.2, which is not yet
released. Run 20 built both revisions from synthesis with three repairs: a `PATTERN` write that the
ring has answered reaches every table even when a core reset follows (design review, N11), the SRAM
address and mask pins are held to 0.10 ns in place of the design's 0.75 ns (N12), and every
extraction of the flow counts the vias' resistance (N13). The beam counter now adds its increment
ahead of the late `beam_start` (N14), and the repair rounds take a pad out in front of a late port
register (N15). Revision 1 is a placement ECO of the base. The table gives run 20's figures from
the record runs of `signoff`: the base's stages up to detailed routing at commit `de66c21`, its
repair stage and the stages after it and revision 1's stage at `78411b6`, which is also the sign-off
configuration ([run 20 record](runs/r20_beam_counter.rst)).

| target | limit | base (revision 0) | revision 1 |
|---|---|---|---|
| `signoff run`, record and release runs | SIGNOFF PASS | PASS, 30 and 31 checks | PASS, 31 and 32 checks |
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.4 ns, extracted | WNS >= 0 (release 1.2: +0.15 ns) | +0.390 ns | +0.182 ns |
| hold at ss, tt and ff, 50 ps, both modes | >= 0 | +0.326, +0.128, +0.062 ns | +0.325, +0.128, +0.062 ns |
| shift mode, 20 MHz, setup and hold at every corner | >= 0 | +6.575 and +0.062 ns | +6.575 and +0.062 ns |
| ring_clk 50 ns and the port budgets | met | met in both modes | met in both modes |
| port registers from the mean clock arrival | 0.5 ns (release 1.2: 0.40 ns) | 0.279 ns at ss | 0.279 ns at ss |
| clock-pin slew at tt | 150 ps | 111.5 ps | 111.5 ps |
| slew and capacitance at every corner | 0.75 ns and the views' limits; the views' 0.04 ns on SRAM address and mask pins is waived and 0.10 ns holds there | met; worst address pin 0.0748 ns at ss | met; worst address pin 0.0748 ns at ss |
| SRAM clock pins inside windows from their own paths (own check) | 0.05 ns margins | pass at ss and ff | pass at ss and ff |
| antenna, DRC, LVS | 0 | 0, 0, clean | 0, 0, clean |
| static IR drop per rail, SRAMs at 6 mW | 3% | 0.041% (estimate) | 0.041% (estimate) |
| SRAM pin-access violations, global-route overflow | 0 | 0 and 0 | 0 and 0 |
| die area, outline fixed at 46% at RTL freeze | 6,480,000 to 6,490,000 um2 | 6,489,180 um2 (46.2%) | outline unchanged |
| sample address to bin accumulator, no conflicts | 11 cycles | 11 | 11 |
| conflict stall at every lane front end | same cycle | all 751 stall cycles of `one_bank` | 161 of `preempt`, 751 of `one_bank` |
| a `PATTERN` write cut by a core reset (own check) | in every table unless `ring_drop` is set | 0 lost at 3,839 reset positions, 12.8 to 16 ns | the same |
| ECO cells added or moved, on the base layout | 150 | | 34 added, 1 removed |
| total power (release 1.2) | 85.0 mW | 84.330 mW | 84.336 mW |

The IR figures rest on the SRAMs' typical-only views and ideal met5 sources, so they are estimates.
The release notes, 1.2, give the release's own targets and the runs before run 20.

## Closed and open

Both revisions of run 20 meet every target of the specification and end their record runs of
`signoff` at SIGNOFF PASS, with 30 and 31 checks, and their release runs with 31 and 32, with every own
check passing. The pending list is empty. These stay open:

- Revision 1 as a metal-only change of the base, release 1.2's aim: the stage stays in the flow
  (`make eco-gds ECO_STYLE=metal`, last run on run 19's base at commit `631d5ea`, with its
  metal-only sign-off configuration in `signoff/gcp_eco.toml` of commit `a3abf06`), outside CI and
  `make signoff`. Its setup missed in both builds that reached its judging round, by 0.496 ns
  (run 16) and 1.452 ns (run 19), through drive-1 spares on long wires (design review, N14). It was
  not run on run 20's base, whose margin stage read -0.455 ns through the wired patch.
- The SRAM address and mask pins are held to 0.10 ns, so the macros' setup and hold tables, which end
  at 0.04 ns, are still read up to 2.5 times beyond their range there (the plan, SRAM pin
  transitions), and those paths' figures are estimates.
- The reset-write check sweeps the reset in 0.4 ns steps, on one word, with the block idle, on RTL
  only. Before the mend it found the loss at 12.8 ns in one of its four phases alone (2 of 1,792
  positions) and never at 16 ns, and a window narrower than 0.4 ns can fall between its steps.
- The sign-off configurations name the last register of scan chain 3 for the `scan_out` crossing,
  and that register follows the stitching of each layout (run 20: `u_ring.u_ring_reset.synced_reg`).
- The repair rounds' pads can still be legalised far from their registers where the cells are
  packed. The rounds now catch a late register and a slow pad, but they do not place a pad.
- `make model` fails on the fault run `fault_set_with_write`, which is listed as a miss.
- Two mutants survive, and no legal input reaches them (run 04).
- In the base a fill can wait without bound while gathers hold port 0 (finding M1). Revision 1 bounds it.
- The bench's `fill_wait` is the longest wait at the fill port (2 cycles), as the bench sees only the ports.
- The Murphi models do not reach a lane refused twice in one group (finding E1).
- The deselected-port count of `make power-split` only estimates on a gated pin (0.070 to 0.473 mW).
- The Liberty models cover functional mode only, and the hand-off SDCs need the netlist with its SPEF.
- The placed database did not repeat exactly in release 1.1's builds, as three cells were mirrored
  in place (cause not found); run 20 was built once.
- Release 1.2: no `make signoff` from a clean checkout has run at this head, and there is no tag
  v1.2.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification: interface (ports, registers, arithmetic, revision 1), plan (units, pipeline, clocks, floorplan, ECO), integration notes, design review, release notes |
| rtl/ | SystemVerilog, one module per file; top `gcp` (the base revision) |
| tb/ | the self-checking top-level bench and the SRAM simulation models |
| model/ | the bit-exact Python reference model, the case generator, and the Murphi protocol models |
| tests/cases/ | bench inputs and expected results, generated by model/gen_cases.py |
| tests/ | the project's own checks (latency, stall reach, four-state reset, pattern writes across a core reset, scan shift) |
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
three jobs side by side. `.ci/run` installs what it uses and calls it.

## Build

    make signoff THREADS=12

builds every stage from a clean checkout to GDS and the hand-off folder build/handoff/rev0, then
runs two parts side by side: `signoff run signoff/gcp.toml` with the base's own scripts, and
revision 1 on that layout with its hand-off folder (`make eco-gds handoff-rev1`), `signoff run
signoff/gcp_eco.toml`, its own checks, the ECO proof and the hand-off SDC checks. It fails if any
fails. Every layout stage runs at 7 threads whatever `THREADS` says, which sets only make's jobs and
the sign-off's. It takes about three hours. `make model` runs the Murphi models outside CI, and the
release notes, 1.1, Checks, list every check with its make target.
