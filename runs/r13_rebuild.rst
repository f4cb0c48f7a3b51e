Run 13: pinned threads, early bank clocks and the held-wire router
=================================================================

Run 13 rebuilds the base from synthesis with the scripts of commit
``11ea3a0`` and later, in a build folder of its own, with every layout
stage at seven threads. A second build of the same commit in another folder
(the repeat build) ran placement, the clock tree, global and detailed
routing side by side with it.

Repeat at a fixed thread count
------------------------------

The databases of the two builds differ in their bytes from placement on,
but placement, the clock tree and global routing write the same DEF:

================  ====================  ====================
stage             DEF md5, run 13       DEF md5, repeat
================  ====================  ====================
placement         c707bc04635bd242...   c707bc04635bd242...
clock tree        fa21dce9cf574730...   fa21dce9cf574730...
global route      8ed41e4cc011bc97...   8ed41e4cc011bc97...
detailed route    137936ec01049a11...   c9262818cb372174...
================  ====================  ====================

Detailed routing itself repeats. Run 13's own global-route database, copied
byte for byte to another folder and routed there again at seven threads by
``flow/gcp/detail_route.tcl``, gave a ``route.odb`` equal to run 13's in
every byte (2,955 s, the same 39,507 violations after the first iteration).
The two builds' databases first differ after placement (``floorplan.odb``
and ``global_place.odb`` are equal). A dump of every instance of both
``place.odb`` files by id shows eight ids taken by other cells:

=======  ==========================  ===============  ===============
id       before placement's repairs  run 13           repeat
=======  ==========================  ===============  ===============
58148    tie ``_115246__41``         ``scan_lockup``  ``input20495``
117132   tie ``_115247__42``         ``input20495``   ``input20496``
117133   tie ``_115248__43``         ``input20497``   ``scan_lockup``
117134   tie ``_115249__44``         ``input20496``   ``input20497``
=======  ==========================  ===============  ===============

(and the four scan_out buffers' ids 58150 to 58153, taken by ``input20498``
to ``input20501`` in both). Placement destroys the scan_out ties once the
chains are to drive the ports, and it sorted their handles, whose text holds
their address. The database hands freed ids to the next cells made, last
freed first, so the lockup latch and the port buffers took them in an order
that changed from build to build. The DEF lists the same cells, but the
databases hold them at other ids, and the detailed router, which repeats on
one database, gave different routes from the two. Placement
now destroys the ties in order of name (commit ``8d0f87f``). Run 14 is built
with it.

C3 read: bank clocks one level up the trunk
-------------------------------------------

In run 12 the placer put each lane's C3 elevation and hold registers beside
bank 0, about 1 mm from bank 1's read pins, and the C3 read from bank 1 was
the block's worst setup path (+0.122 ns, and -0.051 ns in a rebuild). Two
changes were tried.

A placement region round the middle of the four banks for the read muxes
and the registers that they load (1,524 cells in 240 x 200 um) stopped the
global placer:

::

    [INFO GPL-0033] ---- Initialize Nesterov Region: xbar_read
    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer takes a region's free area as its own area less every fixed
instance of the block, macros and taps included, which is negative here, so
the region was dropped.

The clock stage now moves each bank's two clock buffers one level up the
trunk (commit ``11ea3a0``), and the delay padding leaves them alone. At the
clock stage the bank clock pins arrive 0.48 to 1.26 ns before the mean of
the registers (4.323 ns at ss), against 0.21 to 0.36 ns in run 12. The worst
slacks of each bank's paths after detailed routing, with the stage's own
extraction:

==========  ===============  ===============  ================
bank        C3 read, ss      inputs, ss       inputs, hold ff
==========  ===============  ===============  ================
0           +1.255 ns        +0.589 ns        +0.903 ns
1           +0.342 ns        +0.976 ns        +0.843 ns
2           +1.172 ns        +1.032 ns        +0.861 ns
3           +0.741 ns        +1.203 ns        +0.837 ns
==========  ===============  ===============  ================

The own clock check passes at ss and ff on run 13's routed database
(``scripts/check_clocks.tcl`` with the derived windows). At ss the bank
clock pins sit 0.55 to 1.32 ns before the registers' mean of 4.583 ns, and
the nearest edge is bank 1's port 0, whose window ends at -0.258 ns, set by
its C3 read, with the pin at -0.550 ns.

After global routing the block's worst setup path is an input budget path
(``fill_tvalid`` to ``u_seq.tile_mark[2]_reg``, +0.145 ns), and no C3 read
is among the five worst of its group (all above +0.247 ns). After detailed
routing the worst setup slack is +0.256 ns at ss, and bank 1's C3 read
+0.342 ns (run 12: +0.122 ns).

Repair rounds and the held-wire router
--------------------------------------

The routed database's first repair round found 50 pins over the slew limit
and 147 over 90% of it, and upsized 17 drivers. The held-wire router was
asked to route the 34 nets of those cells and hold every other net. It
never converged, in four configurations:

=============================================  ==========================================
held nets also routed                          result
=============================================  ==========================================
those that each violation names                3 met1 spacing violations in each of four
                                               attempts (34 to 45 nets), each at a new
                                               held neighbour of the same pins
and those within 1.5 um of a violation         4, then 12 violations (34, 80 nets)
and those over a changed cell (0.3 um)         4, then 18 violations (68, 108 nets)
and those within 2 um of a changed cell on     40 violations after 12 iterations, 26 at
li1 to met2                                    the end of the attempt (253 nets)
=============================================  ==========================================

On revision 1's patch (run 12's base, 122 changed nets) the last
configuration released 583 held nets and left 130 violations after 12
iterations. The router's own test of the tool on run 12's base (20 upsized
cells and 2 buffers, 42 nets) had converged with 4 nets released, in 640 s.
The violations are metal spacing and shorts on met1 and met2 between routed
nets and held ones, where the routed net has no way round the special wires
in the crowded centre channel. The repair rounds and the ECO therefore route
every net again (``GCP_FIX_ROUTER`` and ``ECO_ROUTER`` set to full), and the
held-wire router stays in the flow as an option.

A first version of that full routing (commit ``5392e9e``) read the patched
database in a session of its own and ran a fresh global route and detailed
route over the old wires. It ended with 363 violations (332 shorts, 30 metal
spacing, 1 cut short), many of them against VPWR and VGND, and no check
stopped it. The round now routes in its own session from the incremental
global routes that it started before its edits, as the repair stage did
before run 13, and fails on any violation left (commit ``c4adf9b``).

First repair round
------------------

::

    fix round 1: 50 slew pins over the limit, 147 over 90%, 0 capacitance pins, setup 0.256 ns, hold 0.072 ns
    slew drivers upsized: 17, repeaters: 0
    fix cells: 17 new or resized, 17 moved or resized in all, 34 nets routed again

The round's full routing took up every net again. Its detailed route
reached 0 violations after about 45 minutes at seven threads, and the
antenna rounds then inserted 130 and 9 diodes, each followed by another
detailed route of nearly every net (65 minutes for the round). The second
round's own extraction read:

::

    fix round 2: 0 slew pins over the limit, 39 over 90%, 0 capacitance pins, setup 0.278 ns, hold 0.070 ns
    slew drivers upsized: 2, repeaters: 0

So the first round cleared every slew pin over the limit, and setup rose
from +0.256 to +0.278 ns. The second round first went on to upsize two
drivers over 90% of the limit and route every net again. A round now edits
only where a limit is missed, and then repairs every pin over 90% of it
(commit ``5f5786a``), since a full routing for pins within the limit moves
other slews and slacks as much as it gains. The stage was run again from
the routed database with that rule, and round 1 gave the same edits, the
same 130 and 9 diodes and the same second-round figures as above, which
then ended the stage (3,698 s):

::

    fix round 2: 0 slew pins over the limit, 39 over 90%, 0 capacitance pins, setup 0.278 ns, hold 0.070 ns
    fix round round2: within
    fix: 2 round(s), result within, 34 nets routed again

The net comparison of the repaired database against the routed one lists
35,026 nets whose wires changed: 33 of the 34 touched nets, 72 nets of new
diodes and 34,921 nets that no edit touched. Both supply nets keep their
wiring.

Sign-off of the base
--------------------

Run 13 was finished with the scripts of commit ``5f5786a`` (placement as in
``11ea3a0``) and signed off with its views in place of run 12's.
``signoff run signoff/gcp.toml -j 7 --record`` ended SIGNOFF PASS with 30
checks, and the release run with 31. The own checks pass: scan shift (1,668,
1,668, 1,667 and 1,667 registers), routing, the SRAM clock windows at ss and
ff, utilisation (46.4%) and the hand-off SDC check (func and shift at ss and ff).

==========================================  ==========  ==========
figure                                      run 12      run 13
==========================================  ==========  ==========
setup at ss (C3 read, bank 1 to lane 2)     +0.122 ns   +0.278 ns
hold at ss, tt, ff                          +0.338,     +0.392,
                                            +0.150,     +0.144,
                                            +0.078 ns   +0.066 ns
shift setup at ss                           +6.564 ns   +6.697 ns
port registers from the mean arrival        0.396 ns    0.369 ns
worst slew at ss                            0.488 ns    0.477 ns
power                                       121.1 mW    122.0 mW
==========================================  ==========  ==========

Revision 1 routed again in full
-------------------------------

Revision 1 was made on run 13's base with the ECO stage as committed, which
routes every net again after the patch. The patch's worst path read
+0.293 ns at ss after six sizing rounds on placement estimates, and -0.088 ns
(``c1_valid_reg`` to ``u_arb.served[0]_reg``) in the stage's own extraction
after the full routing, which took 64 minutes and added 128 diodes. The net
comparison against the base lists 28,735 nets changed that the patch did not
touch. No sign-off was run on it, since the stage's own timing already
misses setup. This is the cost of routing every net again that the review
of release 1.0 named: the full routing undoes the base's closure near the
patch, and no stage repairs it afterwards.
