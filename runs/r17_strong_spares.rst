Run 17: stronger spares, patch loads, and the second metal-only revision 1
==========================================================================

Run 17 is the second base of release 1.2 (commits ``0a8d1a5`` to
``e63f71c``). It answers run 16's first metal-only revision 1, which failed
its judging round at -0.496 ns at ss on the stall's complement and on 35
slew and 4 capacitance pins (run 16 record; design review, N6 and N7), and
it carries the held-wire router's changes from run 16's second base
(``build/gcp12b``, the slack-ordered buffering of commit ``c3d336d``). The
stage logs are under ``build/gcp`` and ``build/eco``, with the scratch
revision-1 trials under ``build/eco12b`` and ``build/eco17a``; none is
committed.

What changed against run 16
---------------------------

- Spare mix (the plan, Spare cells): each control cluster also holds one
  inv_4, nand2_4, nor2_4 and or2_4, each general cluster one inv_4 and one
  nor2_4.
- Stronger-spare move (``strengthen_patch`` in
  ``flow/gcp/spare_wiring.tcl``): a correction cell with little slack at
  its output is tried on the nearest free spare of its function and a
  larger drive within 60 um and kept there only if that slack improves.
- Patch-load step (``fix_patch_loads``): a base net that the patch loads
  over 90% of the slew limit or over the capacitance limit gets a stronger
  base driver in the margin stage and a spare buffer for the patch loads in
  both stages.
- Held-wire router under ``--hold-clocks``: the changed cell nearest each
  violation that a clock net takes part in is named, not every changed
  cell within 10 um; a clock net in the way with no changed cell near is
  routed again; from the third attempt of the metal-only stage any clock
  net in the way is routed again.
- Repair rounds: an antenna violation is a missed limit, its net is routed
  again by the held-wire router, and a gate whose own pin is over the ratio
  takes drive 4 of its function.

Trials on run 16's second base
------------------------------

The margin stage of the new code on run 16's second global route (no
stronger spares in that placement) resized the four base drivers that had
failed revision 1's limits (two xor2_1 to xor2_2, an o31ai_1 and a nor2_1)
and buffered three of the nets; the worst path through the wired patch
stayed at -0.261 ns after sizing, the stall path through an inv_1 and a
nor2_1 of drive 1.

Revision 1 on that base's final database (``build/eco12b``) showed two
faults of the router's handling of clock wires: its third attempt named all
fourteen used spares of cluster c19 after one violation beside a clock
group net, and its fourth failed on a gated clock net with no changed cell
within 10 um. The nearest-cell rule then named one spare where it had named
fourteen. The trial was stopped once the router changes were in, since the
base it ran on is not released.

Base
----

::

    place: WNS 0.184 ns, TNS 0.000 ns at ss; worst hold 0.094 ns at ff (func, OCV)
    clock: WNS 0.763 ns, TNS 0.000 ns at ss; worst hold 0.099 ns at ff (func, OCV)
    global_route: WNS 0.384 ns, TNS 0.000 ns at ss; worst hold 0.076 ns at ff (func, OCV)
    margin: WNS 0.405 ns, TNS 0.000 ns at ss; worst hold 0.097 ns at ff (func, OCV)

The placement holds 31 clusters of 988 spares, 8,213 um2 in all, with 31
scan flops. Global routing has no overflow (met1 23.75%, met2 17.47%, met3
16.49%, met4 6.51% of the capacity).

Margin stage (``build/gcp/margin/margin.rpt`` and ``spares.rpt``): the
wired patch took three stronger spares (nor2_4 on the stall, inv_4 and
nand2_4 on lane 0's grant; a second inv_4 on lane 0's grant was tried and
not kept, as its output lost 0.020 ns). The slack that the move read at
those outputs was about -12.7 ns, on placement estimates taken before the
patch's nets had global routes, so the moves were judged on the change of
that reading and not on its value; the cause of the reading was not found.
The patch-load step resized the
same four base drivers as on run 16's second base and buffered one net, and
the worst path through the wired patch went from -1.513 ns wired to
+0.344 ns after four rounds of sizing, on global routes at ss. The stage
resized 200 base cells. After sizing, every change point's worst path
through its patch driver had at least +0.344 ns (stall +0.916 ns, against
+0.405 ns on run 16's second base).

The clock-network and total power predicted on the margin stage's global
routes with the activity of run 16's sign-off (``make power-predict``) are
18.298 and 85.863 mW, against 18.249 and 85.831 mW for run 16's margin
stage, which signed off at 84.574 mW: 0.032 mW more.

Detailed routing took 4,214 s and left two nets over the antenna ratio (a
core_clk leaf net and ``u_bin.gen_tilt[0].level[15]``, 419 and 538 against
400 on met1 side area). The first repair stage passed them by (four rounds,
setup +0.582 ns, port-register window 0.348 ns at ss), so the rounds now
count antennas. The next try routed both nets again with 18 diodes and
left ``u_bin.gen_tilt[0].level[15]`` at 420, on the SCD pin of the scan
flop ``u_bin.pred[0][13]_reg`` (0.159 um2 of gate at every drive), so a
first try at drive 4 for the gate did not apply (commit ``e63f71c``). With
commit ``405fbc0`` the round puts a buf_6 beside such a pin (0.495 um2 at
A), and the repair stage ended clean of antennas:

::

    fix round 1: 17 slew pins over the limit, 166 over 90%, 0 capacitance pins, 2 antenna nets, setup 0.580 ns, hold 0.064 ns
    fix round 2: 0 slew pins over the limit, 54 over 90%, 0 capacitance pins, 0 antenna nets, setup 0.581 ns, hold 0.055 ns
    fix round 5: 0 slew pins over the limit, 46 over 90%, 0 capacitance pins, 0 antenna nets, setup 0.581 ns, hold 0.064 ns
    fix: 5 round(s), result within, 169 nets routed again

The port-register window read by the rounds went 0.578, 0.437, 0.350 and
0.350 ns at ss, with clkbuf_1 pads in four rounds. The final database holds
988 spares, 8,218 um2, 0.132% of the core (``scripts/spare_report.tcl``);
two spare flops came out of the earlier stages' setup repair as
sdfrtp_2 and sdfrtp_4 (they are not dont_touch, for the tree builder), so
the report counts 29 sdfrtp_1, one sdfrtp_2 and one sdfrtp_4. Their
leakage is 0.004 uW at tt.

Sign-off of the base
--------------------

``signoff run signoff/gcp.toml --record`` on the final database of commit
``405fbc0`` (``build/signoff17.log``, not committed) ended SIGNOFF FAIL with
29 checks passed and only ``electrical`` failed: eleven pins of one core_clk
leaf net (``clknet_4_12__leaf_core_clk_input_net22242``, driven by a
clkbuf_16) read 0.7501 to 0.7510 ns of slew at ss in both modes against
0.75 ns. The net carries four antenna diodes, two from the route stage and
two from the repair round that routed it again for its antenna violation;
the rounds' own extraction read every pin within the limit (design review,
N8). The record run wrote its figures to ``runs/signoff.csv``, which was
not committed, since the run failed; the committed row is still release
1.1's.

::

    setup_slack_ns=0.58123 hold_slack_ns=0.064695 power_mw=84.629 cell_area_um2=6.2825e+05 wire_length_um=3.2536e+06
    port_skew/func/ss_100C_1v60/core_clk: 0.34747 ns (at most 0.5), 0 of 260 port registers over
    SIGNOFF FAIL gcp (not signed off): 29 passed; failed: electrical

Equivalence, structure, antenna, DRC, LVS, routing, IR, clocks, timing at
every corner and power pass with the 988 spares in the layout; setup is
+0.581 ns at ss and total power 84.629 mW, under the 85.0 mW of release
1.2. The floorplan check and the flow gate pass on the placed database.

Revision 1
----------

Revision 1 was run on a copy of the first repair stage's final database
(``build/gcp17a``, before the antenna changes, which touch only the repair
rounds) in ``build/eco17a``. The wiring used 49 to 51 spares, with inv_4,
nand2_4, nor2_4 and or2_4 taken by the stronger-spare move once its
threshold was raised (commit ``d3964f1``; at the stepping margin alone it
took none, since placement estimates read the patch's outputs at +0.4 to
+1.2 ns). The first attempt named four spares under clock wires and the
second three; the third, which routes clock nets again, took five passes of
the held-wire router, ended with no DRC violation and three antenna nets,
the fourth, with spare diodes on them, ended with no DRC violation and
one antenna net (``gen_lane[0].u_lane.in_tilt_a[4]``), and the fifth, with
a spare diode on that net too (52 spares), was still routing when this
record was written. No judging round, setup figure or sign-off of revision
1 exists from run 17.
