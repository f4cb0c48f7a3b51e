Run 16: spare cells in the base, and revision 1 wired from them
================================================================

Run 16 is the first base with spare cells (the plan, Spare cells) and the
first revision 1 made from them by wiring alone (the plan, ECO layout and
proof). It keeps release 1.1's RTL, outline, pins, pin order, macros and
register map. The stage logs are under ``build/gcp12``, ``build/gcp12b``
and ``build/gcp12t`` and are not committed.

Spares at placement
-------------------

The first placements inserted 501 and then 607 spares, with a control pitch
of 120 and then 100 um. Three faults showed on the way, each found by the
flow's own checks:

- ``spares.tcl`` kept its density map in an array named ``used``, which the
  scan tie clean-up of ``place.tcl`` then set as a scalar (``can't set
  "used": variable is array``).
- The spare flops' clock pins stayed open, since the loop skipped every pin
  whose signal type was not SIGNAL. Scan stitching stopped on them
  (``cannot trace the clock of scan register spare_c17_sdfrtp_1_0``).
- The flow gate failed on 2,076 supply pins, because ``global_connect``
  leaves a dont_touch cell alone. The spares now get their supplies when
  they are made.

The placement of commit ``a4d4c3a`` gives 31 clusters (16 control, 15
general) of 894 cells, 7,350 um2 in all, 0.12% of the core, with 31 scan
flops. The chains hold 1,674 registers each. The flow gate, the floorplan
check and ``signoff run --early`` pass on it, and the floorplan check finds
four clusters within 150 um of the arbiter with 12 a21boi_0, 12 a21bo_1 and
8 mux4_1. On release 1.1's placed database the same check fails with "no
spare cells" and "too few spares near the arbiter".

::

    place: WNS 0.184 ns, TNS 0.000 ns at ss; worst hold 0.094 ns at ff (func, OCV)
    clock: WNS 0.682 ns, TNS 0.000 ns at ss; worst hold 0.099 ns at ff (func, OCV)
    global_route: WNS 0.376 ns, TNS 0.000 ns at ss; worst hold 0.094 ns at ff (func, OCV)

Global routing has no overflow (met1 23.7%, met2 17.4%, met3 16.5%, met4
6.5% of the capacity), and the C3 read after it is +0.720 ns at ss against
run 15's +0.468 ns (``scripts/c3_report.tcl`` on the first of these
placements).

The patch in spare masters
--------------------------

On the globally routed base, as on release 1.1's final netlist, the
engine's patch held masters that no spare offers: four inv_2 and a nand4_1
from the cone of ``write_request`` that it copies from the kept ECO netlist,
since no layout net carries that term. The engine now writes the patch in
the spare masters (commit ``72f3f0e``): 28 cells, a21bo_1 2, a21boi_0 1,
a21o_1 6, a21oi_1 1, and2_1 2, inv_1 4, mux4_1 4, nand2_1 2, nor2_1 4,
nor3_1 1, or2_1 1, on both netlists. A master set that cannot build the
patch stops it, and a mapping swapped on purpose in a scratch copy was
stopped by the mapper's exhaustive check of each mapped cell.

Trial of the metal-only patch
-----------------------------

The margin stage wires the engine's patch into the globally routed base and
reads each change point through its old driver and through the spare that
takes it over. On the first attempt with 607 spares, one a21o_1 per cluster
and no buffer, the identity bit's a21o_1 went to a cluster 2,086 um away
and the urgent term's nor3_1 drove 11 loads over 318 um (3.97 ns at ss):
the worst path through the patch read -22.5 ns. The mix then gained a21o_1
and a21oi_1 (three each per control cluster, one a21o_1 per general
cluster), two buf_4 and two buf_8 per control cluster, and a control grid
with a point on the arbiter, and the stage gained spare buffers on the long
corrected nets.

Before and after the sizing, on global routes at ss (``margin.rpt``, the
base of ``build/gcp12``):

==================  ========  ==============  ==============
change point        base      patch wired     after sizing
==================  ========  ==============  ==============
grant_rw[0]         +3.306    +1.408          +1.624
grant_rw[1]         +2.606    +2.445          +2.674
port_rw_lane[0]     +1.198    +0.149          +0.728
port_rw_lane[1]     +0.653    -0.163          +0.716
port_rw_lane[3]     +1.190    -0.093          +0.889
write_grant         +1.728    -0.000          +0.952
stall               +1.542    -0.589          +0.529
read_data[8]        +2.728    +0.335          +1.175
==================  ========  ==============  ==============

The base's own slack through the same drivers grew by 0.03 to 1.10 ns with
the 66 resized cells, and its WNS stayed at +0.376 ns. The worst path
through the wired patch is the stall's complement, from
``gen_lane[0].u_front.c1_hit_reg`` through the copied ``write_request``
cone, the urgent term and the stall's nor2_1 to ``u_regs.beam_count[31]``:
-2.415 ns wired, -0.592 ns after sizing, with no more gain after the first
round. Ordering the buffers by slack and leaving each net's critical loads
on its driver (``build/gcp12b``) gives -1.936 and -0.261 ns on the same
base.

Repair stage and the port-register window
-----------------------------------------

The repair rounds read the window as sign-off does (commit ``270f943``). On
the base of ``build/gcp12t`` (run 16's global route, routed without the
margin stage) they read 0.560 ns, padded 16 registers with 44 clkbuf_1,
read 0.417 ns, padded 10 with 20 more, and ended at 0.344 ns with setup
+0.574 ns and hold +0.084 ns at ss and ff.

Revision 1 wired from the spares
--------------------------------

On ``build/gcp12t`` the ECO stage wired 40 spares (28 patch cells and 12
buffers). The held-wire router with ``--hold-clocks`` stopped twice on
clock wires over the pin access of used spares, seven of them in cluster
c17, where the cluster's own spare flop brings a leaf clock net, and the
assignment was made again without them each time.

The base through detailed routing
---------------------------------

The base of ``build/gcp12`` (commit ``a4d4c3a``: spares, margin stage with
the first buffering, the repair rounds' new window reading) went through
detailed routing (5,323 s with three other runs on the machine), the
repair stage (1,082 s, three rounds) and fill. The repair rounds read the
port-register window as 0.541 ns, padded 45 registers with 103 clkbuf_1,
read 0.392 ns, padded 4 more with 8, and ended at 0.349 ns with setup
+0.377 ns and hold +0.084 ns.

A sign-off run on it, from a scratch configuration that points
``signoff/gcp.toml``'s files at ``build/gcp12``, ended ``SIGNOFF FAIL gcp12
(not signed off): 30 passed; failed: record``. The record check failed
only because ``runs/signoff.csv`` has no row for the scratch name, and every
other check passed: structure, equiv and rtl take the spare flip-flops and
gates as they are, and drc and lvs pass with them. Its figures against
release 1.1's base:

==========================  ===========  ===========
figure                      run 15       run 16
==========================  ===========  ===========
setup at ss                 +0.523 ns    +0.376 ns
hold                        +0.065 ns    +0.084 ns
port-register window (ss)   0.453 ns     0.350 ns
clock network power         11.550 mW    11.958 mW
total power                 83.999 mW    84.574 mW
==========================  ===========  ===========

Sign-off's window, 0.350 ns set by ``u_decide.ret_count[3]_reg``, is within
1 ps of the repair stage's own last reading (0.349 ns), where run 15's
rounds read the same registers 0.14 ns late.

Revision 1 on it
----------------

The ECO stage (outside make, the commands of ``flow/eco.mk``) wired 47
spares, 28 patch cells and 19 buffers. The router stopped twice on a clock
wire over a used spare (``spare_c30_mux4_1_1``, then ``spare_c30_buf_4_1``)
and routed the third assignment with 0 violations and no antenna violation:

::

    held route: 183 nets routed (100 listed, 83 held nets released: 54 on changed cells'
    pin access, 0 without an access point, 29 in the way of the router), 77405 held,
    0 diodes added, 1602 s in the router, 0 violations (1720 s in all)

The judging round then failed the stage, as it must on a miss:

::

    port-register window 0.352 ns at ss
    fix round 1: 35 slew pins over the limit, 76 over 90%, 4 capacitance pins,
    setup -0.496 ns, hold 0.085 ns

The worst path is the one that the margin stage named, the stall's
complement through the copied ``write_request`` cone, the urgent term's
nor3_1, its buf_8 and the stall's nor2_1 (0.690 ns into a 0.802 ns slew),
at -0.496 ns against -0.592 ns on global routes. The slew and capacitance
misses are on base nets that the patch loads across clusters: the write
index bits at the four mux4_1 selects and the xor2_1 of the
``write_request`` cone (``_075666_``, ``_075667_``). This is the first
attempt at the metal-only revision 1, and it misses the +0.15 ns target by
0.646 ns.

On ``build/gcp12t`` (no margin stage) the stage went through all six
assignments: four ended on clock or supply wires beside used spares, and
the last routed with 0 violations but left 10 nets with antenna
violations, whose spare diodes needed a seventh attempt.

What failed or was not checked
------------------------------

- Revision 1's setup (-0.496 ns), slew (35 pins) and capacitance (4 pins)
  after its routing, so it has no final database, no sign-off and no mask
  list yet.
- The base's sign-off ran from a scratch configuration, not ``make
  signoff``, so its record check could not pass and no ``--release`` run was
  made.
- The margin stage's buffering by slack (commit ``c3d336d``) reads -0.261 ns
  on global routes, but no base built with it has been routed yet
  (``build/gcp12b`` was still in detailed routing).
- The C3 read on the routed 1.2 base was not read, and revision 1's power
  was not measured.
