Run 10: repairs on run 08's routed database, and revision 1 sized and routed incrementally
==========================================================================================

Base: repairs on the routed database (not taken)
-------------------------------------------------

``flow/gcp/fix.tcl`` (``make fix``) was written as the scripted stage that
mends the base's last misses on the routed database: it extracts the design
with the kit's openrcx rules (max for ss, min for ff), puts a clkbuf_1 in
front of each port register more than 0.35 ns ahead of its clock's mean
arrival, runs repair_design (margins 30% and 20%), setup repair and hold
repair on the extracted parasitics, legalises only the new and resized cells
and routes the touched nets again. On run 08's ``route.odb`` (7 threads,
65 min, 54 of them in the detailed router) it read:

::

    fix_before: WNS -0.002 ns, TNS -0.002 ns at ss; worst hold 0.104 ns at ff (func, OCV)
    port registers of core_clk: 257, mean arrival 4.243 ns at ss
    port register u_decide.ret_data_q[16]_reg/CLK 0.438 ns early: padded
    [INFO RSZ-0034] Found 577 slew violations.
    [INFO RSZ-0039] Resized 498 instances.
    [INFO RSZ-0038] Inserted 49 buffers in 84 nets.
    [INFO RSZ-0098] No setup violations found
    fix cells: 548 new or resized, 498 moved or resized in all, 1411 nets routed again

The detailed router ended with 0 violations and 0 antenna nets, but the
views session at ss on the result read a worst setup slack of -1.70 ns
(u_regs.miss_count[29]_reg). On that path a repeater that repair had added,
``wire24160`` (clkbuf_1), drives 0.18 pF with a 3.37 ns slew. With the SPEF
loaded, the nets that repair makes have no parasitics until they are routed,
so repair sized their buffers for pin loads alone. The result was not signed
off and the base stays at run 08 (``make finish`` reads ``route.odb``). A
repair of this kind needs estimated parasitics on the new nets (an
estimate_parasitics -global_routing pass after the edits) before it sizes
them, and the padding of the port register alone would have needed only one
cell. It is the fourth attempt at the setup, slew and port-skew targets.

The detailed router took up almost every net in its first pass (30,000
violations at the end of iteration 0, as in a first route), although only
1,411 nets had lost their wires.

Revision 1: patch sized before routing
--------------------------------------

Run 09's failures came from the patch's minimum-size cells. ``flow/gcp/eco.tcl``
now:

- places a new cell that takes over a base net's loads at that net's old
  driver (``eco_19``, which now drives the old loads of ``stall``, sits at
  the base's nand2_8), and every other new cell at the median of its placed
  pins, so that ``eco_5`` no longer sits halfway to the fill buffer's count
  registers 420 um away;
- repairs the new and rewired nets with every other net and every base driver
  held dont_touch (13 buffers), gives the few base loads that repair resized
  their masters back, and runs setup repair with every base cell held;
- keeps the clock tree's dummy loads out of the dead-gate sweep. Run 09
  removed ``clkload0`` and 200 more cells; now 5 gates are removed;
- writes the removed gates to ``removed.txt``, from which
  ``scripts/eco_except.py`` writes ``[frozen].except`` of the revision 1
  configuration;
- routes only the touched nets again, with the base's wiring kept. A full
  route of the patched design needed diodes on about 330 nets (run 09), more
  cells than the patch may add, and jumpers alone (``repair_antennas
  -jumper_only``) left 331 of 617 nets open at global route.

At placement estimates, the worst path through the patch after sizing is
+0.05 ns (``u_regs.beam_count[28]_reg``, through ``eco_5``, ``eco_19`` and the
base's ``stall`` buffers), against -1.54 ns with the first placement and
repair_design alone. The same path had 1.63 ns at placement estimates and
0.76 ns at sign-off in run 08, so the estimate reads it about 0.9 ns
optimistic; sign-off may find it negative.

Incremental routing stopped twice on DRT-1231 at reset pins of registers far
from the patch (``u_bin.gen_tilt[1].accumulator[10]_reg/RESET_B``, and
``gen_lane[1].u_lane.backscatter_table[258]_reg/RESET_B`` in run 09), after
the router's first pass. The stage now computes the access points again
before routing and, on DRT-1231, frees the named pin's net and routes again,
at most five times (``flow/reroute.tcl``). A route that kept the clock wires
and routed every signal again stopped on DRT-0218 (a guide not connected to
the kept wires).

Not run in this record: the sign-off of revision 1 on this stage's layout,
and its timing excerpt.

The stage was started on run 08's final database (scripts of commit
``c701a03``, 8 threads). It removed 5 gates, added the 24 patch cells and 13
buffers, and its detailed router again took up nearly every net in the first
pass (22,172 violations at the end of iteration 0, then iteration 3 after 18
minutes); it was stopped unfinished, so the number of antenna diodes and the
cells added in all are not known.

CI (``make -j3 -O ci THREADS=2``) passed from a clean clone of commit
``45d6539`` in 17 minutes.
