Run 20: the beam counter's select, and revision 1 signed off
============================================================

Run 20 builds both revisions again from synthesis. The base's stages up to
detailed routing ran at commit ``de66c21``, its repair stage and everything
after it at ``78411b6``, and revision 1's stage at ``78411b6`` as well. The
stage logs are under ``build/gcp`` and ``build/eco``, the sign-off logs in
``build/signoff20b.log``, ``build/signoff20_eco.log``,
``build/signoff20_release.log`` and ``build/signoff20_eco_release.log``;
none is committed.

Cause
-----

Revision 1 missed setup in run 19 on three endpoints only, all of them
``u_regs.beam_count`` bits (design review, N14)::

    c1_valid_reg u_regs.beam_count[28]_reg -0.245
    c1_valid_reg u_regs.beam_count[29]_reg -0.090
    c1_valid_reg u_regs.beam_count[24]_reg -0.066

The counter was written as ``(beam_clear ? 0 : beam_count) + beam_start``,
so ``beam_start``, which comes from the stall and so from the bank
arbitration that the patch lengthens, entered the adder as its carry-in.
The path ran through eleven gates of the carry chain after it, about
2.4 ns at ss::

    place15495/X (sky130_fd_sc_hd__buf_16)        0.512   13.693
    _083750_/Y (sky130_fd_sc_hd__nand2_8)          0.314   14.007
    ...
    _083841_/Y (sky130_fd_sc_hd__xnor2_1)          0.214   16.129
    u_regs.beam_count[28]_reg/D                            16.129   -0.245 slack

Sizing cannot take that back, and buffering strung rebuffer chains in run
19. The counter now adds its increment ahead of ``beam_start``, which only
selects between the count and the count plus one (commit ``de66c21``). A
``keep`` on the sum stops synthesis from folding the increment back into
the carry chain. Yosys's ``equiv_simple`` and ``equiv_induct`` prove the old
and new ``gcp_regs`` equal, and report 32 unproven cells when the increment
is two.

Base
----

Global route read +0.107 ns (run 19: +0.066 ns), with the beam counter gone
from the worst paths. The margin stage, which sizes the base on the
metal-only patch's paths, reached -0.455 ns through the wired patch, where
run 19 reached -1.088 ns::

    margin: worst slack through the wired patch -1.952 ns at ss
    margin: worst slack through the wired patch -0.455 ns at ss after sizing

Detailed routing took 2,967 s with three antenna rounds (145 violations,
then 14, then 4, then none).

Repair stage: a late port register
----------------------------------

The first repair stage padded 44 early port registers with 88 clkbuf_1
cells and ended clean in two rounds, with setup +0.390 ns. The record run
of ``signoff`` then failed two checks besides the committed views::

    fail port_skew/func/ss_100C_1v60/core_clk: 0.50126 ns (at most 0.5), u_decide.queue_read_pointer[1]_reg/CLK at 5.055, mean 4.554; 1 of 260 port registers over
    fail slew/func/tt_025C_1v80: 156.23 ps (at most 150), u_decide.queue_read_pointer[2]_reg/CLK; 1 of 6706 pins over

The four ``queue_read_pointer`` registers sit where the cells are packed,
and legalisation put their pads 30 to 50 um away. On sign-off's
parasitics most pads took 0.17 to 0.20 ns, but these took 0.26 to 0.45 ns,
with up to 0.40 ns of slew at ss. The stage's own judging round had read
the window as 0.501 ns, yet counted only early registers as misses
(design review, N15). The rounds now take the pad out in front of a
register more than 0.35 ns late, and make a pad over 0.20 ns of slew at ss
a clkbuf_2. With that, the stage ran again from the routed database::

    port register u_decide.queue_read_pointer[1]_reg/CLK 0.501 ns late: pad port_clock_pad_1_724049 taken out
    pad port_clock_pad_1_824050: slew 0.361 ns at ss, clkbuf_1 -> clkbuf_2
    port registers padded: 0, early: 0, late: 1, pads taken out: 1, slow pads: 4
    fix round 3: 0 slew pins over the limit, 0 over 90% (0 clock nets), 0 capacitance pins, 0 antenna nets, setup 0.390 ns, hold 0.062 ns
    port-register window 0.279 ns at ss

Its second round saw the late register that the first stage had passed, so
the new rule was seen to fail on that input. The record run then passed::

    port_skew/func/ss_100C_1v60/core_clk: 0.27936 ns (at most 0.5)
    slew/func/tt_025C_1v80: 111.54 ps (at most 150), u_bin.cal[17]_reg/CLK; 0 of 6706 pins over
    SIGNOFF PASS gcp: 30 passed; not applicable: frozen, levels, faults, record

Chain 3 of the scan now ends on ``u_ring.u_ring_reset.synced_reg``, so the
sign-off configurations' entry for the ``scan_out`` crossing names it.

Revision 1
----------

Revision 1 is a placement ECO of the base (34 cells added, 20 of them the
patch and 14 repair buffers, 1 removed, none moved). Its sizing read
+0.556 ns through the patch at placement estimates, the held-wire router
routed 163 nets with no violation, and the repair stage ended in its first
round::

    ECO timing sizing0: worst setup slack through the patch 0.556 ns at ss
    fix round 1: 0 slew pins over the limit, 8 over 90% (0 clock nets), 0 capacitance pins, 0 antenna nets, setup 0.182 ns, hold 0.062 ns
    SIGNOFF PASS gcp_eco: 31 passed; not applicable: levels, faults, record

Its worst path is now ``c1_valid_reg`` to the issue stage's clock-gate
enable (+0.182 ns), and ``beam_count[28]`` has +1.137 ns.

Own checks
----------

Every own check passed on both revisions (``build/own20.log`` and
``build/eco_own20.log``): latency 11, stall reach (751 stall cycles of
``one_bank``, and 161 of ``preempt`` in revision 1), four-state reset on
the base, reset-write (0 words lost at 3,839 positions), scan shift through
the four chains (1,677, 1,676, 1,676 and 1,676 registers), routing (no
overflow), the SRAM clock windows at ss and ff, the floorplan check on the
final base, the hand-off SDC checks, the ECO proof (35 spares proved) and
the mask list (15 of 25 mask layers differ, as revision 1 adds cells).

Release runs
------------

``signoff run --release`` then passed for both, with the record compared::

    SIGNOFF PASS gcp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gcp_eco: 32 passed; not applicable: levels, faults

Figures
-------

======================================  ==============  ================  =================  =================
figure                                  target          run 19 base       run 20 base        run 20 rev. 1
======================================  ==============  ================  =================  =================
sign-off (record, release)              SIGNOFF PASS    PASS (30, 31)     PASS (30, 31)      PASS (31, 32)
setup at ss / hold at ff                >= 0            +0.333 / +0.070   +0.390 / +0.062    +0.182 / +0.062
setup at ss, release 1.2                >= +0.15 ns     +0.333            +0.390             +0.182
port-register window at ss              <= 0.40 ns      0.321 ns          0.279 ns           0.279 ns
clock-pin slew at tt                    150 ps          103.4 ps          111.5 ps           111.5 ps
worst SRAM address or mask pin at ss    <= 0.10 ns      0.0761 ns         0.0748 ns          0.0748 ns
total ``power_mw``                      <= 85.0 mW      84.099 mW         84.330 mW          84.336 mW
static IR drop                          3%              0.041%            0.041%             0.041%
cell area                               --              634,263 um2       635,239 um2        635,557 um2
ECO cells added or moved                150             --                --                 34 added, 1 removed
======================================  ==============  ================  =================  =================

The IR figures rest on typical-only SRAM views, so they are estimates.
CI's test command passed from a clean clone of ``d5f84e0`` with an empty
home folder in 809 s.
Not run in this run: the metal-only stage (``ECO_STYLE=metal``) and a
``make signoff`` from a clean checkout.
