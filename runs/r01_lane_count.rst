Run 01: first synthesis at three, four and five lanes
======================================================

The RTL was synthesised flat at ss_100C_1v60 with the flow's Yosys script
(Booth multipliers, Kogge-Stone adders, ``abc -D 12800``) at each legal lane
count, to choose ``LANES``. The script stopped at first on two assertion cells
that the mapper cannot take (``check -assert``: "unmapped internal cell of type
$check"), so the run used ``chformal -remove`` after elaboration, which the
flow now does too.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells (logic, registers, clock gates)
     - registers
     - clock gates
     - cell area (um2)
   * - 3
     - 29,651
     - 5,757
     - 160
     - 296,235
   * - 4
     - 35,560
     - 6,621
     - 201
     - 354,475
   * - 5
     - 42,798
     - 7,691
     - 242
     - 426,246

Four lanes come nearest the planned 36,000 cells. With the shared word read
(run 02) the reference model gives 7.2 stall cycles per beam at four lanes
averaged over every step code, so a beam takes about 1,031 cycles, against
about 874 at five lanes for 20% more cells. ``LANES`` stays at 4.

The flow's own synthesis script, which maps for delay and sizes with the
Liberty (run 03), gives more and smaller cells at every lane count
(build/gcp/lanes.rpt from ``make synth-lanes``):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell area (um2)
   * - 3
     - 51,751
     - 355,981
   * - 4
     - 64,123
     - 432,255
   * - 5
     - 78,134
     - 520,179

The ratio between lane counts is the same, so the choice stands.
