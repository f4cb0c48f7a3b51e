Design review
=============

The plan was reviewed against the requirements before design work started,
and a second review of the plan followed. Each finding below gives the case
that fails, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their ``+case`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Gathers hold port 0, so the last beats of a tile wait in the fill
       buffer while TLAST is accepted. A tag set on acceptance lets a sample
       on post (15,15) read the old tile's word.
     - major
     - The tag is set in the cycle after the bank write of the TLAST beat.
     - bench ``fill_during_beam``; cache pipeline model
   * - R2
     - A sample hits slot s and is replayed while the first beat of a new
       tile for s is written on port 0 and the replay reads the same word on
       port 1.
     - major
     - Writes into a cleared slot wait until no group in C1 or C2, replays
       included, holds a hit on it.
     - bench ``fill_during_beam`` (and the SRAM model's same-word error);
       cache message model
   * - R3
     - A reset of one domain alone flips the crossing's toggle, so the other
       domain writes stale data or sees a readback that never happened.
     - major
     - Each reset is synchronised into the other domain, blocks that end's
       strobe ahead of the toggle, drops the transfer with ``ring_drop``,
       and lasts at least 300 ns.
     - bench ``reset_ring``, ``reset_core``, ``reset_both``
   * - R4
     - core_rst_n in mid-tile shifts the rest of the tile into wrong words;
       returns resumed mid-beam are taken as a new beam.
     - major
     - A tile is valid only with exactly 128 beats; core_rst_n also resets
       the range processor, terrain DMA and weather processor; out_data marks
       each beam's first bin.
     - bench ``reset_core``, ``tile_miss``
   * - R5
     - Table writes wait for an idle lane that never comes, and thresholds
       changed mid-beam land at an unknown sample.
     - major
     - Configuration changes only while halted (``hold``, ``idle``); a write
       while busy is dropped and sets ``cfg_error``.
     - bench ``config``
   * - R6
     - A stall that does not reach the sequencer drops groups or moves the
       per-bin constants ahead of the samples.
     - major
     - The issue stage belongs to the stalled front end, and per-bin
       constants travel with each group.
     - bench ``one_bank``, ``workload`` (bit-exact against the model)
   * - R7
     - Axis-aligned beams use only two banks with a plain bank select.
     - minor
     - Bank is ``{y[0] ^ x[2], x[1] ^ y[1]}``; ``LANES`` chosen on measured
       beam cycles.
     - bench ``workload`` at 0, 45 and 90 degrees
   * - R8
     - SRAM pin sides were misread, so the gaps were too small.
     - minor
     - Pin sides taken from the LEFs, gaps of at least 60 um, margins at the
       row ends.
     - floorplan check in CI; routing check (global-route overflow and SRAM
       pin access) on run 06
   * - R9
     - Port-1 read data wrapping round the macro leaves C3 between +0.8 and
       -1.0 ns.
     - major
     - The elevation is registered beside the crossbar and travels to the
       lane in C4.
     - timing at ss on the C3 and C4 paths after placement, global route
       and routing (runs 03, 05, 06)
   * - R10
     - fill_tvalid travels 2.1 mm on a 7.0 ns budget.
     - major
     - A 2-entry skid register at the west pins with a registered
       ``fill_tready``; every ready output from a register.
     - timing at ss on every input port path after placement (run 03) and
       in sign-off (run 06)
   * - R11
     - The outline from synthesis area ignores taps and buffers.
     - major
     - The outline is derived at RTL freeze from the routed cell and tap
       area.
     - floorplan check on the placed design in CI and on the final design
       (run 06), which fixed the outline at RTL freeze
   * - R12
     - SRAM address and mask pins allow 40 ps transitions, which no cell
       meets at ss.
     - minor
     - A run-time Liberty copy that holds the pins to 0.10 ns instead,
       which a buf_8 beside each pin meets at ss (the plan, SRAM pin
       transitions), read by the flow and by sign-off.
     - sign-off's electrical check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The fill unit dropped beats up to the first TLAST after core_rst_n, so
       the first complete tile after every reset was lost although the DMA,
       reset with the block, sent it whole.
     - major
     - The first beat accepted after core_rst_n is beat 0 of a tile. A
       misaligned tile is still caught by the 128-beat rule.
     - bench ``first_tile``, ``reset_core``
   * - S2
     - Two fills of one slot in a row: the second tile's first beat cleared
       the tag on entry, then the first tile's tag set made the slot valid
       over the second tile's writes.
     - major
     - The tag is cleared when a tile's first beat reaches the head of the
       fill buffer; a clear wins over a set in the same cycle.
     - bench ``fill_during_beam``; cache models
   * - S3
     - A ring reset alone could corrupt core configuration registers through
       a glitching or early toggle.
     - major
     - The foreign reset's assertion is synchronised and blocks the strobe,
       the toggle path is two stages longer, and held data has no reset.
     - bench ``reset_ring``
   * - S4
     - No rule chose a fill's slot, so a resent tile could be valid in two
       slots.
     - major
     - A tile that is resident or being filled reuses its slot; any other
       takes the next slot in round-robin order from slot 0.
     - bench ``fill_during_beam``, ``tile_miss``; cache models
   * - S5
     - A beam could miss a tile whose TLAST was accepted before the beam's
       descriptor.
     - major
     - A beam starts only when every tile whose TLAST was accepted before
       its descriptor has been written and tagged.
     - bench ``tile_then_desc``

Review of the shared word read
------------------------------

Measured on the reference model, the plan's arbitration stalled 80 to 100%
of the ideal beam time at four lanes for beams whose tiles fit the cache
(steps of 0.11 to 0.25 post), because neighbouring samples of a group fall on
the same post. Lanes that want the same word now share one read, which
removes nearly all of these stalls (905 stalls per beam fell to none at a
step of 0.125 post). The change was reviewed with only the requirements, the
plan and the specification in hand.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - At five lanes a group that straddles two bins asks one bank for four
       different words, against the specification's bound of three.
     - minor
     - The bound is three words at three and four lanes and four at five. A
       group still takes at most two cycles.
     - reference model stall counts at five lanes (own lane runs)
   * - W2
     - Under the ECO rule a lane can be refused twice while a fill holds the
       read-write port over two beats, and STALL_COUNT then exceeds the
       model.
     - minor
     - Left to the ECO's own specification, which must state the bound and
       what STALL_COUNT counts.
     - findings E1 and E2 below; bench ``first_tile`` with ``preempt`` on
       revision 1
   * - W3
     - "Tag set in the cycle after the bank write" had two readings, and under
       one a finished tile's late set re-validates a slot that the next tile
       has already claimed.
     - minor
     - The tag is set in the cycle after the TLAST beat is presented to its
       port, which is the cycle of the next slot choice, where the clear
       wins.
     - cache pipeline model; bench ``fill_during_beam``
   * - W4
     - Built literally, the word compare, two picks and the stall fan-out come
       to about 12.5 ns of C2 at ss.
     - major
     - Judged on placed timing. If C2 misses, the pair equalities move into
       C1 beside the tag compare.
     - placed timing at ss on C2 paths

Review of the first full pass
-----------------------------

The records and pictures of run 06, the first pass through layout and
sign-off, were read for the causes of its misses. Its findings are named P.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - core_clk arrived from 3.3 to 9.7 ns at ss. The clock gates drove their
       own trees across the centre channel (1.15 ns of slew), free registers
       arrived 0.8 ns before gated ones, port registers were 1.88 ns from
       the mean, and hold repair needed 1,282 buffers.
     - major
     - Every register sits one local driver below the trunk: a copy of its
       clock gate per cluster, a clkbuf_4 per cluster of free registers, and
       a clkbuf_4 at each SRAM clock pin (the plan, Clock trees).
     - runs 07 and 08; sign-off clocks check; own clock check
   * - P2
     - The only setup miss, C3 from bank 1 to lane 1's elevation register,
       carried a 1.28 ns hold gate that hold repair had put on the last mux
       stage for a shorter path into the same register.
     - major
     - With the balanced tree, hold repair needs 84 buffers instead of
       1,282, and none lies on the C3 paths. The SRAM clock pins sit on the
       early side of their window, which the address paths' slack (1.29 ns
       at ss, run 07) pays for.
     - runs 07 and 08; sign-off slack check
   * - P3
     - SRAM outputs drove long wires from the pin (bank 1's dout1 at
       33.8 fF against 27.6 fF), and four nets into bank 1's addr1 kept
       breaking the antenna rule.
     - major
     - A buf_4 at every SRAM output pin, and one beside every SRAM input
       whose driver is over 150 um away.
     - runs 07 and 08; sign-off electrical and antenna checks
   * - P4
     - No decap in the block.
     - minor
     - 850 pF of decap cells before detailed routing, where the static
       analysis of the grid shows most drop (the plan, Floorplan).
     - runs 07 and 08; sign-off ir check
   * - P5
     - lane 0's sample-valid bit is always 1, synthesis made its three
       registers constants, and the rtl check started them free.
     - minor
     - The bit is a constant in the RTL.
     - sign-off rtl check
   * - P6
     - The standard cells pack into the centre band between the bank
       columns, and lanes 0 and 1 sit 1.7 to 1.9 mm from their pattern
       tables.
     - minor
     - None. The pattern-table paths of lanes 0 and 1 keep 1.77 and
       2.33 ns of address slack at ss, global routing has no overflow, and
       the clock trunk spans the band within the port window, so the
       packing costs wire but no target (run 07).
     - ``scripts/placement_spread.tcl``; run 07

Findings of the protocol models
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - In the base rule, two lanes on the fill's bank in every cycle keep a
       fill waiting without bound, so the last beats of a tile and its tag set
       can wait into the next beam. It is a wait bounded by traffic, not a
       deadlock. The ECO rule shortens it only once three entries are
       buffered.
     - minor
     - None in the base design, which the requirements fix (fills yield to
       gathers). The beam-start rule ends the wait before the next beam that
       follows the TLAST. Listed as a known limit.
     - cache pipeline model (bounded-drain runs)
   * - M2
     - A resend of a tile arriving one cycle after the previous copy's last
       write took another slot, and both slots became valid for one tile.
     - major
     - A tile counts as being filled until its tag set, so the resend takes
       the same slot.
     - cache pipeline model; bench ``fill_during_beam``


Review of the ECO
-----------------

The specification of revision 1 (fill preemption) was reviewed with the
requirements, the plan and the interface specification in hand, hunting
faults at limits, errors and mode changes. Its findings are named E, and E1
and E2 settle finding W2 of the review of the shared word read.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Four lanes ask three words of bank 1 while the buffer holds three
       beats from beat 15 on. Beats 15 and 16 both go to bank 1, so one lane
       is refused in two cycles and the group takes three. A bound of one
       refusal and two cycles, taken from banks that alternate beat by beat,
       does not hold.
     - major
     - The bound is one cycle more than in revision 0 and at most three
       cycles a group, with a lane refused at most twice; a preemption can
       meet lanes that already replay, and they replay once more.
     - model self-checks (random groups at every phase of a tile, the worked
       case of beats 15 and 16); bench ``preempt`` beam 2
   * - E2
     - With preemptions ``STALL_COUNT`` exceeds the model's count, which
       knows nothing of fill timing (W2).
     - minor
     - ``STALL_COUNT`` counts conflict and preemption cycles. It equals the
       model's count while no write preempts a gather, and otherwise exceeds
       it by at most one per group with two or more words on one bank, and
       by no more than the beats written during the beam.
     - bench ``preempt``: exact after the paced beam 0, within the bound and
       above the model's count after beams 1 and 2; stall check on
       ``preempt``
   * - E3
     - An urgent write into a slot that a replaying group still hits would
       write port 0 while the replay reads the same word on port 1, which
       finding R2 closed.
     - major
     - Preemption applies only to a write that is allowed in every other
       respect, so held hits still stop it, and a preempting write never
       meets a read of its word.
     - bench ``fill_during_beam`` and ``replay_fill`` on revision 1, with the
       SRAM model's same-word check; cache pipeline model with the ECO rule
   * - E4
     - A threshold counted over the skid register and the buffer together
       would depend on the timing at the pins and preempt with two beats
       buffered.
     - minor
     - The threshold is on the buffer's own registered count, head beat
       included.
     - bench ``preempt`` beam 0, whose paced fill never buffers three beats;
       a threshold of two makes its ``STALL_COUNT`` differ (model fault case
       and a faulty RTL copy); stall check on ``preempt``
   * - E5
     - "A fill never waits in revision 1" fails at every tile boundary, where
       ``fill_tready`` drops during the slot choice and while a group holds a
       hit on the slot.
     - minor
     - ``fill_tready`` falls only at a tile's first beat, at most once for
       each tile and for at most four consecutive cycles, from the fourth
       edge after ``core_rst_n``.
     - bench monitor in every run of revision 1 (``FIGURE fill_wait``); a
       write that preempts without taking the port is caught by it
   * - E6
     - Software could not tell the revisions apart, and both ship.
     - minor
     - ``ID[15:8]`` holds the revision: 0 in the base design, where those
       bits already read zero, and 1 in revision 1.
     - bench reads of ``ID`` at power-on, in ``config`` and across resets on
       both revisions
   * - E7
     - At five lanes a bank asked four words meets a conflict and a
       preemption, so a lane is refused twice without beats 15 and 16. The
       bench runs at four lanes and cannot reach it.
     - minor
     - Stated in the bound; the bound itself is unchanged.
     - model self-checks at five lanes only
   * - E8
     - The stall gains an input in C2, the stage that W4 found tight.
     - major
     - The urgent flag comes from a register; the ECO's timing is judged on
       the C2 paths first.
     - placed timing of the ECO (not run yet)


Review of release 1.0
---------------------

Release 1.0 (run 12) was read as a chip integration team reads a hard macro,
and one ``make signoff`` was run from a clean checkout of it. That rebuild
ended with ``SIGNOFF FAIL`` in both revisions: the C3 read from bank 1 at
-0.051 ns, two slew pins at 0.794 ns on a net that a buf_16 could not drive,
and views and records that differ from the committed ones. Its findings are
named F.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Each layout stage took its thread count from make's command line, and
       no stamp held it, so no run could be repeated.
     - major
     - Every layout stage runs at seven threads, set in ``flow.mk`` and held
       in each stage's stamp. ``THREADS`` sets only make's jobs and the
       sign-off's.
     - run 13 and its repeat build: the same DEF through global routing, but
       other routes, because placement handed out instance ids in the order
       of handle addresses (fixed in commit ``8d0f87f``); the detailed route
       of one database, run twice, gave the same bytes (run 13 record); run
       14, its second build and the clean checkout of 1.0.1 (``make
       signoff``, exit status 0) wrote the same final databases, DEF,
       netlists and GDS (run 14 record, Clean checkout)
   * - F2
     - Every change to a routed database routed nearly every net again, so
       revision 1 was a full routing of the base and did not keep its
       closure.
     - major
     - The repair stage and the ECO route only the nets that they change,
       with every other net's wires held by the held-wire router
       (``flow/route_held.py``), and ``scripts/compare_routes`` compares the
       databases net by net.
     - run 14: the repair round routed 74 nets, and revision 1's ECO 216
       nets with 3 diodes, and the comparison found no untouched net changed
       in either; revision 1 on run 14 ends SIGNOFF PASS with [frozen]
       (run 14 record, Revision 1 on run 14); ``make compare-routes-fault``
   * - F3
     - The repair of the routed database only sized, left a net that a
       buf_16 could not drive, and needed a second copy of itself.
     - major
     - One stage of at most four rounds and a judging round. An RC-limited
       net gets a repeater, and the stage fails on a miss left.
     - run 13 and run 14: one round of edits, then a round with no limit
       missed (records)
   * - F4
     - The C3 read from bank 1 read -0.0015, +0.165, +0.122 and -0.051 ns on
       one netlist, so the router alone decided it.
     - major
     - The banks' clock buffers hang one level up the trunk, about 0.4 ns
       ahead of the registers, within the windows of F5. A placement region
       for the crossbar's read muxes was tried and refused by the placer.
     - C3 read after detailed routing +0.342 ns (run 13), at sign-off
       +0.278 ns (run 13) and +0.369 ns (run 14); ``make c3-report`` on run
       14: +0.272 ns after global routing, +0.377 ns after detailed routing,
       +0.370 ns after the repair stage and +0.368 ns in revision 1, all at
       ss (run 14 record, C3 read at each stage)
   * - F5
     - The SRAM clock window of 0.384 ns had no derivation, and the own
       check printed limits that it did not judge.
     - minor
     - Each SRAM clock pin has a window derived from its read and input
       paths, with 0.05 ns margins (the plan, SRAM clock windows).
     - ``make check-clocks`` and ``check-clocks-fault``
   * - F6
     - The hand-off SDCs sourced a file of the sign-off command.
     - major
     - One self-contained SDC for each mode and corner, with the budgets'
       reference pins resolved, and the clocks' insertion delays in the
       integration notes.
     - ``make handoff-sdc-check`` (run 12: every port's slack equal to the
       sign-off way's)
   * - F7
     - ``make model`` did not repeat, and the beat-order assertion was never
       seen to fail alone.
     - minor
     - rumur's thread count is set for each run, and ``fault_reversed_beats``
       breaks only the beat order.
     - two runs of ``make model``; ``fault_set_with_write`` still fails
       (listed miss)


Review of release 1.0.1 for power
---------------------------------

Release 1.0.1 (run 14) was read for where its 122.0 mW go, from the
sign-off's own power figures and its per-instance power at tt over the
workload. Its findings are named P.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - No split of the power existed, so no change could be judged against
       it. Run 14 spends 21.2 mW in the clock network, 5.5 mW in the
       registers' clock pins, 33.6 mW in the SRAMs' clock edges and 7.0 mW
       in the logic.
     - major
     - ``make power-split`` splits a sign-off's power into each SRAM, the
       clock network by level, the registers' clock pins, the registers and
       the logic, and counts the SRAM clock edges that clock a deselected
       port; ``make power-predict`` gives the same split for a stage before
       routing.
     - run 14's and run 15's splits (run 15 record, Power split of run 14
       and Sign-off) and the count of deselected SRAM clock edges; the prediction
       against run 14's sign-off (within 0.25 mW)
   * - P2
     - Every gated cluster of 12 registers had its own gate copy on the
       trunk: 1,947 copies and about 2,400 trunk sinks toggled on every
       edge, although the enables are high in at most a quarter of the
       cycles.
     - major
     - Two levels of local drivers: leaf buffers below gate copies, one copy
       for each group of 8 leaves within 150 um, and free leaves under
       clkbuf_4 group drivers (the plan, Clock trees). Every enable's gating
       check is listed at each stage.
     - run 15: 527 gates and copies, 602 trunk sinks, insertion delay and
       spread at ss, tt and ff (``make clock-report``), gating checks
       (``make gating-report``); clock network 11.550 mW at sign-off
       against run 14's 21.180 mW
   * - P3
     - The delay-mapping script grew the logic from 35,560 to 65,026 cells.
     - minor
     - No change in 1.1. The logic's own power (gates 7.0 mW, registers'
       data pins 0.6 mW of 122.0 mW in run 14) is too small for area
       recovery to reach any target, and the multiply-adds need the delay
       mapping.
     - run 14's split; run 15's cell count
   * - P4
     - The SRAMs' power view charges every clock edge of each port, and the
       ports are deselected in 73 to 97% of the workload's cycles (28.9 mW).
     - major
     - Each SRAM clock pin is gated by its port's enable (the plan, SRAM port
       clocks), with the gate's checks in the SRAM clock windows.
     - the locked bench, coverage and mutants (12 of 12, 28 of 30, 20 of 20);
       revision 1's bench; ``make check-clocks`` and ``check-clocks-fault``
       (four delay cells on bank 2's port gate enable fail it by the gate's
       setup check); run 15's SRAMs draw 5.450 mW in their typical view
       against 33.733 mW
   * - P5
     - The ECO stage had no repair round after its routing, so a patch that
       missed a limit once routed would fail only at sign-off; and the
       held nets that its router released were counted, not explained.
     - minor
     - The routed patch goes through the base's repair rounds, at most two
       editing rounds and a judging round that fails the stage on a limit
       missed (the plan, ECO); the held-wire router writes each released
       net with its cause.
     - revision 1 on run 15: the first round found every limit met (+0.273
       ns at ss), 81 held nets released, all on changed cells' pin access;
       ``make eco-fix-fault`` (ten buf_12 and buf_16 made buf_1: 163 slew
       pins over the limit, the judging round fails)

Review of the metal-only stepping (release 1.2)
-----------------------------------------------

Release 1.1 (run 15) was read for what a second stepping would cost, with
revision 1 coming in the next stepping. Its findings are named M, and those
of the plan for the stepping, read against the ECO engine, the ECO stage and
sign-off's ``[frozen]`` rules before any work, are named N.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The base holds no spare cell, so any change after the base layers
       are taped out, revision 1 included, needs every mask again.
     - major
     - Spare cells in clusters after global placement (the plan, Spare
       cells), and revision 1 wired from them (the plan, ECO layout and
       proof).
     - the floorplan check on the placed base (keep-outs, ties, dont_touch,
       the spares near the arbiter); ``make mask-list`` on the two GDS files
   * - M2
     - The port-register window is 0.453 ns at ss against the 0.5 ns bar.
       The repair stage pads a register only from 0.35 ns in its own
       reading, which takes the mean over the port registers alone and so
       reads the early ones 0.14 ns late, and a metal-only stepping cannot
       touch the tree.
     - major
     - The repair rounds read the window as sign-off does and pad a register
       more than 0.35 ns early, which leaves 0.05 ns of the 0.40 ns goal for
       revision 1 (the plan, Layout runs). Revision 1's rounds pad nothing and
       fail on a register more than 0.40 ns early.
     - the base's repair stage and sign-off's clocks check on the same
       database; revision 1's judging round
   * - M3
     - Revision 1's setup margin came from two base buffers on the stall path
       that the ECO stage upsized and moved. With every base cell held, run
       14's stage read -0.729 ns through the patch. The same cone holds bank
       2's port-0 gating check and clk0 window.
     - major
     - The margin stage wires revision 1's patch into the globally routed
       base and sizes the base's cells on its paths to 0.35 ns, then takes
       the patch out (the plan, ECO layout and proof).
     - the margin stage's report (each change point before and after
       sizing); revision 1's sign-off at ss
   * - M4
     - The README ran to 261 lines, most of them release history and run
       detail.
     - minor
     - A README of about a page and a half, with the history in the release
       notes and the run records.
     - the README
   * - N1
     - A plan that expects revision 1's margin from where the spares sit
       misses it, since 1.1's margin came from resizing base cells.
     - major
     - As M3: the margin is built into the base by sizing for the wired
       patch.
     - as M3
   * - N2
     - A spare mix of the simplest gates lacks the engine's correction
       masters, so the patch would need many more spares in several levels,
       and a mapping made after the engine would escape its own check.
     - major
     - The mix holds the one-level grant and stall forms (inverted-input
       AOI21 and AO21, NOR3, OR2, AOI22, MUX4), and the engine writes its
       corrections in the spare masters, so that its check covers what is
       wired.
     - ``make eco-patch`` and its report; ``make eco-proof``
   * - N3
     - The engine pairs endpoints by name, so a spare flip-flop of the
       layout fails its proof, and the ECO stage's dead-gate sweep would
       remove every unused spare.
     - major
     - Spares carry one name pattern. The engine and its proof leave spare
       flip-flops unpaired and prove their next state constant and their
       reset inactive, and the metal-only stage removes no gate (the
       placement ECO's sweep skips the spares).
     - ``make eco-proof-spare-fault``; the spare count before and after
       revision 1 (``scripts/spare_report.tcl``)
   * - N4
     - The ECO's repair rounds pad port registers, and the held-wire router
       may release a clock net lying on a used spare's pin access, and
       either changes the clock network that the stepping must keep.
     - major
     - Revision 1's rounds only judge the window, and the router with
       ``--hold-clocks`` names the spare under a clock wire, or nearest a
       violation that a clock net takes part in, and the assignment is made
       again without it, in the first two attempts. A clock net in the way
       with no used spare within 10 um, and from the third attempt any clock
       net in the way, is routed again, its cells, places and sinks
       unchanged.
     - ``make eco-metal-fault`` (a register named as a changed cell stops
       the router); ``[frozen]`` clock_tree and the clocks check on revision
       1
   * - N5
     - Keeping the spares out of every channel in front of the SRAM pins
       would also keep them from the control units in the centre channel,
       which port 0's pins face.
     - minor
     - The keep-outs are the 25 um strips beside the banks' port-0 pins and
       the pin fronts in the gaps between macros.
     - the floorplan check on the placed base; the C3 read after global
       routing
   * - N6
     - Spares of drive 1 cost the stall path about a nanosecond where a
       correction takes over a net that the base drove with a cell of drive
       2 to 8: run 16's first revision 1 read -0.496 ns at ss, with 0.42 ns
       in an inv_1 and 0.56 ns in a nor2_1 (0.64 ns output slew).
     - major
     - Each control cluster holds one inv_4, nand2_4, nor2_4 and or2_4 and
       each general cluster an inv_4 and a nor2_4, and the margin and ECO
       stages move a correction with less than the stepping margin at its
       output to the nearest stronger spare of its function where that
       improves its slack (the plan, Spare cells, and ECO layout and proof).
     - the margin stage's report; revision 1's judging round and sign-off
       at ss
   * - N7
     - Patch loads on base nets break the slew and capacitance limits: run
       16's first revision 1 failed its judging round on 35 slew pins (the
       spare mux4_1 selects on two xor2_1 outputs) and 4 capacitance pins.
     - major
     - A base net that the patch loads over 90% of the slew limit or over
       the capacitance limit gets a stronger base driver in the margin
       stage and a spare buffer for the patch loads in both stages.
     - the margin stage's report (``spares.rpt``); revision 1's judging
       round
   * - N8
     - A long clock net breaks the slew limit in sign-off: in run 17 eleven
       pins of clknet_4_12__leaf_core_clk_input_net22242, a level-4 net of
       the core_clk tree that drives fourteen leaf buffers, read 0.7501 to
       0.7510 ns at ss against the 0.75 ns limit, which the repair rounds'
       own extraction read at 0.749 ns. The net carries bank 3's read-port
       clock gate, which the clock stage hangs one level up the tree (the
       plan, Clock trees) after the tree's own repair, 584 um from
       the net's clkbuf_16: 0.37 pF of wire and 0.50 pF in all, and its
       driver's own output read 0.748 ns. Its four antenna diodes add
       under 1% of that. Bank 2's read-port gate gives a second such net
       (0.70 ns).
     - major
     - The repair rounds count a clock net with a pin over 90% of the
       slew limit as a missed limit and move its load farthest from a
       buffer driver to a clkbuf_8 beside the driver, on the same level of
       the tree (the plan, Layout runs). The rounds count antenna nets as
       a missed limit too, and give a register pin a buf_6. The clock
       stage itself still hangs the bank gates after the tree's repair.
     - sign-off's electrical check on the base
   * - N9
     - The repair stage's held-wire routing reads the routed database back
       from DEF, which carries no dont_touch, so run 18's final base holds
       its 957 spare gates without it, and the floorplan check on the final
       database (``make check-utilisation``) fails on each of them. The
       attribute is the tools' alone and changes no mask. Revision 1's
       stage sets it on its free spare gates before its own held-wire
       routing, which goes through DEF as well.
     - minor
     - The held-wire router copies dont_touch of cells and nets from the
       database that it starts from.
     - ``make check-utilisation`` on the final base
   * - N10
     - Each antenna repair of the metal-only revision costs a whole routing
       attempt, and the attempt moves the violations to other nets: run
       18's second revision 1 left four nets over the ratio after its
       second attempt, one after its third and two others after its
       fourth, each attempt 40 to 65 minutes of the held-wire router, with
       no DRC violation after any of them.
     - major
     - A diode goes beside each gate pin over the ratio, and an attempt
       that ends with antenna violations alone keeps its routing: the next
       one wires the diodes on top of it and routes only their nets (the
       plan, ECO layout and proof).
     - revision 1's routing attempts (``build/eco/eco.log``)

Review of reset, SRAM pin and extraction faults
-----------------------------------------------

Release 1.2's base (run 18) and its RTL were read for state that a core
reset can cut, for the SRAM pin waiver against its own reason, and for the
flow's extractions against the hand-off SPEF. N14 and N15 were found in
the layout runs that followed (runs 19 and 20).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N11
     - A ``PATTERN`` write is answered and then lost to a core reset, with
       ``ring_drop`` clear. The ring answers the write two core cycles
       before the pattern SRAMs take it, and the two strobe registers in
       between (``pattern_write`` in ``gcp_regs`` and each lane's
       ``pattern_write_q``) were cleared by the asynchronous reset. At
       core_clk 12.8 ns a reset that fell under 1 ns before the SRAM edge,
       with a ring_clk edge between the answer and the reset, left the old
       word in every lane. A reset on the SRAM edge itself changed the
       macro's select, write enable and address select asynchronously.
     - major
     - The table write's strobes have no reset (the plan, Clocks, resets and
       modes), so an answered write always completes, in every lane.
     - the own reset-write check (a ``PATTERN`` write cut by a core reset
       at sub-cycle steps, at 12.8 ns and at slower core clocks)
   * - N12
     - The SRAM address and mask pins were held only to the design's
       0.75 ns, fifteen times what the waiver's reason supports, so run
       18's return-buffer address read 0.4654 ns, 11.6 times the range of
       the macro's tables, and its setup and hold were signed off from
       tables applied far outside it.
     - major
     - The pins are held to 0.10 ns (the plan, SRAM pin transitions), with
       a buf_8 beside each pin from the clock stage and the repair rounds
       aiming at 90% of it.
     - sign-off's electrical check; the repair rounds' report
   * - N13
     - The repair rounds, revision 1's routed timing and the SRAM
       clock-window check extracted without the vias' resistance, which the
       hand-off SPEF has, so the check's 0.05 ns margins were optimistic by
       the vias' share.
     - minor
     - One procedure sets the kit's cut resistances for every extraction of
       the flow (the plan, Layout runs).
     - the clock-window check and the repair rounds against sign-off
   * - N14
     - Revision 1 missed setup. The patch lengthens the stall, and the
       stall reached ``u_regs.beam_count`` through ``beam_start``, which
       entered the counter as its carry-in and ran through the 32-bit carry
       chain (about 2.4 ns at ss). Run 19's placement ECO read -0.245 ns on
       ``beam_count[28]`` after its first repair round and found nothing
       more to size, and its metal-only builds read -1.452 ns (run 19) and
       -0.496 ns (run 16) on the same paths through drive-1 spares.
     - major
     - The counter adds its increment ahead of ``beam_start``, which only
       selects (the plan, Pipeline). Revision 1 is a placement ECO, with
       its cells sized and placed beside their loads and its sizing rounds
       unbuffered. The metal-only stage stays in the flow
       (``ECO_STYLE=metal``) and is not built.
     - revision 1's repair rounds and sign-off (run 20)
   * - N15
     - The repair rounds padded early port registers with clkbuf_1 cells,
       and where the cells are packed the legaliser put a pad 30 to 50 um
       from its register. Such a pad added up to 0.45 ns on its wire, so
       run 20's ``u_decide.queue_read_pointer[1]_reg`` ended 0.501 ns after
       the mean behind two pads, and ``queue_read_pointer[2]_reg`` read
       156 ps of clock slew at tt. The rounds counted only early registers,
       so the stage ended clean and sign-off failed the port-register
       window and the clock-pin slew.
     - major
     - A register more than 0.35 ns late loses the pad in front of its
       clock pin, and a pad over 0.20 ns of slew at ss becomes a clkbuf_2
       (the plan, Layout runs). Both count as misses in the judging round.
     - the repair rounds' report; sign-off's clocks check (run 20)
