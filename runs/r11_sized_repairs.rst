Run 11: sizing-only repairs on the routed base, and revision 1 sized on the base's extraction
=============================================================================================

Base: the routed-database repair stage, sizing alone (taken)
-------------------------------------------------------------

Run 10's repairs failed because the resizer sized new repeaters on nets
that the extracted parasitics did not hold. ``flow/gcp/fix.tcl`` (commit
``f8f5ae3``) now repairs by sizing alone, so that every net keeps the
topology that the extraction measured:

- the port register more than 0.35 ns ahead of its clock's mean arrival
  still gets a clkbuf_1 in front of its clock pin (one cell,
  ``u_decide.ret_data_q[16]_reg``, 0.438 ns early by the stage's own
  extraction);
- the driver of each pin over 90% of the 0.75 ns slew limit at ss takes the
  next drive strength of its own function, at most four rounds; clock tree
  drivers are left as the tree built them (16 drivers upsized, among them
  ``place16487``, which drives run 08's net of 30 antenna diodes);
- setup repair at a 0.03 ns margin with buffering, cloning, pin swaps and
  buffer removal switched off (one cell resized);
- hold repair only if the extraction shows a miss (none: +0.104 ns at ff).

The stage now sits in the chain: ``make finish`` reads ``fix.odb``, and
``make check-routing`` and ``make check-clocks`` read it too. Its own
extraction of the routed result:

::

    fix_before: WNS -0.002 ns, TNS -0.002 ns at ss; worst hold 0.104 ns at ff (func, OCV)
    fix_sized: WNS 0.141 ns, TNS 0.000 ns at ss; worst hold 0.104 ns at ff (func, OCV)
    fix cells: 17 new or resized, 16 moved or resized in all, 40 nets routed again
    fix_after: WNS 0.165 ns, TNS 0.000 ns at ss; worst hold 0.104 ns at ff (func, OCV)

The first pass (7 threads, 70 min) extracted the routed result before it
wrote the database. extract_parasitics drops the router's patches, and
sign-off's routing check then found 1,561 met3 minimum-area markers
(``rules/Min_Area/met3``). The extraction now follows ``write_db``, and the
second pass (14 threads, 49 min, scripts of commit ``d2298f4``) gave the same
routing and timing, with its patches kept. The GDS step's own via count
failed on the repaired DEF, which writes stacked vias at one point
(``( x y ) L1M1_PR_MR M1M2_PR``); ``flow/gds.py`` now counts a via that
follows a via, and its count equals the streamed count (643,189).

Sign-off of the base on this layout: see the status table of the README.
Setup and port skew pass; slew keeps two pins at 0.825 ns on one net
(``_114828_`` driving ``_114829_/B1``): the stage upsized ``_114829_`` for
its own output's slew, its input pin grew, it moved one site and the router
took the net a longer way. A further round would cost another full detailed
route (the router takes up nearly every net in its first pass, 30 to 50
minutes), so the item stays pending as the fourth attempt at the slew target.
The own clock check still fails at ss on four SRAM clock pins (0.557 to
0.566 ns early, limit 0.384 ns), which the stage does not touch.

Revision 1: the patch sized on the base's extraction
----------------------------------------------------

The first ECO pass of this run (scripts of commit ``c701a03``, on run 08's
base, 8 threads, 59 min) routed clean: 139 cells added (24 patch, 13
repair buffers, 102 diodes from the antenna rounds), none moved, 5 removed.
Its extraction read -0.728 ns at ss through the patch (``u_regs.beam_count[28]_reg``
from ``gen_lane[1].u_front.c1_hit_reg`` through ``eco_4``, ``eco_5``,
``eco_19``, the repair buffer ``wire24128`` and the base's four stall
repeaters ``place15170`` to ``place15167``). The placement estimate had read
the same path at +0.05 ns. A global-route estimate after the incremental
route read +2.15 ns, with wire loads near zero on nets that the global router
did not route again, so it is no measure either.

``flow/gcp/eco.tcl`` (commits ``722a4c0`` and ``6e55b6c``) now
sizes the patch on mixed parasitics: placement estimates for every net, then
the base's own extraction (written by the repair stage after its database)
for every net that the patch left alone, through ``flow/spef_filter.py``,
which drops the patch's nets from the SPEF. On run 11's base this read the
patch's worst path at -0.124 ns before any base cell was freed, against
-0.73 ns after routing in the first pass: the patch's own nets still read
short (the stall takeover net 0.011 pF estimated, 0.069 pF routed). Setup
repair then frees the base's combinational cells on the patch's worst
paths, holds the rest, and repeats while the worst path is under a 0.5 ns
margin, at most four rounds. Sizing within locked rows alone changed two
cells a round and none fitted in place; with up to 12 base cells allowed to
move (listed under ``[frozen].except`` from ``moved.txt``), a trial on
run 11's base reached +0.10 ns at a 0.1 ns margin, and the stage run reached
+0.548 ns at the 0.5 ns margin with 11 base cells resized and 10 moved.

The stage run (8 threads, 79 min, 67 of them in the detailed router's first
route and 3 antenna rounds) ended:

::

    ECO timing sizing0: worst setup slack through the patch -0.124 ns at ss
    ECO legalisation: 11 base cells resized, 10 of them moved, 0 given back their masters
    ECO timing sizing4: worst setup slack through the patch 0.548 ns at ss
    [INFO GRT-0015] Inserted 91 diodes.
    [INFO GRT-0015] Inserted 7 diodes.
    ECO cells: 134 added (24 patch, 12 repair, 98 diodes), 10 moved, 11 resized, 5 removed
    eco_routed: WNS -0.266 ns, TNS -0.475 ns at ss; worst hold 0.102 ns at ff (func, OCV)

So the routed patch lost 0.81 ns against its pre-route reading, close to the
0.6 ns that the first pass lost: the patch's own nets are still estimated
short. The worst path now runs from ``c1_valid_reg`` through ``eco_4``,
``eco_5``, ``eco_19`` (or2_4, 0.627 ns into 0.069 pF) and the repair buffer
``wire24129`` to ``u_regs.beam_count[30]_reg``. The setup target of revision
1 is pending after this third attempt. What would be tried next: a margin
that covers the measured 0.6 to 0.8 ns, or a second sizing round on the
routed extraction in a session of its own after the database is written
(any such round costs another full detailed route), or a patch mapped with
the late ``write_grant`` input last (an a21o in place of the inverter, nor3
and or2 on that path).

The own checks on revision 1: the scan shift passes through all four chains;
the clock check fails at ss as in the base (SRAM clock pins 0.571 ns early)
and passes at ff; the routing check fails on 1 congested tile of the
incremental global route (overflow 1) and on its log order, although the
detailed route ended with no violation. ``make eco-proof`` passes on run
11's netlists (74.6 s against the base synthesis and 79.1 s against the
base's layout netlist, no undecided point).

Sign-off
--------

Base (``signoff run signoff/gcp.toml -j 7 --record``, after the pending
list lost its setup and port-skew rows): SIGNOFF OPEN, 29 checks passed,
electrical open on the 2 slew pins. Setup +0.165 ns at ss; hold +0.363,
+0.161 and +0.084 ns at ss, tt and ff; shift setup +6.501 ns; port skew
0.393 ns; 0 DRC markers, LVS clean, 0 antenna nets; 121.1 mW. A first
sign-off of the same layout, still carrying run 08's setup and port-skew
rows, ended SIGNOFF FAIL only because those rows no longer matched a
failure.

Revision 1 (``signoff run signoff/gcp_eco.toml -j 12 --record``): SIGNOFF
OPEN, 29 checks passed, slack and electrical open. Setup -0.266 ns at ss (3
endpoints, 0.475 ns in all); hold +0.374, +0.170 and +0.088 ns; [frozen]
passes with the 5 removed gates and 10 moved base cells under except; the
goal counts 36 added (diodes aside) and 10 moved; 0 DRC markers, LVS clean,
0 antenna nets. The timing excerpts are ``runs/timing_rev0.txt`` and
``runs/timing_rev1.txt``.
