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

![Routed base of release 1.2, run 19](doc/layout.png)

The routed base of run 19 (signed off) on the frozen outline, 4.37 x 1.48 mm: the four terrain
banks in the middle of both macro rows, a pattern table for each lane beside them, the return buffer
at the north-east end, and met2 (blue), met3 (green) and met4 (orange) wiring over the cell rows,
drawn by `flow/route_image.py` at 1,000 px from its GDS. Release 1.1's picture at [full
size](doc/layout_route.png) and its [global-route usage](doc/congestion_route.png) (run 15) are in
the run 15 record, Layout.

## Status

Release 1.1 (commit `6832041`, tag `v1.1`) is the released state, and its figures are in the
[release notes](doc/release_notes.rst), 1.1. The head of main is release 1.2, which is not yet
released. Run 19 built both revisions again from synthesis with three repairs: a `PATTERN` write
that the ring has answered now reaches every table even when a core reset follows (design review,
N11), the SRAM address and mask pins are held to 0.10 ns in place of the design's 0.75 ns (N12),
and every extraction of the flow counts the vias' resistance (N13). Revision 1 is a placement ECO
of the base again, as in release 1.1, since the metal-only stage misses setup on this base (N14).
The table gives run 19's figures: the base's layout stages at commit `631d5ea` with the sign-off
configuration of `a3abf06`, and revision 1's stage at `1c6a942`, which did not finish ([run 19
record](runs/r19_reset_pins.rst)).

| target | limit | base (revision 0) | revision 1 |
|---|---|---|---|
| core_clk setup at ss_100C_1v60, OCV 5%, uncertainty 0.4 ns, extracted | WNS >= 0 (release 1.2: +0.15 ns) | +0.333 ns | missed: -0.245 ns in the repair stage (best -0.093 ns) |
| hold at ss, tt and ff, 50 ps, both modes | >= 0 | +0.407, +0.156, +0.070 ns | not built |
| shift mode, 20 MHz, setup and hold at every corner | >= 0 | +6.601 and +0.070 ns | not built |
| ring_clk 50 ns and the port budgets | met | met in both modes | not built |
| port registers from the mean clock arrival | 0.5 ns (release 1.2: 0.40 ns) | 0.321 ns at ss | not built |
| clock-pin slew at tt | 150 ps | 103.4 ps | not built |
| slew and capacitance at every corner | 0.75 ns and the views' limits; the views' 0.04 ns on SRAM address and mask pins is waived and 0.10 ns holds there | met; worst address pin 0.0761 ns at ss | not built |
| SRAM clock pins inside windows from their own paths (own check) | 0.05 ns margins | pass at ss and ff | not built |
| antenna, DRC, LVS | 0 | 0, 0, clean | not built |
| static IR drop per rail, SRAMs at 6 mW | 3% | 0.041% (estimate) | not built |
| SRAM pin-access violations, global-route overflow | 0 | 0 and 0 | not built |
| die area, outline fixed at 46% at RTL freeze | 6,480,000 to 6,490,000 um2 | 6,489,180 um2 (46.2%) | outline unchanged |
| sample address to bin accumulator, no conflicts | 11 cycles | 11 | 11 |
| conflict stall at every lane front end | same cycle | all 751 stall cycles of `one_bank` | 161 of `preempt`, 751 of `one_bank` (RTL) |
| a `PATTERN` write cut by a core reset (own check) | in every table unless `ring_drop` is set | 0 lost at 3,839 reset positions, 12.8 to 16 ns | the same |
| ECO cells added or moved, on the base layout | 150 | | not built |
| total power (release 1.2) | 85.0 mW | 84.099 mW | not built |

The IR figure rests on the SRAMs' typical-only views and ideal met5 sources, so it is an estimate.
The release notes, 1.2, give the release's own targets and the runs before run 19.

## Closed and open

The base of run 19 meets every target of the specification and ends its record and release runs of
`signoff` at SIGNOFF PASS, with every own check passing. Revision 1's RTL passes the bench and its
own checks, but its layout is not built: its repair stage misses setup, and the miss stands in the
pending list. These stay open:

- Revision 1: the placement ECO on run 19's base reads -0.093 ns at ss after routing and -0.245 ns
  after its first repair round, which then finds nothing more to size, so the stage fails and no
  sign-off of revision 1 runs. Three different attempts in run 19 missed (metal-only -1.452 ns,
  placement with buffered sizing -0.273 ns, placement with sizing alone), as did run 16's metal-only
  build (-0.496 ns). The patch lies on the base's own worst paths, from `c1_valid_reg` through the
  stall and issue logic to `u_regs.beam_count` and the bank address pins (+0.333 ns in the base),
  and adds 0.4 to 1.8 ns to them (design review, N14; run 19 record).
- Revision 1 as a metal-only change of the base, release 1.2's aim: the stage stays in the flow
  (`make eco-gds ECO_STYLE=metal`, last run on run 19's base at commit `631d5ea`, with its
  metal-only sign-off configuration in `signoff/gcp_eco.toml` of commit `a3abf06`), outside CI and
  `make signoff`, and its setup has missed in both builds that
  reached its judging round, by 0.496 ns (run 16) and 1.452 ns (run 19), through drive-1 spares on
  long wires (design review, N14). The base still holds the spares and the margin stage.
- The SRAM address and mask pins are held to 0.10 ns, so the macros' setup and hold tables, which end
  at 0.04 ns, are still read up to 2.5 times beyond their range there (the plan, SRAM pin
  transitions), and those paths' figures are estimates.
- The reset-write check sweeps the reset in 0.4 ns steps, on one word, with the block idle, on RTL
  only. Before the mend it found the loss at 12.8 ns in one of its four phases alone (2 of 1,792
  positions) and never at 16 ns, and a window narrower than 0.4 ns can fall between its steps.
- The sign-off configurations name the last register of scan chain 3 for the `scan_out` crossing,
  and that register follows the stitching of each layout (run 19 record, Base sign-off).
- `make model` fails on the fault run `fault_set_with_write`, which is listed as a miss.
- Two mutants survive, and no legal input reaches them (run 04).
- In the base a fill can wait without bound while gathers hold port 0 (finding M1). Revision 1 bounds it.
- The bench's `fill_wait` is the longest wait at the fill port (2 cycles), as the bench sees only the ports.
- The Murphi models do not reach a lane refused twice in one group (finding E1).
- The deselected-port count of `make power-split` only estimates on a gated pin (0.070 to 0.473 mW).
- The Liberty models cover functional mode only, and the hand-off SDCs need the netlist with its SPEF.
- The placed database did not repeat exactly in release 1.1's builds, as three cells were mirrored
  in place (cause not found); run 19 was built once.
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
