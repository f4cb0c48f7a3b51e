Run 12: a second repair round on the base, and the patch sized with its own wire
================================================================================

Base: the repair stage run again on its own result (taken)
-----------------------------------------------------------

Run 11's repair stage left two slew pins at 0.825 ns (``_114828_`` driving
``_114829_/B1``), which its own extraction after routing already showed. The
stage had upsized ``_114829_`` for its own output, its input pin grew, and
the router took the driver's net a longer way. We now run the same script a
second time on the first round's database (``make fix2``, a build folder of
its own whose ``route.odb`` is a link to ``fix.odb``). Finishing, the own
layout checks and the ECO stage read the second round's result. Scripts of
commit ``978117c``, 7 threads, 65 minutes:

::

    fix_before: WNS 0.165 ns, TNS 0.000 ns at ss; worst hold 0.104 ns at ff (func, OCV)
    slew: _114828_ sky130_fd_sc_hd__o22ai_1 -> sky130_fd_sc_hd__o22ai_2
    slew: wire21189 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_8
    slew: place18882 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_6
    slew: place14704 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4
    fix cells: 4 new or resized, 4 moved or resized in all, 11 nets routed again
    [INFO GRT-0015] Inserted 121 diodes.
    fix_after: WNS 0.122 ns, TNS 0.000 ns at ss; worst hold 0.101 ns at ff (func, OCV)

The four drivers are the two slew pins' driver and three more over 90% of
the limit. The detailed router again took up nearly every net (58 minutes),
so setup moved from +0.165 to +0.122 ns. No pin is over the slew limit in
the stage's own extraction.

Sign-off of the base (``signoff run signoff/gcp.toml -j 7 --record``, after
the slew row left the pending list): SIGNOFF PASS, 30 checks passed. The
figures that changed against run 11:

=============================  ===================  ==================
figure                         run 11               run 12
=============================  ===================  ==================
setup at ss (func)             +0.165 ns            +0.122 ns
hold at ss, tt and ff          +0.363, +0.161,      +0.338, +0.150,
                               +0.084 ns            +0.078 ns
shift setup at ss              +6.501 ns            +6.564 ns
slew over 0.75 ns at ss        2 pins, 0.825 ns     none (0.488 ns worst)
port skew at ss (core_clk)     0.393 ns             0.396 ns
clock-pin slew at tt           112.6 ps             114.1 ps
=============================  ===================  ==================

DRC, LVS and antenna stay clean, power is 121.1 mW and the IR drop 0.051%.

Revision 1: the patch's nets had no wire in sizing
--------------------------------------------------

In run 11 the ECO stage read the patch's worst path at +0.548 ns before
routing and -0.266 ns after. The cause is in how the stage built its
parasitics. It ran ``estimate_parasitics -placement`` and then read the
base's extraction, without the patch's nets, with ``read_spef``. A probe on
the base's database shows what that does to a net that the SPEF leaves out:

::

    after estimate_parasitics -placement     Net stall  Wire capacitance: 0.09
    after read_spef without that net         Net stall  Wire capacitance: 0.00

One ``read_spef`` replaces every net's parasitics, so every net of the
patch was sized with its pins' capacitance alone. The stall takeover
(``eco_19``, 0.011 pF in sizing, 0.069 pF routed) crosses 220 um to its
repair buffer, and the base's own stall net runs 500 um east to the beam
counter's logic.

``flow/spef_filter.py`` (commit ``978117c``) now takes a second SPEF, the
stage's placement estimate (``estimate_parasitics -spef_file``), and puts
the patch's nets' sections from it in place of the base's, with their
name-map indices written out and their resistance scaled from kilohms to
ohms. It stops on a unit it does not know, a line it does not parse, or a
patch net that the estimate lacks. With the patch's wire in place, the
first reading of the worst path fell from -0.124 to -0.549 ns, so the
stage now allows six sizing rounds, up to 30 moved base cells and 0.05% of
buffers (the cell budget is 150 added or moved; run 11 used 46). A trial
that stopped after sizing (``GCP_ECO_STOP=sizing``) and a full stage run on
run 11's base (8 threads, 80 minutes) gave:

::

    ECO timing sizing0: worst setup slack through the patch -0.549 ns at ss
    ECO timing sizing5: worst setup slack through the patch 0.507 ns at ss
    ECO cells: 149 added (24 patch, 15 repair, 110 diodes), 16 moved, 16 resized, 5 removed
    ECO timing routed: worst setup slack through the patch 0.209 ns at ss
    eco_routed: WNS 0.072 ns, TNS 0.000 ns at ss; worst hold 0.102 ns at ff (func, OCV)

The routed patch now loses 0.30 ns against its pre-route reading, against
0.81 ns in run 11. That trial was not signed off; revision 1 was then made
again on run 12's base.

The own routing check had failed revision 1 of run 11 on a congested tile.
The congestion report it read was left in the ECO folder by run 09, since
the router writes one only where it finds congestion; run 11's incremental
global route had no overflow. The stage now deletes the old report first
and writes its incremental global route's log to a file of its own, which
the check reads, so that the antenna rounds' messages no longer follow the
congestion table (commit ``9247b43``).

Revision 1 on run 12's base (taken)
-----------------------------------

The stage then ran from run 12's final database (``make eco-layout``,
scripts of commit ``9247b43``, 8 threads, 69 minutes, 58 of them in the
detailed router's first route and two antenna rounds):

::

    ECO timing sizing0: worst setup slack through the patch -0.534 ns at ss
    ECO timing sizing5: worst setup slack through the patch 0.532 ns at ss
    ECO cells: 125 added (24 patch, 15 repair, 86 diodes), 15 moved, 15 resized, 5 removed
    eco_routed: WNS 0.100 ns, TNS 0.000 ns at ss; worst hold 0.099 ns at ff (func, OCV)
    ECO timing routed: worst setup slack through the patch 0.230 ns at ss

The routed patch lost 0.30 ns against its pre-route reading, as in the
trial. The worst path of the design is again the base's C3 SRAM read.

Sign-off
--------

Base (``signoff run signoff/gcp.toml -j 7 --record``): SIGNOFF PASS, 30
checks passed; ``--release`` (6 jobs): SIGNOFF PASS, 31 checks, the
committed views of revision 0 equal to the rebuilt ones.

Revision 1 (``signoff run signoff/gcp_eco.toml -j 10 --record``, after its
setup and slew rows left the pending list): SIGNOFF PASS, 31 checks passed.
Setup +0.100 ns at ss; hold +0.343, +0.153 and +0.080 ns at ss, tt and ff;
shift setup +6.558 ns; port skew 0.392 ns; [frozen] passes with the 5
removed gates and 15 moved base cells under except; the goal counts 54
cells (39 added, diodes aside, and 15 moved); 0 DRC markers, LVS clean, 0
antenna nets; 121.1 mW. ``--release`` (12 jobs): SIGNOFF PASS, 32 checks,
the committed views of revision 1 equal to the rebuilt ones.

The own checks: the scan shift passes through all four chains in both
revisions; the routing check passes in both, revision 1's on the
incremental global route's own log (no overflow, no congestion report); the
clock check fails at ss in both on four SRAM clock pins (0.572 and 0.568 ns
early, the plan's limit 0.384 ns) and passes at ff, which stays pending.
``make eco-proof`` passes on run 12's netlists (103.3 s against the base
synthesis and 104.8 s against the base's layout netlist, no undecided
point). The timing excerpts are ``runs/timing_rev0.txt`` and
``runs/timing_rev1.txt``.
