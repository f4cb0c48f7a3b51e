Wattlebird-GCP release notes, 1.0
=================================

Release 1.0 contains two revisions of the ground-clutter predictor ``gcp``
on one outline (4,371.8 x 1,484.3 um die), with the same pins, pin order,
supplies, clocks, port budgets and register map. 1.0 is not released yet:
neither revision passes ``signoff run --release``, and the items that stop it
are listed below with their best figures. ``signoff run --release`` on run
11 failed for the base on electrical alone (30 checks pass) and for revision
1 on slack and electrical, and on routing, whose rule check was killed
(openroad exit -9) while another job ran beside it; routing passed in
revision 1's sign-off run.

Revision 0 (base)
-----------------

Tile-fill writes always yield a bank's read-write port to gathers. ``ID``
reads 0x4743_0004. The layout is run 11: run 08's routed database (scripts
of commit ``e0433fe``) through the routed-database repair stage and
finishing of commit ``d2298f4``, rebuilt by ``make finish``.

.. list-table::
   :header-rows: 1

   * - figure (run 11)
     - value
   * - setup at ss, func
     - +0.165 ns
   * - hold at ss, tt, ff, both modes
     - +0.363, +0.161, +0.084 ns
   * - shift setup at ss
     - +6.501 ns
   * - port registers against the mean clock arrival
     - 0.393 ns at ss (limit 0.5 ns)
   * - slew at ss
     - 2 pins on one net at 0.825 ns (pending)
   * - SRAM clock pins, own check
     - 0.566 ns early at ss, limit 0.384 ns (pending)
   * - DRC, LVS, antenna
     - 0, clean, 0
   * - power, IR drop
     - 121.1 mW, 0.051% (estimate)
   * - utilisation
     - 46.3%

The sign-off ends SIGNOFF OPEN: the slew item is the only failing one, and
it is in the pending list. The slew target has had four attempts (runs 06,
07, 08 and 11); the SRAM clock pins of the own check three (runs 06, 08 and
11, the last leaving the tree as it was).

Revision 1 (fill preemption)
----------------------------

A fill preempts a bank's gather once the fill buffer holds three of its four
entries, and the gather's lanes replay. ``ID`` reads 0x4743_0104. The layout
is run 11's ECO pass (``make eco-layout``, scripts of commit ``6e55b6c``) on
the base's final database: 24 correction cells, 12 buffers and 98 antenna
diodes added, 11 base cells on the patch's paths resized and 10 of them
moved, 5 gates without loads removed (144 cells added or moved, against the
bound of 150). ``make eco-proof`` proves that the revisions agree wherever
preemption cannot fire (run 11's layout, 74.6 s and 79.1 s).

.. list-table::
   :header-rows: 1

   * - figure (run 11)
     - value
   * - setup at ss, func
     - -0.266 ns (pending)
   * - hold at ss, tt, ff, both modes
     - +0.374, +0.170, +0.088 ns
   * - port registers against the mean clock arrival
     - 0.393 ns at ss (limit 0.5 ns)
   * - slew at ss
     - the base's 2 pins (pending)
   * - SRAM clock pins, own check
     - 0.571 ns early at ss (as the base)
   * - global-route overflow, own check
     - 1 congested tile in the incremental global route
   * - DRC, LVS, antenna
     - 0, clean, 0
   * - frozen pins, pin order, outline, clock tree, placement, met5
     - pass

The sign-off ends ends at SIGNOFF OPEN: every check passes, [frozen] (pins, pin order, outline, clock tree, placement, met5) and the cell goal among them (signoff counts 36 added, diodes aside, and 10 moved), but slack and electrical, whose items are pending. The setup miss is the third attempt after run
09 (-7.10 ns, patch unsized) and run 11's first ECO pass (-0.73 ns, sized on
placement estimates); what limits it is the patch's own stall takeover net,
which the stage's pre-route estimate reads at a sixth of its routed load,
and the base's margin of 0.76 ns on that path, which the patch's three
gates use up.

Known limits
------------

- In revision 0 a fill can wait without bound while gathers hold port 0
  (model finding M1). Revision 1 bounds it.
- Two surviving mutants, which no legal input reaches (run 04).
- The SRAMs have only a typical timing view, so SRAM arcs at ss and ff, the
  IR figure and the SRAMs' power (6 mW each) are estimates.
- The Murphi models do not reach a lane refused twice in one group (finding
  E1), which rests on the reference model and the bench.
- The bench's ``fill_wait`` figure is the wait at the fill port (2 cycles in
  both revisions), because the bench sees only the ports.
- Any change to a routed database costs a detailed route that takes up
  nearly every net (30 to 50 minutes) and about 100 antenna diodes, which
  leaves revision 1 little of its cell budget.
