Run 19: pattern writes across a core reset, SRAM pin transitions and via resistance
===================================================================================

Run 19 builds both revisions again from synthesis, at commit ``631d5ea``
for every stage of the base (the commits after it change documents and
tests only). It carries three repairs, and the base is the first one built
with the held-wire router that keeps ``dont_touch``. The stage logs are
under ``build/gcp`` and ``build/eco``, the sign-off logs in
``build/signoff19.log`` and ``build/signoff19_eco.log``; none is committed.

What changed against run 18
---------------------------

- RTL (design review, N11): ``pattern_write`` in ``gcp_regs`` and each
  lane's ``pattern_write_q`` lost their asynchronous reset. The ring answers
  a ``PATTERN`` write two core cycles before the pattern SRAMs take it, and
  a core reset that fell between the two cleared the strobe, so the write
  was lost with ``ring_drop`` clear. The new own check ``reset-write``
  sweeps the reset in 0.4 ns steps over the 14 core cycles after the
  frame's last byte, at core_clk 12.8 ns (four phases), 13.5, 14, 15 and
  16 ns. On the RTL of ``0e61fa2`` it fails::

      reset-write: FAIL, 55 words lost, 55 errors, 12.8 ns 1792 positions (ring_drop clear 292, set 1500, lost 2), 13.5 ns 472 positions (ring_drop clear 97, set 375, lost 4), 14.0 ns 490 positions (ring_drop clear 115, set 375, lost 25), 15.0 ns 525 positions (ring_drop clear 150, set 375, lost 24), 16.0 ns 560 positions (ring_drop clear 60, set 500, lost 0)

  and with the mend, on both revisions::

      reset-write: PASS, 0 words lost, 0 writes refused, 12.8 ns 1792 positions (ring_drop clear 292, set 1500, lost 0), ...

- SRAM address and mask pins (design review, N12): held to 0.10 ns by the
  run-time Liberty copies, which sign-off now reads as the macros' views,
  in place of the SDC's 0.75 ns (the plan, SRAM pin transitions). The clock
  stage gives every switching address and mask pin a buf_8 beside it, and
  the repair rounds count such a pin over 0.09 ns as a miss.
- Extraction (design review, N13): the repair rounds, revision 1's routed
  timing, the SRAM clock-window check and the hand-off views all set the
  kit's cut resistances through one procedure.
- Held-wire router: ``dont_touch`` of cells and nets is copied from the
  database that the router starts from (design review, N9), and with
  ``--keep-antennas`` a routing whose only faults are antenna violations
  is written out for the next attempt of revision 1 (design review, N10).

Global route: a second buffer on the bank address paths
--------------------------------------------------------

The first clock stage put a new buf_8 beside all 154 switching address
and mask pins. Placement's own repair had already given 69 of those pins a
buffer of their own (the 0.10 ns limit is in the Liberty copy that
placement reads), so those paths gained a second buffer, and global route
read::

    global_route: WNS -0.151 ns, TNS -0.188 ns at ss; worst hold 0.066 ns at ff (func, OCV)

    place14779/X (sky130_fd_sc_hd__buf_4)       0.700   15.645
    place14778/X (sky130_fd_sc_hd__buf_2)       0.462   16.107
    sram_address_5622905/X (sky130_fd_sc_hd__buf_8)  0.190   16.297
    gen_bank[3].u_bank.u_macro/addr0[1]                  16.297   -0.151 slack

Bank address paths end at a macro clocked one group driver before the
registers (the plan, Clock trees), so they have little to spare. The run
was stopped there. The clock stage now moves such a pin's own buffer
beside the pin and sizes it to buf_8 (69 of the 154), and puts a new
buffer only on the other 85. Global route then read::

    SRAM pin buffers: 544 outputs, 253 inputs, 154 address and mask pins (69 of them by moving their own buffer)
    global_route: WNS 0.066 ns, TNS 0.000 ns at ss; worst hold 0.093 ns at ff (func, OCV)

The worst path is now ``c1_valid_reg`` to ``u_regs.beam_count[28]_reg``
(+0.066 ns), then bank 1's address (+0.075 ns) and two ``desc_data`` input
ports (+0.093 ns). Run 17 read +0.384 ns at the same stage.

Margin stage
------------

::

    margin: worst slack through the wired patch -2.703 ns at ss
    margin round 4: -1.088 ns through the patch, 305 base cells free, placement estimates 0.890 ns better
    margin: worst slack through the wired patch -1.088 ns at ss after sizing
    margin: 244 base cells resized

against the stage's goal of +0.35 ns (run 17: +0.344 ns). The worst path
through the patch is the base's own worst path, ``c1_valid_reg`` to
``beam_count[28]``, with three spares in it, and ``spare_c37_or2_1_1``
alone takes 1.039 ns driving 0.062 pF between clusters 37 and 22. The
stage's sizing of base cells cannot recover what the base lost at global
route against run 17 and what a drive-1 spare loses on that wire.

Routing and repair
------------------

Detailed routing took 3,454 s with two antenna rounds (149 violations on
69 nets, then 11, then none). The repair stage ended clean in three rounds
(832 s)::

    SRAM address and mask pins: 190, worst slew 0.076 ns at ss (limit 0.10 ns)
    fix round 1: 69 slew pins over the limit, 199 over 90% (0 clock nets), 0 capacitance pins, 0 antenna nets, setup 0.337 ns, hold 0.069 ns
    route_held: dont_touch on 1293 cells and 68 nets from /work/main/build/gcp/route.odb, 0 of its dont_touch nets gone
    fix round 2: 3 slew pins over the limit, 3 over 90% (0 clock nets), 0 capacitance pins, 0 antenna nets, setup 0.333 ns, hold 0.069 ns
    fix round 3: 0 slew pins over the limit, 0 over 90% (0 clock nets), 0 capacitance pins, 0 antenna nets, setup 0.333 ns, hold 0.069 ns
    fix round round3: clean

The rounds read the port-register window at 0.321 ns and padded no
register. The 69 pins over 0.75 ns in the first round are signal nets of
the stall and issue logic, none of them an SRAM pin.

Base sign-off
-------------

The first record run failed one check::

    FAIL  crossings    10 of 12 items passed, 75 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: ring_out_valid_reg (ring_clk) to scan_out[3] (core_clk).
        fail other/u_ring.u_ring_reset.synced_reg: u_ring.u_ring_reset.synced_reg, scan_out: matches no crossing that an earlier entry has not taken

Scan chain 3 now ends on ``ring_out_valid_reg`` (``build/gcp/scan_chains.rpt``),
where run 18's ended on the ring reset synchroniser's second stage, so the
configurations' entry for the ``scan_out`` crossing names the new register
(commit ``a3abf06``). ``signoff --only crossings`` then passed, and the
record run was started again::

    PASS  electrical   19 of 19 items passed, 381 s
        slew/func/ss_100C_1v60: 0 pins over; worst gen_bank[0].u_bank.u_macro/addr1[6] 0.0761 ns (at most 0.1)
    SIGNOFF PASS gcp: 30 passed; not applicable: frozen, levels, faults, record

Every own check of the base passed (``build/own19.log``): latency 11,
stall reach, four-state reset, reset-write, scan shift through the four
chains (1,678, 1,677, 1,677 and 1,677 registers), routing (no overflow),
the SRAM clock windows at ss and ff, the floorplan check on the final
database (which run 18 failed on its spare gates' ``dont_touch``) and the
hand-off SDC checks.

A later change to the repair rounds (below) made the repair stage run
again: it gave the same ``fix.odb`` (md5 ``f7686baa472947e7``) and so the
same final database.

Revision 1, metal-only
----------------------

The metal-only stage left out eleven spares under clock wires in its
first two attempts. The third routed 197 nets with no DRC violation and
five antenna nets, and was kept, and the fourth wired five spare diodes on
its routing and routed 24 nets in 354 s, clean::

    route_held: 5 antenna violations (build/eco/route_antennas.rpt) on the routed nets, and no other: the routing is kept in build/eco/routed.odb
    eco attempt 3: routing kept, spare diodes for _047234_ eco_net_11_buffered eco_net_1_buffered eco_net_29_buffered net16964
    ECO patched database: 5 spares wired, 10 nets to route, on the kept routing
    held route: 24 nets routed (10 listed, 14 held nets released: 14 on changed cells' pin access, 0 without an access point, 0 in the way of the router), 77963 held, 0 diodes added, 306 s in the router, 0 violations (354 s in all)

The judging round then failed::

    fix round 1: 32 slew pins over the limit, 43 over 90% (0 clock nets), 2 capacitance pins, 0 antenna nets, setup -1.452 ns, hold 0.066 ns

The five worst paths run from ``c1_valid_reg`` to the address pins of
banks 1 to 3 (-1.452 to -1.369 ns), through drive-1 spares on wires
between clusters 22 and 37, as the margin stage foresaw. Revision 1's setup
has now missed in two metal-only builds (run 16: -0.496 ns), so revision 1
is made as a placement ECO again (design review, N14).

Revision 1, placement ECO
-------------------------

Revision 1 was then made as a placement ECO of the same base, as in
release 1.1 (``ECO_STYLE=placement``), in three tries:

- First try: the ECO's sizing rounds read +0.125 ns through the patch at
  placement estimates, the held-wire router routed 412 nets clean with 12
  diodes, and the first repair round read -0.237 ns. Its own held routing
  then stopped on ``_028034_``, which had three pins and no wiring: the
  round's setup repair had resized 54 cells and kept 42, and a cell sized
  and taken back kept its master and place while its nets lost their
  wires. The repair rounds now route every net that has lost its wires
  (commit ``bad8013``); the base's repair stage gave the same database
  with that rule.
- Second try: the first repair round again read -0.237 ns, and the second
  -0.273 ns, on ``c1_valid_reg`` to ``u_regs.beam_count[14]``. That path
  ran through 21 ``rebuffer`` cells in a row behind ``c1_valid_reg``
  (about 4.6 ns at ss), which the ECO's buffered sizing rounds had strung,
  and two of those rounds had stopped on RSZ-3006 (a buffer before a
  ``dont_touch`` antenna diode). The try was stopped, and the ECO's rounds
  now size alone (commit ``1c6a942``).
- Third try: sizing alone read +0.129 ns at placement estimates, with 134
  nets to route, and the first repair round read -0.093 ns on
  ``c1_valid_reg`` to ``u_regs.beam_count[28]``.
  The round resized cells and routed them, and the second round read
  -0.245 ns with 7 pins over the slew limit, found nothing more to size,
  and failed the stage::

      fix round 1: 19 slew pins over the limit, 32 over 90% (0 clock nets), 0 capacitance pins, 0 antenna nets, setup -0.093 ns, hold 0.068 ns
      fix: round 2 found nothing to change, with 7 slew pins, 0 capacitance pins, setup -0.24474467589757926 ns and hold 0.06817746560279173 ns

The patch lies on the base's own worst paths, from ``c1_valid_reg``
through the stall and issue logic to ``u_regs.beam_count`` and to the bank
address pins, which have +0.333 ns in the base, against run 17's +0.581 ns
(its global route read +0.384 ns where run 19's read +0.066 ns). With
three different attempts missed in this run, and run 16's metal-only miss,
revision 1's setup stands in the pending list with its best figure, and no
sign-off of revision 1 ran. Revision 1's RTL passed its own checks (latency
11, stall reach with 161 stall cycles of ``preempt``, reset-write) and, in
CI, its bench, coverage and mutants.

Figures
-------

======================================  ==============  ================  ===============================
figure                                  target          run 18            run 19
======================================  ==============  ================  ===============================
base sign-off (record, release)         SIGNOFF PASS    PASS, PASS        PASS (30), PASS (31)
base setup / hold at sign-off           >= 0            +0.630 / +0.065   +0.333 / +0.070 ns
port-register window at ss              <= 0.40 ns      0.342 ns          0.321 ns
worst SRAM address or mask pin at ss    <= 0.10 ns      0.4654 ns         0.0761 ns
clock-pin slew at tt                    150 ps          113.3 ps          103.4 ps
total ``power_mw``                      <= 85.0 mW      84.688 mW         84.099 mW
floorplan check on the final base       pass            failed (N9)       pass
revision 1 setup at ss                  >= 0            not measured      -0.245 ns (best -0.093 ns)
======================================  ==============  ================  ===============================

Not run: revision 1's sign-off, hand-off views and own layout checks
(there is no revision 1 database), a release run of revision 1, and a
``make signoff`` from a clean checkout.
