Run 15: release 1.1, the clock power given back
===============================================

Run 15 is the base of release 1.1. It takes release 1.0.1's outline, pins,
pin order, macros and register map, and changes three things that the power
split of run 14 pointed at (design review, Review of release 1.0.1 for
power):

- each of the 18 SRAM clock pins is gated by its port's enable (RTL commit
  ``8f97117``; the plan, SRAM port clocks);
- the clock trees have two levels of local drivers, with the clock gates
  one level above their registers (commit ``54cde25``; the plan, Clock
  trees);
- the decap target is 960 pF, from the logic power predicted on run 15's
  global route (commit ``0cb1955``; the plan, Power grid and decap).

Revision 1 is then taken again on run 15, through an ECO stage that now ends
with the base's repair rounds on the routed patch (commit ``959bfe9``).

Run 15 was first built with the scripts of commit ``0cb1955`` on a machine
that was then replaced, before its sign-off had ended, and its databases
were lost with it. It was built again from synthesis with the scripts of
the release commit, whose base stages up to detailed routing read the same
files. Up to detailed routing every figure of this record was read in both
builds; the figures from the repair stage on come
from the second build. Run times aside, the figures of both builds that
were read agree. The stage logs are under ``build/gcp`` and are not
committed.

Power split of run 14
---------------------

``make power-split`` splits a sign-off run's power, from its report and its
per-instance power at tt over the workload, into each SRAM, the clock network
by level, the registers' clock pins, the registers and the logic, with no
residual. Run 14's split is committed beside this record:

===========================================  ========  ==========
part                                         cells     mW
===========================================  ========  ==========
SRAMs (typical view)                         9         33.733
SRAMs (``macro_mw``, 6 mW each)              9         54.000
clock input buffers and trunk                474       11.808
clock gates and their copies                 1,947     5.221
local drivers                                296       1.993
delay cells                                  875       2.158
registers' clock pins                        6,671     5.519
registers, clock pins aside                  6,671     0.568
combinational cells                                    6.964
total                                                  121.964
===========================================  ========  ==========

The clock network without the registers' clock pins is 21.180 mW, equal to
the sign-off's ``clock_power_mw``. The 18 SRAM clock pins clocked a
deselected port in 248,449 of the workload's port-cycles, 28.919 mW of the
SRAMs' 33.562 mW on their clock pins: port 0 of each terrain bank in 96.8%
of the cycles and port 1 in 91 to 92%, both ports of the return buffer in
87.5%, the pattern SRAMs' ports in 73.3 and 74.9%.

Trial on run 14's placement
---------------------------

The two-level structure was first built on run 14's placed database (its
clock stage only, then global routing) in a scratch folder. Its trunk
reached 571 group drivers of core_clk, against about 2,400 local drivers in
run 14, and it read +0.167 ns of setup at ss after global routing, against
run 14's +0.145 ns. It was judged on those two figures and on its gating
checks. Its clock power was not predicted before the full layout, and the
trial's databases were lost with the machine; the first prediction was made
on run 15's global route (below).

The trial was made again after run 15's sign-off, as ``make clock-trial``
(commit ``56ce0f3``, after the release commit; it runs the clock stage and global route
of ``6832041``, whose stage scripts it leaves unchanged, on the placement of
``45f4afc``): run 14's
placement rebuilt at 7 threads (+0.233 ns at ss, as in run 14; its
``place.odb`` sha256 ``4986ee1fa01dcfa8`` differs from run 14's
``db813efdecc19f68``), then the clock stage (+0.614 ns, 203 gates and 295
copies, 571 core_clk trunk sinks) and global routing (+0.167 ns at ss,
hold +0.090 ns at ff, no overflow). Made twice, once by hand and once
by the make target, it gave the same placed and clock databases and the
same figures; the global-route databases differ, as in the second builds
of runs 14 and 15. Run 14's
workload activity was lost with its sign-off folder, so the prediction
takes run 15's (the same workload on the 1.1 netlist): 10,930 clock-network
pins were named in it, 882 took an activity propagated from named pins and
1,525 the clock port's. Its register clock pins read 6.193 mW, 12% above
run 15's sign-off; the activities that the file did not name count in
that, but how much of it they make was not measured. ``make power-predict`` on the trial's global route, in mW
(committed as the trial's prediction beside this record):

=========================================  =========  ==========  ===========
part                                       trial      run 15 GR   run 15
                                                                  sign-off
=========================================  =========  ==========  ===========
input buffers and trunk                    6.566      6.854       6.530
clock gates and copies                     1.746      1.648       1.628
buffers below the clock gates              1.437      1.039       0.942
free local drivers                         2.199      2.079       1.896
delay cells                                0.578      0.629       0.555
clock network without register clock pins  12.527     12.250      11.550
=========================================  =========  ==========  ===========

The middle column is the same prediction on run 15's global route with run
15's own activity (committed beside this record as run 15's global-route
prediction); with run 14's activity it gave 12.3 mW (below). The trial
predicts 12.527 mW, so the clock power target of the release is at most
15.885 mW (25% below run 14), at most the trial's 12.527 mW, and at most
the 12.3 mW of run 15's global route; run 15 signed off at 11.550 mW,
under all three. The trial's prediction was written after the full layout,
not before it as the plan's order asked.

Stages of run 15
----------------

=====================================  ===================  ===================
figure                                 run 14               run 15
=====================================  ===================  ===================
synthesised cells (without buffers)    63,770               63,982
clock gates in the netlist             203                  221
placement: setup at ss                 +0.233 ns            +0.184 ns
clock stage: setup at ss               +0.519 ns            +0.749 ns
gates and their copies                 1,947                527
leaf buffers (local drivers)           278                  2,271
group buffers (free groups)                                 75 core, 8 ring
delay cells                            875                  206
trunk buffers                          474                  257
trunk sinks                            about 2,400          602 core, 8 ring
global route: setup at ss              +0.145 ns            +0.463 ns
global route: hold at ff                                    +0.084 ns
global route: overflow                 0                    0
C3 read at ss after global route       +0.272 ns            +0.468 ns (bank 3)
detailed route: violations, antennas   0, 0                 0, 0
repair stage: setup, hold              +0.278, +0.065 ns    +0.523, +0.065 ns
C3 read at ss after the repair stage   +0.370 ns            +0.523 ns (bank 3)
=====================================  ===================  ===================

Run 15's stage run times at 7 threads, in the first build and in the
second (which shared the machine with other runs): placement 615 and 642 s,
clock 145 and 131 s, global route 531 and 571 s, detailed route 2,715 and
3,532 s (three antenna rounds), repair stage 637 and 894 s.

The repair stage's rounds:

::

    round 1: 59 slew pins over the limit; 15 drivers upsized, 1 repeater;
             held route 68 nets (37 released), 25 diodes
    round 2: 18 slew pins over the limit; 7 nets routed, 15 diodes
    round 3: clean; setup +0.523 ns at ss, hold +0.065 ns at ff

The net comparison of the repaired database against the routed one passes.

Clock structure
---------------

``make clock-report`` on run 15's clock stage, at each corner on placement
wires (insertion delay from the clock port to the registers' clock pins,
minimum, mean and maximum):

======  =========================  ==============
corner  insertion delay (ns)       spread
======  =========================  ==============
ss      4.351 / 4.688 / 5.095      0.744 ns
tt      2.506 / 2.692 / 2.926      0.420 ns
ff      1.720 / 1.854 / 2.011      0.291 ns
======  =========================  ==============

Run 14's clock stage read 4.011 / 4.323 / 4.810 ns at ss. The second level
adds about 0.36 ns of mean insertion at ss. Gated registers arrive on
average 0.10 ns after free ones at ss (4.704 against 4.607 ns), within the
port-register window. The clock-pin slew stays at or under 118 ps at tt. The
SRAM clock pins arrive 0.981 ns early to 0.081 ns late against the register
mean at ss, the terrain banks 0.54 to 0.98 ns early as the plan wants them.

``make gating-report`` lists each enable's clock-gating setup check at ss.
On run 15's clock stage the least was +1.186 ns (the output queue's gate
``u_decide.gen_queue[0]``), and the port gates had +2.009 ns at least (bank 2,
port 0). Run 14's sign-off databases had read +1.336 ns (base) and +1.332 ns
(revision 1) at least, and the stall-enabled gates of the front ends +3.886
and +2.656 ns, so every gate was moved one level up.

Clock power predicted
---------------------

``make power-predict`` on run 15's global route, with run 14's workload
activity (run 15's own activity exists only once it is signed off), gave
12.3 mW for the clock network without the registers' clock pins: trunk
6.854, gates and copies 1.689, buffers below the gates 1.039, free local
drivers 2.079 and delay cells 0.629 mW. The same prediction on run 14's
clock stage came within 0.25 mW of its sign-off, but run 14's global-route
parasitics read 4.6% heavier than its sign-off's. So the release's target for
the clock network is at most 12.3 mW, and at least 25% below run 14's 21.180
mW (15.885 mW).

Sign-off of the base
--------------------

``signoff run signoff/gcp.toml -j 7 --record`` on run 15 ended SIGNOFF PASS
with 30 checks. The build's stage inputs are those of commit ``e8ff320``,
equal to those of the release commit ``6832041``. The split of its power
(written by ``make power-split`` and committed beside this record as run 15's power split):

===========================================  ========  ==========  ==========
part                                         cells     run 15 mW   run 14 mW
===========================================  ========  ==========  ==========
SRAMs (typical view)                         9         5.450       33.733
SRAMs (``macro_mw``, 6 mW each)              9         54.000      54.000
clock input buffers and trunk                332       6.530       11.808
clock gates, copies and SRAM port gates      545       1.628       5.221
buffers below the clock gates                1,992     0.942       0
free local drivers                           279       1.896       1.993
delay cells                                  206       0.555       2.158
registers' clock pins                        6,671     5.520       5.519
registers, clock pins aside                  6,671     0.577       0.568
combinational cells                                    6.902       6.964
total                                                  83.999      121.964
===========================================  ========  ==========  ==========

The clock network without the registers' clock pins is 11.550 mW, equal to
the sign-off's ``clock_power_mw``: 45.5% below run 14's 21.180 mW and under
the 12.3 mW predicted on run 15's global route. The prediction read 0.75 mW
high, about what the global route's heavier parasitics give. The SRAMs'
typical view fell by 28.3 mW, the deselected-port energy that P1 counted.
The registers' clock pins and the logic hardly moved, as P3 expected.

=========================================  ===========  ===========
figure                                     run 14       run 15
=========================================  ===========  ===========
setup at ss                                +0.278 ns    +0.523 ns
hold at ss, tt, ff                         +0.393,      +0.387,
                                           +0.151,      +0.140,
                                           +0.065 ns    +0.065 ns
shift setup at ss                          +6.699 ns    +6.770 ns
port registers from the mean arrival       0.341 ns     0.453 ns
clock-pin slew at tt                       115.9 ps     116.8 ps
worst slew at ss                           0.481 ns     0.503 ns
IR drop (estimate)                         0.051%       0.034%
utilisation                                46.4%        45.9%
timed endpoints                            37,089       34,286
=========================================  ===========  ===========

The worst setup path at ss is bank 3's C3 read, from the macro's falling
edge to ``gen_lane[2].u_lane.in_elev[3]_reg`` (+0.523 ns): the bank's clock
comes from its port gate, one group driver ahead of the registers, and the
path then runs through four repeaters across the macro row (the worst paths
are in the base's timing excerpt, committed beside this record). The port-register window is nearer its
limit than in run 14: ``u_decide.ret_valid_q_reg`` arrives 0.453 ns before
the mean at ss. The repair stage pads a port register's clock only from 0.35
ns early in its own extraction, which reads such registers about 0.1 ns
later than sign-off (run 08), so it left this one alone.

The own checks pass: latency (11 cycles), stall reach, the four-state reset
run, scan shift (1,668, 1,668, 1,667 and 1,667 registers), routing, the
SRAM clock windows at ss and ff (nearest at ss bank 3 clk0, 0.477 ns inside
its late edge; at ff the pattern SRAM of lane 3, clk0, 0.221 ns inside its
late edge), utilisation (45.9%, band 45 to 47%) and the hand-off SDC check
(func and shift at ss and ff, 211 ports equal to the sign-off way).
``make check-clocks-fault`` fails as it must: the two delay cells in front
of bank 1's read-write clock pin make it late (read setup -0.690 ns), and
the four on bank 2's port gate enable make that pin early by the gate's
setup check (-1.775 ns).

``make clock-report`` on the final database with the sign-off's
extractions (arrivals with the sign-off's 5% late derate): insertion delay
4.270 / 4.829 / 5.307 ns at ss (spread 1.037 ns), 2.401 / 2.697 / 2.954 ns
at tt (0.554 ns) and 1.584 / 1.774 / 1.936 ns at ff (0.353 ns); gated
registers 0.157 ns after free ones at ss on average; clock-pin slew at most
117 ps at tt. ``make gating-report`` at ss: least +0.906 ns (the output
queue's gate 0), port gates +1.277 ns at least (bank 2, port 0), the front
ends' stall-enabled gates +3.173 ns at least.

Revision 1 on run 15
--------------------

``make eco-layout`` on run 15's final database (1,302 s at 7 threads): 26
patch cells and 17 buffers added, 8 base cells on the patch's paths resized
(4 of them moved), 12 gates without loads removed; the patch's sizing ended
at +0.518 ns at ss on its estimates. The held-wire router routed 198 nets
(117 listed, 81 held nets released, every one of them because a held wire
lay on a changed cell's pin access; none for a pin without an access point
or in the way of a violation) with 4 antenna diodes and 0 violations. The
repair rounds that now follow the routing judged the routed patch within
every limit in their first round (0 slew pins over the limit, 21 over 90%,
0 capacitance pins, setup +0.273 ns at ss, hold +0.065 ns at ff), so no net
was routed again. The net comparison against the base passes.

``make eco-fix-fault`` gives the same rounds a copy of the routed patch in
which the ten first buf_12 and buf_16 by name are buf_1, with no editing
round: its round read 163 slew pins over the limit and 4 capacitance pins,
and the judging round failed the rounds, as it must.

``signoff run signoff/gcp_eco.toml -j 14 --record``, run at commit
``7a11d03``, whose checked files equal the release commit's, ended SIGNOFF
PASS with 31 checks, [frozen] among them, and 47 ECO cells by sign-off's count (at
most 150). Setup at ss is +0.272 ns, on the stall path from
``gen_lane[0].u_front.c1_hit_reg`` to ``u_regs.beam_count[28]_reg`` (run 14's
revision 1: +0.217 ns on the same path; revision 1's timing excerpt); hold
+0.387, +0.140 and +0.065 ns at ss, tt and ff; power 84.005 mW with the
clock network at 11.551 mW (revision 1's power split, committed beside this record). ``make
gating-report`` on it reads +0.406 ns at least, on bank 2's read-write port
gate, whose enable now carries the patch's grant logic; the front ends'
stall-enabled gates read +2.271 ns at least. The own checks pass:
``eco-own-checks``, ``eco-checks`` (routing, clock windows at ss and ff,
scan shift), ``eco-proof`` and the hand-off SDC check (func and shift at ss and ff, 211 ports equal to the sign-off way).

Worst paths
-----------

From the sign-off runs' reports (``make timing-excerpts`` keeps each path in
full in the timing excerpts committed beside this record):

::

    base, func, ss: gen_bank[3].u_bank.u_macro (falling edge)
                    -> gen_lane[2].u_lane.in_elev[3]_reg/D          +0.523 ns
      clock: 7 tree stages to gen_bank[3].u_bank.u_rw_gate.u_icg/GCLK at
      10.297 ns; data: dout0[19] at 10.743 ns, four repeaters, 15.875 ns;
      capture: gated_leaf_1940 at 17.050 ns, setup 0.470 ns
    base, func, ff: backscatter_table[432]_reg -> backscatter_table[458]_reg
                    (lane 3)                                         +0.065 ns
    revision 1, func, ss: gen_lane[0].u_front.c1_hit_reg
                    -> u_regs.beam_count[28]_reg/D                  +0.272 ns
      the stall path through the patch's grant logic, 30 of its lines
      left out in the excerpt; capture at 17.118 ns, setup 0.646 ns
    both, shift, ss: core_rst_n -> gen_lane[1].u_lane.backscatter_table[336]_reg
                                                                     +6.770 / +6.769 ns

C3 reads
--------

``make c3-report``: +0.468 ns after global routing (bank 3; the block's
worst setup there +0.388 ns), +0.523 ns after detailed routing, +0.523 ns
after the repair stage and +0.524 ns in revision 1, at ss.

Release runs
------------

``signoff run --release`` on run 15, with the sign-off record committed
(commit ``6832041``), ended SIGNOFF PASS with 31 checks for the base (the
record compared, 21 of 21 figures within its bounds) and 32 for revision 1
(22 of 22). Both ran side by side at 4 jobs each.

Second build and clean checkout
-------------------------------

``make signoff THREADS=12`` ran twice in a clean clone of commit
``6832041``, with an empty home folder. The first (started at 05:35 UTC,
beside the release runs above) lay in a folder without the locked files
beside it and was stopped during the sign-offs. The second
(started at 08:39 UTC on the next day, in a clone beside the locked files,
held at ``6832041`` from start to end) ran to its end. Their databases
against run 15's (sha256, first 16 digits):

==========================  ====================  ================  ================
database                    run 15                first clean run   second clean run
==========================  ====================  ================  ================
``place.odb``               ``457daacddc9252a7``  3 cells mirrored  3 cells mirrored
``clock.odb``               ``19dc3d6db8199422``  equal             equal
``global_route.odb``        ``6d52269a6ef68dda``  differs           equal
``route.odb``               ``98d633a6e6d8a863``  equal             equal
``fix.odb``                 ``724250c5481ce419``  equal             equal
``final.odb``               ``e5da9ebe326194d7``  equal             equal
``final.def``               ``db077e8fcc90b85c``  equal             equal
``final.v``                 ``80c5f320e023b928``  equal             equal
``final_pg.v``              ``6efa7145ea3a6e17``  equal             equal
``final.gds``               ``eb01fce59b2a3328``  equal             equal
revision 1 ``final.odb``    ``3757fc63c4f498b8``  equal             equal
revision 1 ``final.def``    ``302c910841bd280f``  equal             equal
revision 1 ``final.v``      ``b8f6ee497cd9820d``  equal             equal
revision 1 ``final_pg.v``   ``fe372c5ad277da1d``  equal             equal
revision 1 ``final.gds``    ``c11f9e7e8baae2c2``  equal             equal
==========================  ====================  ================  ================

In both clean runs the placed database differs from run 15's in three
cells that ``optimize_mirroring`` gave the other orientation at the same
place: ``_078382_``, ``wire20189`` and ``wire20248`` in the first,
``_089627_``, ``wire20189`` and ``wire20248`` in the second (their DEF
written from each ``place.odb`` and compared), which run 14's two builds
did not show. The second clean run's ``place.odb`` is ``0c644fe69fa37e85``.
The clock stage's legalisation gives the same database in all three, and
every later stage of the base is equal. The first clean run's global-route
database differed, as in run 14's second build, and the second's is equal;
the detailed router gave the same database from each.

The second clean run ended with exit status 0 after 10,908 s (3 h 02 min),
with ``git status --short`` empty and HEAD still at ``6832041``:

::

    SIGNOFF PASS gcp: 31 passed; not applicable: frozen, levels, faults
    make signoff-rev0: exit 0
    SIGNOFF PASS gcp_eco: 32 passed; not applicable: levels, faults
    make signoff-rev1: exit 0
    make signoff: exit 0

Both sign-offs compared the locked files (``lock`` passed) and the committed
record (21 of 21 and 22 of 22 figures, each equal to the record runs'), and
every figure in their reports other than run times equals run 15's record
runs' (their ``report.json`` compared field by field). The base's own
checks, revision 1's own checks, the ECO proof and both hand-off SDC checks
passed. Stage times at 7 threads: placement 707 s, clock 129 s, global
route 529 s, detailed route 3,149 s, repair stage 831 s, revision 1's ECO
stage 995 s. The clone's placement and the start of its detailed routing
shared the machine with ``make clock-trial`` (above, Trial on run 14's
placement), which used another 7 threads.

Layout
------

.. image:: ../doc/layout_route.png

The routed base (``make route-image``): the SRAMs in two rows, the logic in
the channel between them and in the columns between the macros.

.. image:: ../doc/congestion_route.png

Its global-route usage (``make congestion-image``): 331 routing cells at 90%
or more of their free tracks and none over 100%, the densest in the lane
logic west of the middle and in the columns beside the terrain banks.
