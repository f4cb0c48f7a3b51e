Run 14: repeatable builds and repairs that keep the untouched wires
===================================================================

Run 14 builds the base with the scripts of commit ``35d103b``. Two changes
from run 13 matter here. Placement destroys the scan_out ties in order of
name, so that two builds hand out the same instance ids (run 13 record). The
repair stage routes only the nets that it changes, with the held-wire router,
and every other net keeps its wires. Synthesis and the floorplan are run
13's, whose databases are equal in both builds. A second build of the same
commit in another folder (the repeat build) ran beside it.

Second build
------------

Both builds ran from the floorplan through the repair stage and finishing at
seven threads, each in its own folder, partly side by side with other runs.

=====================  =====================  =====================
database               run 14                 second build
=====================  =====================  =====================
``place.odb``          ``db813efdecc19f68``   equal
``clock.odb``          ``17d6c2921b70c69c``   equal
``global_route.odb``   17,264 bytes differ    same DEF and guides
``route.odb``          ``1a7dbfc57229155a``   equal
``fix.odb``            ``c8dd79653f4c4cf2``   equal
``final.odb``          ``bf0d6649a082966c``   equal
``final.def``          ``706a2707b3d4ecc0``   equal
``final.v``            ``800e8926cb36f5df``   equal
``final_pg.v``         ``a0baafb2a86703e3``   equal
``final.gds``          ``f05c9f6790658f59``   equal
=====================  =====================  =====================

(md5 for the databases up to ``route.odb``, sha256 from ``final.odb`` on,
first 16 digits.) The global-route databases differ in 17,264 bytes that
neither the DEF nor the routing guides show, and the detailed router gave
the same database from both. The extraction files differ only in their
``*DATE`` line. The GDS written by KLayout carried the time of writing in its
library and cell headers, so two GDS files of one layout differed in 3,048
bytes while KLayout's layout comparison found their content equal. The GDS
is now written without timestamps (commit ``33042de``), and both builds then wrote the same GDS bytes.

Why the held-wire router did not converge
-----------------------------------------

The router is given a scratch database read from the patched DEF, with every
held net made special and its wires turned into special wires. On run 13's
first repair round (17 upsized drivers, 34 nets) it had left 3 to 40
violations in every configuration. A look at the violations of one more run
with the committed script (every net held, one attempt) found two causes.

Pin access does not see special wires. Its via checks skip every wire shape,
so an access point can lie under a held wire. The input pins of the moved
buf_4 and buf_6 cells have a single met1 track, and on four of them a held
met1 wire runs along that track across the whole pin. Eleven of the twelve
violations were met1 shorts of the access via's pad against those wires:

::

    Short met1 (1355.245, 869.14) - (1355.535, 869.28)   net16475 against _056335_
    Short met1 (1890.685, 820.18) - (1890.975, 820.32)   net14807 against exponent_c4[0]

Releasing the net that a violation named only moved the short to the next
held wire over the same pin, which is what the four configurations of run 13
show.

The router also reads a special wire of shape NONE as a path and adds half
its width at both ends, so every held segment stood 70 nm past its real end
on met1 and met2. The other violations were spacing markers at the corners of
held wires that stop exactly that far short of the wire's real end (held
net15284 ends at y 839.22, the marker is (1120.72, 839.02) - (1120.86,
839.15)). By the real geometry these gaps are legal. Every wider release
routed more nets next to held wires and gave more of them. No sign-off rule
check was run on those trial layouts, so the markers are judged by their
geometry alone.

The router now releases a held net when one of its shapes lies within the
layer's spacing of a changed cell's signal pin, or of the pad of an access via
on a track over such a pin, and creates the held wires with shape
BLOCKAGEWIRE, which the router keeps at their real size (commit
``35d103b``). On run 13's first repair round:

=====================================  ======  ========  ==========  ======
held-wire router                       nets    diodes    violations  time
=====================================  ======  ========  ==========  ======
committed, every net held              34      n/a       12          213 s
committed, 2 um release                253     n/a       26, 49      stopped
pin-access release only                59, 86  n/a       2, 14       stopped
pin-access release, real-size wires    59      1         0           748 s
real-size wires, 2 um release          253     65        0           1282 s
=====================================  ======  ========  ==========  ======

The net comparison of the routed database with pin-access release and
real-size wires against the round's start passes: 77,605 nets unchanged, 56
changed, all of them routed by the round, and both supply nets keep their
wiring. Given only the 34 listed nets as touched, the same comparison fails
on 22 nets, as it should.

Repair stage
------------

::

    fix round 1: 61 slew pins over the limit, 166 over 90%, 0 capacitance pins, setup 0.246 ns, hold 0.074 ns
    slew drivers upsized: 22, repeaters: 0
    held route: 74 nets routed (44 listed, 30 held nets released), 77586 held, 3 diodes added, 374 s in the router, 0 violations (416 s in all)
    fix round 2: 0 slew pins over the limit, 0 over 90%, 0 capacitance pins, setup 0.279 ns, hold 0.074 ns
    fix round round2: clean

The stage took 677 s, against 3,698 s for run 13's stage with one full
routing, and added 3 diodes instead of 139. The net comparison of the
repaired database against the routed one passes: 77,591 nets unchanged and
70 changed, all of them touched by the round.

Revision 1 with the held-wire router
------------------------------------

The router was also given the patch of run 13's revision 1 (168 nets, 89
changed cells) against run 13's final database. It released 186 held nets
over two attempts and ended with 0 violations and 7 diodes (2,119 s). The
patch's worst path then reads -0.191 ns at ss in the ECO stage's own
extraction (``c1_valid_reg`` to ``u_arb.served[0]_reg``), against +0.293 ns on
placement estimates before routing and -0.088 ns after run 13's full routing.
Most of the path is a chain of 23 buffers that setup repair placed on a
takeover net before routing. So the ECO needs repair rounds after its
routing, as the base has. The base's repair stage run on that routed
database first stopped with a segmentation fault inside setup repair
(``grt::GRouteDbCbk::instItermsDirty`` under ``odb::dbInst::swapMaster``).
The resizer's moves call into the incremental global router, which the
round had started only for full routing. With the incremental global route
started in every round (commit ``f40bcf5``), the same round sized 9 cells and
read +0.039 ns at ss before routing. Run 14's repair stage, run again with
that change, wrote the same database (md5 ``c8dd79653f4c4cf2``).

The whole repair stage was then run on the routed patch in a folder of its
own. Its first round sized 9 cells (+0.039 ns before routing), and the
held-wire router routed 46 nets with 0 violations in 227 s. The second
round's extraction read -0.245 ns at ss and 4 slew pins over the limit, so
the sizing on extracted wires did not hold once the resized cells' nets were
routed again. The worst endpoint of every round was the setup check of
``u_arb.served[0]_reg`` from ``c1_valid_reg``, through the chain of 23
buffers (the record first named a recovery check of ``tag_value[58]_reg``,
which heads each round's report with +5.5 ns, as the worst endpoint; the
rounds' reports read in full give the setup check), and the next was
``u_regs.beam_count[28]_reg`` (-0.136 and -0.125 ns in rounds 2 and 3):

=====  ==================  ==============  ==========================
round  extracted, at ss    sized, at ss    edits
=====  ==================  ==============  ==========================
1      -0.191 ns           +0.039 ns       9 cells, 46 nets routed
2      -0.245 ns           +0.068 ns       16 cells, 1 repeater
3      -0.329 ns           not used        stopped
=====  ==================  ==============  ==========================

Each round's sizing, on the extraction with placement estimates for the
nets that it changed, was undone by the held routing of those nets, and the
stage was stopped after the third round's extraction as not converging.
The ECO stage did not run the repair rounds, and revision 1 was not built
on run 14 at that point (see Revision 1 on run 14 below).

Sign-off of the base
--------------------

Run 14 was finished, written to GDS and given its hand-off views, which
replace run 12's under views/rev0. ``signoff run signoff/gcp.toml -j 7
--record`` ended SIGNOFF PASS with 30 checks. The release run ended SIGNOFF
PASS with 31 checks, once on the GDS with timestamps and once on the GDS
written without them (commit ``f1e380f``). The own checks pass: scan shift (1,668, 1,668,
1,667 and 1,667 registers), routing, the SRAM clock windows at ss and ff
(nearest bank 1 clk0, 0.322 ns inside its late edge at ss), utilisation
(46.4%) and the hand-off SDC check (func and shift at ss and ff, 211 ports
equal to the sign-off way).

==========================================  ===========  ===========
figure                                      run 13       run 14
==========================================  ===========  ===========
setup at ss                                 +0.278 ns    +0.278 ns
C3 read at ss (bank 1 to lane 2)            +0.278 ns    +0.369 ns
hold at ss, tt, ff                          +0.392,      +0.393,
                                            +0.144,      +0.151,
                                            +0.066 ns    +0.065 ns
shift setup at ss                           +6.697 ns    +6.699 ns
port registers from the mean arrival        0.369 ns     0.341 ns
worst slew at ss                            0.477 ns     0.481 ns
diodes added by the repair stage            139          3
repair stage run time                       3,698 s      677 s
==========================================  ===========  ===========

Run 14's worst setup path at ss is ``read_address[0]_reg`` to
``u_regs.miss_count[29]_reg`` (+0.278 ns).

Revision 1 on run 14
--------------------

The chain of 23 buffers came from the ECO stage's first setup repair, which
worked on the new cells with every base cell held and with buffering free.
Its log shows the worst path at ``u_regs.beam_count[30]_reg`` (-0.738 ns),
and the repair put 24 buffers in, most of them in a row on the net from
``_075554_`` to ``eco_23``: each isolated the load of ``eco_23`` from the
critical loads of the net before it, and all 23 lie within 72 um of
``_075554_``. The path to ``u_arb.served[0]_reg`` then carried about 5 ns of
buffers. This first repair now sizes only (``-skip_buffering``, commit
``630a2b6``); the rounds after it, which free the base's combinational cells
on the patch's paths, keep their cap of 0.05% of buffers.

The ECO stage of commit ``630a2b6`` ran on run 14's final database at seven
threads (``make eco-layout``, 1,371 s):

==============================================  ==================
step                                            result
==============================================  ==================
patch                                           24 cells, 5 gates
                                                without loads
                                                removed
slew repair of the new nets                     11 buffers
first setup repair, sizing only                 -0.729 ns at ss
                                                through the patch
round 1 (56 base cells free)                    +0.075 ns, 8 base
                                                cells resized
round 2 (46 free)                               +0.379 ns, 9
round 3 (43 free)                               +0.507 ns, 12
                                                resized, 12 moved
held-wire router, attempt 1                     190 nets, stopped
                                                on violations next
                                                to 26 held nets
held-wire router, attempt 2                     216 nets, 0
                                                violations, 3 diodes
                                                on 2 nets
routed patch, the stage's own extraction        +0.218 ns at ss,
                                                hold +0.074 ns at ff
==============================================  ==================

The router took 1,007 s of the stage. The worst routed path through the
patch runs from ``gen_lane[1].u_front.c1_hit_reg`` through the stall logic
to ``u_regs.beam_count[28]_reg``, and the path to ``u_arb.served[0]_reg``
is no longer among the five worst. No slew or capacitance pin is over its
limit, so the stage needs no repair round after its routing on this base.

The net comparison first failed on the five nets of the removed gates
(``_000081_``, ``_000116_``, ``_045605_``, ``_045817_``, ``net15049``): the
stage had destroyed them without listing them. It now writes them to
``removed_nets.txt`` and the comparison takes them with the routed nets
(commit ``630a2b6``). The stage was run again with that change and gave the
same patch, routing and counts, and the comparison passed: 77,480 of 77,697
nets unchanged, 217 with changed wiring, all of them routed or removed by
the stage, no supply net changed, 84 fill cells added and 94 removed. The
stage counts 38 cells added (24 patch, 11 buffers, 3 diodes), 12 moved, 12
resized and 5 removed.

The own routing check of revision 1 first failed on the held router's
last log: the antenna repair after detailed routing routes its diodes'
nets globally again, after the log's congestion report. The check now reads
that log up to the end of global routing as the global-route log, as the
base's global-route stage writes its own, and the router's rule-check report
for the markers (commit ``3f429d4``). It then passed: no congested tile, 0
markers, all 1,067 connected SRAM pins reached, 0 macro pins without access.

``signoff run signoff/gcp_eco.toml -j 7 --record`` on this layout ended
SIGNOFF PASS with 31 checks; [frozen] passes all eight items (pins, pin
order, outline, clock tree, placement, met5, via4 and the except list). The
release run (``--release``, at commit ``3f429d4``) ended SIGNOFF PASS with 32
checks, the record's 22 figures among them.

==========================================  =============  ==============
figure                                      revision 1,    revision 1,
                                            run 12 (1.0)   run 14
==========================================  =============  ==============
setup at ss                                 +0.100 ns      +0.217 ns
hold at ss, tt, ff                          +0.343,        +0.393,
                                            +0.153,        +0.151,
                                            +0.080 ns      +0.065 ns
shift setup at ss                           +6.558 ns      +6.699 ns
port registers from the mean arrival        0.392 ns       0.341 ns
clock-pin slew at tt                        114.2 ps       115.9 ps
worst slew at ss                            not recorded   0.481 ns
cells added and moved (sign-off's count)    54             47
nets routed again (sign-off's count)        all            217
antenna diodes added by the ECO             86             3
power                                       121.1 mW       122.0 mW
==========================================  =============  ==============

The own checks on revision 1 pass: routing, the SRAM clock windows at ss
and ff (nearest bank 1 clk0, 0.318 ns inside its late edge at ss; at ff
lane 3's pattern table clk0, 0.175 ns inside), scan shift through the four
chains, the latency and stall checks on the patched sources (11 cycles; 751
and 161 stall cycles), ``make eco-proof`` (68.6 s, no endpoint undecided)
and the hand-off SDC check (func and shift at ss and ff, 211 ports equal to
the sign-off way).

C3 read at each stage
---------------------

``make c3-report`` (``scripts/c3_report.tcl``) times
the C3 read of each bank at ss on run 14's databases: after global routing
on global-route estimates (the database routed globally again in the
script's own session), after detailed routing and after the repair stage on
the repair rounds' extractions, and in revision 1 on the ECO stage's
extraction. Bank 1's read to ``gen_lane[2].u_lane.in_elev[11]_reg`` is the
worst C3 read at every routed stage; after global routing it is bank 1's
read to lane 3.

================  ========  ========  ========  ========  ===============
stage             bank 0    bank 1    bank 2    bank 3    block worst
================  ========  ========  ========  ========  ===============
global route      +1.446    +0.272    +1.206    +0.731    +0.101 ns
detailed route    +1.294    +0.377    +1.179    +0.693    +0.246 ns
repair stage      +1.295    +0.370    +1.176    +0.689    +0.279 ns
revision 1        +1.297    +0.368    +1.184    +0.685    +0.218 ns
================  ========  ========  ========  ========  ===============

(slack in ns at ss.) Sign-off reads bank 1's C3 read at +0.369 ns in the
base. The global-route stage's own report gave +0.145 ns as the block's
worst setup; the script's session, which routes the stage's database
globally again without the stage's repairs in memory, reads +0.101 ns (its
worst path was not read). The script
fails on a missing extraction (seen with a misnamed SPEF).

Clean checkout
--------------

``make signoff THREADS=12`` ran in a fresh clone with an empty home
folder, started at commit ``630a2b6`` and fast-forwarded to ``45f4afc`` at
21:08, while the base's sign-off ran and before the revision 1 part began.
The commits between them change no file that the base's stages, its
sign-off or its own checks read: they carry revision 1's views, record and
except list, the ECO stage's comment, the make rules of revision 1's checks
and documents. It ran beside the ECO runs of this record.

Every layout stage came back byte for byte. Synthesis, placement, the
clock tree, global and detailed routing, the repair stage (two rounds,
74 nets routed by the held-wire router, 3 diodes) and finishing gave the
same databases as run 14, and revision 1's stage the same as its second and
third runs here:

=================  ====================  ====================
file               base                  revision 1
=================  ====================  ====================
``final.odb``      ``bf0d6649a082966c``  ``ff927dfe89aebcdc``
``final.def``      ``706a2707b3d4ecc0``  ``f016bfee12f88747``
``final.v``        ``800e8926cb36f5df``  ``873632c8c480d94e``
``final_pg.v``     ``a0baafb2a86703e3``  ``578360e488440a59``
``final.gds``      ``f05c9f6790658f59``  ``e557e8643eac393a``
=================  ====================  ====================

(sha256, first 16 digits; equal in run 14, in the clean checkout and, for
the base, in the second build, and for revision 1 in the stage's second and
third runs.) The stages took: synthesis 47 s, placement 444 s, clock tree
127 s, global route 468 s, detailed route 2,745 s, repair stage 545 s,
revision 1's stage 1,290 s.

``signoff run signoff/gcp.toml -j 12`` ended SIGNOFF PASS with 31 checks,
the record of run 14 among them (21 figures), and ``signoff run
signoff/gcp_eco.toml -j 12`` SIGNOFF PASS with 32, its record (22 figures)
and [frozen] among them; the committed views of both revisions equal the
rebuilt ones. Every own check passed: latency, stall reach and the
four-state reset run, scan shift through both revisions' chains, routing,
the SRAM clock windows at ss and ff and utilisation, the hand-off SDC checks
of both revisions at ss and ff, the latency and stall checks on the patched
sources, and ``make eco-proof`` (75.1 s against the base synthesis, 73.4 s
against the layout netlist, no endpoint undecided). ``make signoff`` ended with
exit status 0 after 11,449 s (3 h 11 min), against 5 h 19 min and exit
status 1 for the clean checkout of release 1.0.
