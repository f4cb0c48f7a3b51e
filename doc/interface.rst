Wattlebird-GCP interface specification
======================================

The ground-clutter predictor (``gcp``) takes one beam descriptor at a time,
finds where each of the beam's 4,096 ground samples lands on the cached
terrain, predicts the clutter level of every range bin at both antenna tilts,
and compares the prediction with the measured returns of that bin. Bins that
look like clutter are masked, and the others leave with the predicted clutter
power subtracted. This document gives everything that can be seen at the
ports and registers, and it is the reference for the testbench and the
reference model.

The block has one parameter, ``LANES`` (default 4, legal 3 to 5), which sets
how many samples are processed per ``core_clk`` cycle. Nothing in this
document depends on it except the timing and the ``ID`` register.


Ports
-----

Every input is registered beside its pins, and every ready output comes
straight from a register. All handshakes are valid/ready: a transfer takes
place on a rising edge of ``core_clk`` where both are high. A sender must hold
its data and valid until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 78 MHz core clock (12.8 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - east
     - 20 MHz ring clock (50 ns), asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - ring reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - in, out, in
     -
     - core
     - west
     - beam descriptor
   * - ``fill_tvalid``, ``fill_tready``, ``fill_tdata[31:0]``, ``fill_tuser[7:0]``, ``fill_tlast``
     - in, out, in, in, in
     -
     - core
     - west
     - terrain tile fill, AXI4-Stream
   * - ``ret_valid``, ``ret_ready``, ``ret_data[31:0]``
     - in, out, in
     -
     - core
     - north
     - measured returns, one word per bin
   * - ``out_valid``, ``out_ready``, ``out_data[33:0]``
     - out, in, out
     -
     - core
     - south
     - result, one word per bin
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     -
     - ring
     - east
     - register ring, upstream
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     -
     - ring
     - east
     - register ring, downstream
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - in
     -
     - shift clocks
     - east
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[3:0]``
     - out
     -
     - shift clocks
     - east
     - chain outputs

``scan_mode`` and ``scan_en`` must be low in functional operation.


Coordinates and units
---------------------

Terrain is a square of 256 x 256 elevation posts, split into 16 x 16 tiles of
16 x 16 posts. Coordinates wrap modulo 256 posts, so the terrain DMA keeps the
cached tiles in a frame that moves with the aircraft. Inside the block a
ground position is held in units of 1/128 post, as a 15-bit unsigned number
that wraps. Its bits ``[14:7]`` give the post, ``[14:11]`` the tile and
``[10:7]`` the post inside the tile.

A tile tag is ``{tile_y[3:0], tile_x[3:0]}``. An elevation post is a 16-bit
unsigned height in units of 0.25 m.

Angles are held as angle codes of 1/1200 rad (about 0.048 degree). The
depression angle is a 12-bit code, and tilts step in units of 8 codes.

A level is a base-2 logarithm of a power in the format u5.11 (16 bits, 2,048
per octave). Measured returns, predictions and outputs are all levels.


Beam descriptor
---------------

One descriptor starts one beam. It is taken into a register at the west pins,
and ``desc_ready`` is high while that register is empty, so one descriptor can
wait while the previous beam runs.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - meaning
   * - ``[12:0]``
     - ``pos_x``
     - u8.5 posts
     - ground position of the first sample's bin centre (bin 0), x
   * - ``[25:13]``
     - ``pos_y``
     - u8.5 posts
     - the same, y
   * - ``[37:26]``
     - ``alt``
     - u12, 4 m
     - aircraft altitude
   * - ``[44:38]``
     - ``step_x``
     - s0.6 posts
     - ground step from one range bin to the next, x (beam direction,
       attitude corrected)
   * - ``[51:45]``
     - ``step_y``
     - s0.6 posts
     - the same, y
   * - ``[57:52]``
     - ``tilt_a``
     - s6, 8 codes
     - antenna tilt A, positive down
   * - ``[63:58]``
     - ``tilt_b``
     - s6, 8 codes
     - antenna tilt B

The sample of bin ``b`` (0 to 511) and cross-range index ``c`` (0 to 7) lies
at the ground position, in 1/128 post and modulo 2\ :sup:`15`::

    X(b, c) = 4 * pos_x + 2 * b * step_x - (2c - 7) * step_y
    Y(b, c) = 4 * pos_y + 2 * b * step_y + (2c - 7) * step_x

so the eight cross-range samples of a bin are spaced by one range step,
across the beam, centred on the beam axis. Samples are processed in the order
``s = 8b + c``, and ``LANES`` consecutive samples form one group. Groups
start again at sample 0 of every beam, so the last group of a beam holds
``4096 mod LANES`` samples when that is not zero (one sample at three and at
five lanes) and never takes samples of the next beam.

A beam starts only when all of these hold:

- the descriptor register is full and the control register's ``hold`` bit is
  clear;
- every tile whose ``TLAST`` beat was accepted before the descriptor was
  accepted, or on the same clock edge, has been written and tagged (or marked
  invalid);
- bin 0 is admitted (see Flow control).

Beams follow each other without idle cycles: when these hold, the first group
of beam N+1 follows the last group of beam N in the next cycle.


Clutter prediction
------------------

Each sample is computed as below. All arithmetic is on unsigned or two's
complement integers of sufficient width unless a width is given, ``>>`` is a
logical shift of a non-negative value, and ``clamp(v, lo, hi)`` limits v to
the range.

Terrain look-up. The sample's post is ``(px, py) = (X[14:7], Y[14:7])`` in
tile ``(px[7:4], py[7:4])``. If no valid tag equals that tile, the sample is a
miss. It adds zero power at both tilts, never stalls, and counts once in
``MISS_COUNT``. Otherwise ``elev`` is the post's elevation in the cached tile.

Height above terrain::

    h = clamp(16 * alt - elev, 0, 65535)

Range. With ``RANGE_OFFSET`` from the register map, the bin's range in bins
is ``n = (b + RANGE_OFFSET) mod 2^16``. Its reciprocal is taken from a
128-entry table::

    e     = index of the leading one of n   (0 for n = 0)
    idx   = ((n << 7) >> e) & 127           (seven bits below the leading one)
    RECIP[i] = floor(2^22 / (128 + i))      for i = 0 .. 127

Depression angle, with the earth curvature term::

    dep = clamp(((h * RECIP[idx]) >> (e + 14)) + ((n * CURV_COEFF) >> 16), 0, 4095)

With 150 m bins this is ``h / R`` in codes of 1/1200 rad, and the default
``CURV_COEFF`` of 694 adds ``R / (2 * 8,500 km)``.

Pattern gain, for each tilt ``t`` in A and B::

    off_t  = clamp(dep - 8 * tilt_t + 256, 0, 511)
    word_t = PATTERN[off_t >> 1]
    gain_t = word_t[15:0] if off_t is even, else word_t[31:16]

The pattern table holds the two-way elevation-pattern gain at 512 angle
offsets (u16). Backscatter, from a 32-entry table of u16 values indexed by
the grazing angle, taken as equal to the depression angle::

    bs = BACKSCATTER[min(dep >> 5, 31)]

Power at each tilt, u20::

    p_t = (gain_t * bs) >> 12

Bin sum. ``S_t(b)`` is the sum of ``p_t`` over the eight samples of bin ``b``
(u23).

Level conversion. For an unsigned ``x`` of up to 32 bits::

    Lg(x) = 0                                           if x = 0
    Lg(x) = 2048 * m + (((x << (31 - m)) >> 20) & 2047)  otherwise,
            where m is the index of the leading one of x

which is the leading-one position with the next eleven bits as the fraction
(the shift is taken in 32 bits).

Prediction, for each tilt::

    pred_t(b) = clamp(Lg(S_t(b)) - 3 * Lg(n) + CAL_t, 0, 65535)

where ``CAL_t`` is a signed 16-bit register. The term ``3 * Lg(n)`` is the
range scaling of area clutter (power falls as R\ :sup:`-3`), done in the level
domain.


Decision and output
-------------------

The measured return of bin ``b`` is ``ret_data = {meas_B[15:0], meas_A[15:0]}``,
both levels. With the tolerances from the register map::

    level_match = |meas_A - pred_A| <= LEVEL_TOL
    ratio_match = |(meas_A - meas_B) - (pred_A - pred_B)| <= RATIO_TOL
    clutter     = level_match and ratio_match and pred_A >= CLUTTER_FLOOR

A clutter bin is masked, and its output values are zero. Otherwise the
predicted power is subtracted from the measured power at each tilt, through a
linear value of each level::

    Ax(L)   = ((2048 + L[10:0]) << L[15:11]) >> 11   (shifted in 43 bits, fits 32)
    out_t   = Lg(max(Ax(meas_t) - Ax(pred_t), 0))

The output word of bin ``b`` is::

    out_data = {first, mask, out_B[15:0], out_A[15:0]}

where ``first`` is 1 for bin 0 of a beam and ``mask`` is 1 for a clutter bin.
Outputs leave in bin order, 512 per beam.


Flow control
------------

The measured returns are a stream of 512 words per beam, in bin order, with
no beam marker. They wait in a 512-word return buffer, the pin register
included. ``ret_ready`` is high while the buffer has space, so the returns of
the next beam may arrive while the current beam runs. Returns may also arrive
late. A bin is admitted, and its first sample issued, only when its return
is in the buffer and a place in the 16-entry output queue is reserved for it.
A group that touches two bins waits until both are admitted. Nothing after
the sample issue stage ever waits, so ``out_ready`` low and late returns only
delay the issue of further bins.

The sustained rate, with returns early and ``out_ready`` high, is one group
per cycle plus the conflict stalls of the terrain banks, which gives
``ceil(4096 / LANES)`` cycles per beam plus stalls. The reference model counts
the stalls exactly, by the arbitration rule below.


Terrain cache
-------------

Tile fill. The fill port takes AXI4-Stream beats. A tile is the sequence of
beats up to and including ``TLAST``, and ``fill_tuser`` of its first beat is
its tag. A valid tile has exactly 128 beats. Beat ``k`` (0 to 127) carries the
posts ``x = 2 * k[2:0]`` and ``x + 1`` (in ``[15:0]`` and ``[31:16]``) of row
``y = k[6:3]``. The first beat accepted after ``core_rst_n`` is the first beat
of a tile, since the terrain DMA is reset with the block (see the integration
notes).

Storage. Four banks of 512 words hold 16 tile slots. A post pair ``(x, y)``
of slot ``s`` is held in bank ``{y[0] ^ x[2], x[1] ^ y[1]}`` at word
``{s[3:0], y[3:1], x[3:2]}``.

Slot choice. When the first beat of a tile reaches the head of the fill
buffer, its slot is chosen: a tile whose tag is valid in a slot, or is being
filled into one, reuses that slot; any other takes the next slot in
round-robin order, which starts at slot 0 after reset and moves on by one
each time it supplies a slot. At that moment the slot's tag is cleared. A clear and a set of
the same slot in one cycle leave it clear. A tile is being filled from its
slot choice until its tag is set or it fails the 128-beat rule. A tile that
directly follows a failed tile of the same tag may take that tile's slot or
the next round-robin slot; which one is left to the timing, and either leaves
one valid copy.

Writes. The beats are written in order, through each bank's read-write port.
Writes into a slot start only once no sample group in the tag compare or
arbitration stage, replays included, holds a hit on that slot. A write takes
the port only in a cycle in which no gather is granted it. The tag is set,
with the new tag, in the cycle after the one in which the ``TLAST`` beat is
presented to its bank's port, and samples hit it from the next cycle on.
While no gather is granted a read-write port, a valid tile's ``TLAST`` beat
is presented to its bank's port at most eight cycles after it is accepted. No
beat is written in the cycle in which its slot is chosen. A
tile whose ``TLAST`` is not its 128th beat, or which has more than 128 beats,
leaves its slot invalid and sets ``tile_error``; beats after the 128th are not
written.

Outcome of requests that meet:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a fill into slot s and samples on the tile held in s
     - each sample reads either the old tile, while its tag compare precedes
       the clear, or misses. It never reads the new tile's words before the
       new tag is set. Which samples see which is left to the timing.
   * - a fill of tile T and samples on T that follow its ``TLAST``
     - a beam whose descriptor is accepted after the ``TLAST`` beat sees T.
       Samples of a running beam hit T from the cycle after its tag is set.
   * - two consecutive fills of one slot (same tag)
     - the slot is invalid from the first write of the second tile to its
       tag set
   * - a resend of a resident tile
     - it reuses the slot, which is invalid during the fill
   * - several lanes on one bank
     - each bank serves at most two gathers a cycle (see Arbitration)
   * - a return-buffer write and a read of the same word
     - cannot happen, since a word is read only after it was written and is
       overwritten only after it was read
   * - a configuration write and a running beam
     - the write is dropped and ``cfg_error`` is set

Arbitration. In each cycle that holds a valid group, the lanes whose samples
hit and are not yet served ask their bank for their word. Each bank reads at
most two different words a cycle: the word of the first asking lane in
priority order on its read-only port, and the word of the next asking lane
that wants a different word on its read-write port. Every asking lane whose
word is one of the two is served, so lanes on the same word share one read.
The priority order starts at lane ``rr`` and goes up modulo ``LANES``, where
``rr`` is 0 after reset and advances by one after every cycle that holds a
valid group, stalled or not. If any lane is refused, the conflict stall is
raised in that cycle, the issue of new groups stops, and the refused lanes
ask again in the next cycle. The group moves on once every hit lane is
served. A group therefore takes ``max(1, ceil(w / 2))`` cycles, where ``w``
is the largest number of different words that its hit lanes want from one
bank, and the order only decides which lanes wait. A beam's stall count is
the number of extra cycles over its groups. With every lane on a different
word of one bank a group would take ``ceil(LANES / 2)`` cycles, but the
sample geometry lets a group ask one bank for at most three different words
at three and four lanes and four at five lanes (where a group straddles two
bins), so a group takes at most two cycles and no lane is refused twice.
Which lanes wait is free, and the bench does not judge it.


Revision 1: fill preemption
---------------------------

The second revision of the block changes one arbitration rule, so that a
tile fill keeps up with the faster bursts of the next terrain DMA. Everything
else in this specification holds for both revisions, and the revision field
of ``ID`` tells them apart.

Rule. In revision 0 a fill write takes its bank's read-write port only in a
cycle in which no gather is granted that port. In revision 1 the write also
takes the port from a gather when the fill buffer holds three or four of its
four entries. The count is the buffer's own at the start of the cycle, head
beat included, and beats in the skid register at the pins do not count. The write must still be allowed
in every other respect: its slot is chosen and no group in the tag compare or
arbitration stage holds a hit on the slot. A preempting write therefore never
goes to a word that a gather reads, and the tag set still follows the
``TLAST`` beat's write by one cycle.

The read-only port serves its word as usual. The lanes that would have
shared the read-write port's word are refused together, the conflict stall is
raised in that cycle, and they ask again in the next cycle like any refused
lane. When that word was shared by several lanes, all of them replay and
share one read again. A lane served earlier in its group keeps its post in
its hold register.

Which beats meet which gathers. The beats of a tile visit the banks in the
order 0, 1, 2, 3, 0, 1, 2, 3, 2, 3, 0, 1, ... given by the storage rule, and
two beats in a row go to one bank only from beat 16m + 15 to beat 16m + 16
(the end of one pair of rows and the start of the next). A replaying lane
with no other word on its bank is served by the read-only port. So, at any
lane count:

- a group takes at most one cycle more than in revision 0, and never more
  than three cycles;
- a lane is refused at most twice for its group. At three and four lanes
  this needs three words on one bank cut by beats 16m + 15 and 16m + 16. At
  five lanes it also happens when four words on one bank meet one
  preemption;
- a preemption can meet lanes that are already replaying, in exactly those
  cases. They follow the same rule and replay once more.

For example, with four lanes on three words A, B and C of bank 1 and a
buffer that holds three entries from beat 15 on, the first cycle reads A and
writes beat 15, the second reads B and writes beat 16, and the third reads
C while beat 17 goes to bank 0.

Fill wait. In revision 0 the block puts no bound on how long a beat waits:
it waits while gathers keep two words of its bank in every cycle (design
review, finding M1). In revision 1, from the fourth edge after ``core_rst_n`` is
released, ``fill_tready`` falls only while a tile's first beat waits at the
buffer head, so at most once for each tile, and never for more than four
consecutive ``core_clk`` cycles. Inside a tile the buffer never holds four
beats, because from three on the head is written in every cycle, and a low
``fill_tready`` needs a full buffer behind a full skid register. A first
beat waits for the slot choice (two cycles) and for the group that holds a
hit on the slot (at most two cycles).

Counters. ``STALL_COUNT`` counts every cycle in which the conflict stall is
raised, for a conflict or for a preemption. It equals the reference model's
count when no write preempts a gather while a beam runs, for example when
the fill source leaves the buffer below three entries. Otherwise it exceeds the
model's count by at most one for each group that asks two or more words of
one bank, and by no more than the number of beats written while the beam
runs. ``MISS_COUNT`` is the same in both revisions.

Mode changes and resets. A preemption needs a group in arbitration, so none
happens while the block is halted or idle, and a fill then runs at the full
rate of the stream. A core reset empties the skid register and the buffer,
drops the group in arbitration with its replays, and clears
``STALL_COUNT``, so no write is urgent after the release until three new
beats are buffered. A ring reset does not touch the fill or the arbiter.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - revision 0
     - revision 1
   * - a fill write and a gather's second word on one bank
     - the gather is served, the write waits
     - as revision 0 below three buffered entries; at three or four the
       write is made and the gather's lanes replay
   * - a fill write and the read-only port's word
     - never the same word, since writes wait for held hits
     - the same
   * - an urgent write into a slot that a group in C1 or C2 hits
     - the write waits
     - the write waits, and nothing is preempted


Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. A frame is seven
consecutive bytes with ``ring_in_valid`` high, and at least one idle cycle or
a new frame follows. Every byte passes the node with a fixed delay of 8
``ring_clk`` cycles, so frames leave in the order they arrived.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - ``[7:6]``
     - command: 01 write, 10 read, 00 and 11 passed untouched
   * - 0
     - ``[5:4]``
     - status: 00 pending, 01 done, 10 refused, 11 passed untouched
   * - 0
     - ``[3:0]``
     - hop count
   * - 1, 2
     -
     - register address, high byte first
   * - 3 to 6
     -
     - data, high byte first

A node takes a pending write or read frame whose hop count is zero and
passes on every other pending write or read frame with its hop count
decreased by one. Frames with another command or status pass untouched. A taken frame leaves
with status done. A write is carried out in the core, and a read frame leaves
with the register's value in bytes 3 to 6. A frame for this node leaves with
status refused, and changes nothing else apart from ``ring_drop`` (see
Resets), when the core is in reset, the previous write has not yet been taken
by the core, or the read value has not crossed back in time. Write frames for
this node can follow each other without idle cycles. A read that follows a
write to this node may come back refused unless at least three idle ring
cycles separate the two frames, since the write is still crossing. A read
that comes back done reads the register after the write. A read that follows
a read frame cut short may come back refused unless at least two idle ring
cycles separate the two frames. The read is started when byte 2
arrives, so a frame of fewer than seven bytes passes unchanged and is not
acted on, except that a read cut short has read its register (reads have no
side effects). While ``ring_rst_n`` is low the node passes nothing, and
framing restarts at the first valid byte after it ends. The full 16-bit
address is decoded, so no register appears at a second address.

A counter cleared by a write still counts the events of the same cycle, and
a sticky status event wins over a clearing write in the same cycle.

Register map
------------

Registers are 32 bits wide, addressed by word. Configuration registers and
tables can be written only while the block is idle (``STATUS.idle``). A write
to them at any other time is dropped and sets ``cfg_error``. ``CTRL`` and
``STATUS`` and the counters can be written at any time. Reads of table,
unmapped or write-only addresses return zero, and writes to read-only or
unmapped addresses do nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``CTRL``
     - rw
     - 0x1
     - bit 0 ``hold``: stop at the next beam boundary
   * - 0x001
     - ``STATUS``
     - ro, w1c
     - 0
     - bit 0 ``idle`` (ro), bit 8 ``cfg_error``, bit 9 ``ring_drop``,
       bit 10 ``tile_error`` (sticky, written 1 clears)
   * - 0x002
     - ``MISS_COUNT``
     - ro, write clears
     - 0
     - samples whose tile was not cached (wraps)
   * - 0x003
     - ``STALL_COUNT``
     - ro, write clears
     - 0
     - conflict stall cycles (wraps)
   * - 0x004
     - ``BEAM_COUNT``
     - ro, write clears
     - 0
     - beams started (wraps)
   * - 0x005
     - ``ID``
     - ro
     - see content
     - ``[31:16]`` 0x4743, ``[15:8]`` revision (0 in the base design, 1
       with fill preemption), ``[7:0]`` ``LANES``
   * - 0x010
     - ``RANGE_OFFSET``
     - cfg
     - 64
     - ``[15:0]`` range of bin 0, in bins
   * - 0x011
     - ``CURV_COEFF``
     - cfg
     - 694
     - ``[15:0]`` earth curvature coefficient
   * - 0x012
     - ``CAL_A``
     - cfg
     - 0
     - ``[15:0]`` signed level offset, tilt A
   * - 0x013
     - ``CAL_B``
     - cfg
     - 0
     - ``[15:0]`` signed level offset, tilt B
   * - 0x014
     - ``LEVEL_TOL``
     - cfg
     - 0
     - ``[15:0]`` level tolerance
   * - 0x015
     - ``RATIO_TOL``
     - cfg
     - 0
     - ``[15:0]`` tilt-ratio tolerance
   * - 0x016
     - ``CLUTTER_FLOOR``
     - cfg
     - 0xFFFF
     - ``[15:0]`` lowest predicted level that may be masked
   * - 0x020 to 0x03F
     - ``BACKSCATTER[i]``
     - cfg, wo
     - 0
     - ``[15:0]`` backscatter at grazing-angle index i
   * - 0x040 to 0x04F
     - ``TAG[s]``
     - ro
     - 0
     - bit 8 valid, ``[7:0]`` tag of slot s
   * - 0x100 to 0x1FF
     - ``PATTERN[w]``
     - cfg, wo
     - undefined
     - pattern gains at offsets 2w (``[15:0]``) and 2w + 1 (``[31:16]``)

Bits that the table does not name read as zero, and writes to them are
ignored.

``hold`` is set by reset, so the tables can be loaded before the first beam.
When ``hold`` is set the running beam finishes, and no further beam starts.
``idle`` is set when ``hold`` is in effect, no beam is running and no sample
or bin is in flight before the output queue. Table and backscatter writes go
to every lane's copy. ``MISS_COUNT`` and ``STALL_COUNT`` count every sample
and stall cycle. They equal the reference model's counts when no tile fill
meets the samples of a running beam, since which samples see a tile during
its fill is left to the timing.

Configuration registers hold 16 bits, read back zero-extended, and ignore
bits ``[31:16]`` of a write. ``TAG[s]`` holds the tag of the last tile whose
tag was set in slot s (zero after reset) with its valid bit; a clear changes
only the valid bit, a set that meets a clear in the same cycle still writes
the tag bits, and a tile that fails the 128-beat rule does not change them.


Resets
------

Each domain has its own active-low reset. Assertion is asynchronous and
release is synchronised in the reset's own domain. Each reset is also
synchronised into the other domain, where it clears that end of every
crossing but no other register.

While the core is in reset, ``desc_ready``, ``fill_tready``, ``ret_ready``
and ``out_valid`` are low, and ring frames for this node leave refused. The
core's state (tags, buffers, the running beam, the output queue, counters and
configuration registers) returns to its reset values. The pattern tables keep
their contents. While the ring is in reset, the node passes nothing and
drops what arrives. A configuration transfer in flight when either reset is
asserted is dropped and sets ``ring_drop``. It is never carried out later,
and no register of the domain that stays out of reset changes because of the
other domain's reset.

The minimum assertion length of each reset is 300 ns (six ``ring_clk``
cycles), and both clocks must run while either reset is asserted, because
the crossing's ends are cleared synchronously. The longest chain is the core
reset's: up to four ``ring_clk`` cycles for the node to see the core reset
and clear its request toggle (two synchroniser stages, one cycle of
metastability and one to clear), plus one crossing delay of 12.8 ns each
way, less the two ``core_clk`` cycles of the core's own reset synchroniser.
That is about 200 ns, and 300 ns leaves two ``ring_clk`` cycles of margin. A
shorter reset can let a write be carried out twice.

Reads count as transfers here: a read cut by a ring reset sets ``ring_drop``
too. A read cut by a core reset leaves refused, and sets ``ring_drop`` if it
was started before the reset reached the node, which is left to the timing. A
read frame for this node comes back done, when nothing else refuses it, at
any ``core_clk`` period up to 18.5 ns, and the bench runs the configuration
case at that period.

A transfer cut by a ring reset is either carried out, when it reached the
core before the block, or dropped with ``ring_drop`` set, never carried out
later. A transfer cut by a core reset sets ``ring_drop`` once the core is out
of reset. When both resets overlap, the whole block returns to its reset
state and ``ring_drop`` stays clear. After release, ports accept transfers
from the fourth ``core_clk`` edge on (two edges of reset synchroniser and one
to set the registered ready outputs), and the ring node takes frames from the
third ``ring_clk`` edge on. Frames for this node that begin at least ten
``ring_clk`` cycles after ``core_rst_n`` is released are not refused for the
reset.

The measured returns and the output carry no beam counter, so after
``core_rst_n`` the range processor, the terrain DMA and the weather processor
must restart from a beam boundary and a tile boundary. The integration notes
give the reset wiring that ensures this.
