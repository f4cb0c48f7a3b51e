Wattlebird-GCP release notes, 1.0
=================================

Release 1.0 contains two revisions of the ground-clutter predictor ``gcp``
on one outline (4,371.8 x 1,484.3 um die), with the same pins, pin order,
supplies, clocks, port budgets and register map. 1.0 is not released yet:
neither revision passes ``signoff run --release``, and the items that stop it
are listed below with their best figures.

Revision 0 (base)
-----------------

Tile-fill writes always yield a bank's read-write port to gathers. ``ID``
reads 0x4743_0004. The layout is run 08 (scripts of commit ``e0433fe``),
rebuilt exactly by ``make finish``.

.. list-table::
   :header-rows: 1

   * - figure (run 08)
     - value
   * - setup at ss, func
     - -0.0015 ns, 1 endpoint (pending)
   * - hold at ss, tt, ff, both modes
     - +0.334, +0.148, +0.076 ns
   * - shift setup at ss
     - +6.528 ns
   * - port registers against the mean clock arrival
     - 0.528 ns at ss, 1 of 260 over 0.5 ns (pending)
   * - slew at ss
     - 33 pins on one net of antenna diodes (pending)
   * - SRAM clock pins, own check
     - 0.567 ns early at ss, limit 0.384 ns (pending)
   * - DRC, LVS, antenna
     - 0, clean, 0
   * - power, IR drop
     - 121.1 mW, 0.051% (estimate)
   * - utilisation
     - 46.3%

The sign-off ends SIGNOFF OPEN: every failing item is in the pending list.
Each pending target has had three attempts (runs 06 to 08) and a fourth by
repairs on the routed database (run 10), which broke setup by -1.70 ns and
was not taken.

Revision 1 (fill preemption)
----------------------------

A fill preempts a bank's gather once the fill buffer holds three of its four
entries, and the gather's lanes replay. ``ID`` reads 0x4743_0104. The layout
is the base's final database with the patch of ``make eco-layout``: 24
correction cells and 13 buffers added, 5 gates without loads removed, and
the touched nets routed again. ``make eco-proof`` proves that the revisions
agree wherever preemption cannot fire (run 08's layout, 66.1 s and 67.9 s).

The sign-off of revision 1 on the current ECO stage has not been run. Run 09,
on the earlier stage, failed timing (unsized patch cells), frozen placement
and antenna. The views under ``views/rev1`` are those of run 09's layout.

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
