-- Terrain cache fill, gather and replay protocol as messages between the fill unit, the tag table, the lanes and the banks

-- Every agent takes one message at a time, in any order the channels allow, and a message that its receiver does not
-- expect in its present state is an error. The fill unit talks to the tag table over one ordered channel, and every
-- other channel holds one message.

const
  LANES: 3;
  BANKS: 1;
  SLOTS: 2;
  WORDS: 2;
  TILES: 3;
  SAMPLE_TILES: 2;
  DEPTH: 4;
  ECO_LEVEL: 3;
  TAG_QUEUE: 2;

  -- tiles and sample groups sent in one run
  FILLS: 4;
  RUN_GROUPS: 2;

  -- false is the base design, true the ECO
  ECO: false;

  -- Faulty rules, kept to show that the checks fail. FAULT must be NO_FAULT for a real run.
  NO_FAULT: 0;
  NO_DRAIN: 1;
  SET_WITH_WRITE: 2;
  LOST_REPLAY: 3;
  REVERSED_BEATS: 4;
  FAULT: NO_FAULT;

  CHOICES: SAMPLE_TILES * WORDS;
  GROUPS: CHOICES * CHOICES;
  INPUTS: 3 + 2 * TILES;

type
  -- Lanes are interchangeable here, so the checker may treat states that differ only in lane numbering as one
  lane_t: scalarset(LANES);
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  tile_t: 0..TILES-1;
  count_t: 0..DEPTH;
  tlast_t: 0..DEPTH+1;
  readers_t: 0..LANES;

  entry_t: record
    slot: slot_t;
    word: word_t;
    tile: tile_t;
    last: boolean;
  end;

  -- fill unit to tag table, in order
  tag_kind_t: enum { TAG_CLEAR, TAG_SET };
  tag_message_t: record
    kind: tag_kind_t;
    slot: slot_t;
    tile: tile_t;
    good: boolean;
  end;

  -- lane to tag table
  request_kind_t: enum { LOOKUP, RELEASE };
  request_t: record
    kind: request_kind_t;
    tile: tile_t;
    slot: slot_t;
  end;

  -- tag table or bank to lane
  reply_kind_t: enum { HIT, MISS, DATA, REPLAY };
  reply_t: record
    kind: reply_kind_t;
    slot: slot_t;
    tile: tile_t;
  end;

  -- tag table or bank to fill unit
  fill_kind_t: enum { DRAINED, WRITE_DONE };
  fill_message_t: record
    kind: fill_kind_t;
    slot: slot_t;
  end;

  gather_t: record
    slot: slot_t;
    word: word_t;
  end;

  slot_state_t: enum { INVALID, VALID, DRAINING, FILLING };
  fill_state_t: enum { IDLE, CLEARING, WRITING, WRITE_WAIT };
  lane_state_t: enum { FREE, LOOKING, GATHERING, DONE };

var
  -- tag table
  slot_state: array [slot_t] of slot_state_t;
  slot_tile: array [slot_t] of tile_t;
  readers: array [slot_t] of readers_t;
  next_slot: slot_t;

  -- banks
  memory: array [slot_t] of array [word_t] of tile_t;
  gather_in: array [bank_t] of array [lane_t] of gather_t;
  write_in: array [bank_t] of entry_t;

  -- fill unit
  fills_left: 0..FILLS;
  in_tile: boolean;
  in_tile_id: tile_t;
  in_slot: slot_t;
  in_word: word_t;
  fill: array [0..DEPTH-1] of entry_t;
  fill_count: count_t;
  fill_state: fill_state_t;
  fill_in: fill_message_t;

  -- fill unit to tag table
  tag_queue: array [0..TAG_QUEUE-1] of tag_message_t;
  tag_count: 0..TAG_QUEUE;

  -- lanes
  groups_left: 0..RUN_GROUPS;
  lane_state: array [lane_t] of lane_state_t;
  lane_tile: array [lane_t] of tile_t;
  lane_word: array [lane_t] of word_t;
  lane_hit: array [lane_t] of boolean;
  lane_slot: array [lane_t] of slot_t;
  request: array [lane_t] of request_t;
  reply: array [lane_t] of reply_t;

  -- for the checks only
  written: array [slot_t] of 0..WORDS;

function bank_of(word: word_t): bank_t;
begin
  return word % BANKS;
end;

-- word that the fill unit writes for a beat
function write_word(word: word_t): word_t;
begin
  if FAULT = REVERSED_BEATS then
    return WORDS - 1 - word;
  end;
  return word;
end;

-- different words asked of a bank, counted up to three
function words_at(bank: bank_t): 0..3;
var n: 0..3;
    first: gather_t;
    second: gather_t;
begin
  n := 0;
  undefine first;
  undefine second;
  for l: lane_t do
    if !isundefined(gather_in[bank][l].slot) then
      if n = 0 then
        n := 1;
        first := gather_in[bank][l];
      elsif gather_in[bank][l] != first then
        if n = 1 then
          n := 2;
          second := gather_in[bank][l];
        elsif gather_in[bank][l] != second then
          n := 3;
        end;
      end;
    end;
  end;
  return n;
end;

procedure send_tag(kind: tag_kind_t; slot: slot_t; tile: tile_t; good: boolean);
begin
  assert tag_count < TAG_QUEUE "tag queue overflow";
  tag_queue[tag_count].kind := kind;
  tag_queue[tag_count].slot := slot;
  if kind = TAG_SET then
    tag_queue[tag_count].tile := tile;
    tag_queue[tag_count].good := good;
  end;
  tag_count := tag_count + 1;
end;

procedure send_reply(lane: lane_t; kind: reply_kind_t; slot: slot_t; tile: tile_t);
begin
  assert isundefined(reply[lane].kind) "lane reply channel overflow";
  reply[lane].kind := kind;
  if kind = HIT then
    reply[lane].slot := slot;
  end;
  if kind = DATA then
    reply[lane].tile := tile;
  end;
end;

procedure send_fill(kind: fill_kind_t; slot: slot_t);
begin
  assert isundefined(fill_in.kind) "fill channel overflow";
  fill_in.kind := kind;
  fill_in.slot := slot;
end;

startstate
begin
  for s: slot_t do
    slot_state[s] := INVALID;
    readers[s] := 0;
    written[s] := 0;
  end;
  undefine slot_tile;
  next_slot := 0;

  undefine memory;
  undefine gather_in;
  undefine write_in;

  fills_left := FILLS;
  in_tile := false;
  undefine in_tile_id;
  undefine in_slot;
  undefine in_word;
  undefine fill;
  fill_count := 0;
  fill_state := IDLE;
  undefine fill_in;

  undefine tag_queue;
  tag_count := 0;

  groups_left := RUN_GROUPS;
  for l: lane_t do
    lane_state[l] := FREE;
  end;
  undefine lane_tile;
  undefine lane_word;
  undefine lane_hit;
  undefine lane_slot;
  undefine request;
  undefine reply;
end;

-- tile stream into the fill buffer: none, beat, TLAST beat, then first beat of each tile without and with TLAST
ruleset input: 1..INPUTS-1 do
rule "fill beat"
  fill_count < DEPTH &
  (in_tile -> input <= 2) &
  (!in_tile -> (input >= 3 & fills_left > 0)) &
  ((input = 1 & in_tile) -> in_word < WORDS - 1)
==>
var entry: entry_t;
    found: boolean;
begin
  entry.last := input = 2 | (input >= 3 & input % 2 = 0);
  if in_tile then
    entry.tile := in_tile_id;
    entry.slot := in_slot;
    entry.word := in_word;
  else
    -- slot: a fill of the same tile in flight, else its resident slot, else round robin
    entry.tile := (input - 3) / 2;
    entry.word := 0;
    fills_left := fills_left - 1;
    found := false;
    for i: 0..DEPTH-1 do
      if !found & i < fill_count then
        if fill[i].tile = entry.tile then
          found := true;
          entry.slot := fill[i].slot;
        end;
      end;
    end;
    for i: 0..TAG_QUEUE-1 do
      if !found & i < tag_count then
        if tag_queue[i].kind = TAG_SET then
          if tag_queue[i].tile = entry.tile then
            found := true;
            entry.slot := tag_queue[i].slot;
          end;
        end;
      end;
    end;
    for s: slot_t do
      if !found & slot_state[s] = VALID then
        if slot_tile[s] = entry.tile then
          found := true;
          entry.slot := s;
        end;
      end;
    end;
    if !found then
      entry.slot := next_slot;
      next_slot := (next_slot + 1) % SLOTS;
    end;
  end;

  fill[fill_count] := entry;
  fill_count := fill_count + 1;
  if entry.last then
    in_tile := false;
    undefine in_tile_id;
    undefine in_slot;
    undefine in_word;
  else
    in_tile := true;
    in_tile_id := entry.tile;
    in_slot := entry.slot;
    in_word := entry.word + 1;
  end;
end;
end;

-- fill unit
rule "fill clears the slot of a new tile"
  fill_state = IDLE & fill_count > 0 & tag_count < TAG_QUEUE
==>
begin
  assert fill[0].word = 0 "tile does not start at its first word";
  send_tag(TAG_CLEAR, fill[0].slot, 0, false);
  fill_state := CLEARING;
end;

rule "fill writes the head beat"
  fill_state = WRITING & fill_count > 0 & isundefined(write_in[bank_of(write_word(fill[0].word))].slot) &
  (FAULT = SET_WITH_WRITE & fill[0].last -> tag_count < TAG_QUEUE)
==>
var entry: entry_t;
begin
  entry := fill[0];
  entry.word := write_word(fill[0].word);
  write_in[bank_of(entry.word)] := entry;
  if FAULT = SET_WITH_WRITE & fill[0].last then
    send_tag(TAG_SET, fill[0].slot, fill[0].tile, fill[0].word = WORDS - 1);
  end;
  fill_state := WRITE_WAIT;
end;

rule "fill receives"
  !isundefined(fill_in.kind) & (fill_in.kind = WRITE_DONE -> (!fill[0].last | FAULT = SET_WITH_WRITE | tag_count < TAG_QUEUE))
==>
begin
  switch fill_in.kind
  case DRAINED:
    if fill_state = CLEARING & fill_in.slot = fill[0].slot then
      fill_state := WRITING;
    else
      error "fill unit: unexpected DRAINED";
    end;
  case WRITE_DONE:
    if fill_state = WRITE_WAIT & fill_in.slot = fill[0].slot then
      if fill[0].last then
        if FAULT != SET_WITH_WRITE then
          send_tag(TAG_SET, fill[0].slot, fill[0].tile, fill[0].word = WORDS - 1);
        end;
        fill_state := IDLE;
      else
        fill_state := WRITING;
      end;
      for i: 0..DEPTH-2 do
        fill[i] := fill[i + 1];
      end;
      undefine fill[DEPTH - 1];
      fill_count := fill_count - 1;
    else
      error "fill unit: unexpected WRITE_DONE";
    end;
  end;
  undefine fill_in;
end;

-- tag table
rule "tags receive from the fill unit"
  tag_count > 0 & (tag_queue[0].kind = TAG_CLEAR -> isundefined(fill_in.kind))
==>
var message: tag_message_t;
    s: slot_t;
begin
  message := tag_queue[0];
  s := message.slot;
  switch message.kind
  case TAG_CLEAR:
    if slot_state[s] = VALID | slot_state[s] = INVALID then
      undefine slot_tile[s];
      if readers[s] = 0 | FAULT = NO_DRAIN then
        slot_state[s] := FILLING;
        send_fill(DRAINED, s);
      else
        slot_state[s] := DRAINING;
      end;
    else
      error "tags: unexpected CLEAR";
    end;
  case TAG_SET:
    if slot_state[s] = FILLING then
      if message.good then
        assert written[s] = WORDS "tag set before every word of its tile is written";
        slot_state[s] := VALID;
        slot_tile[s] := message.tile;
      else
        slot_state[s] := INVALID;
      end;
      written[s] := 0;
    else
      error "tags: unexpected SET";
    end;
  end;

  for i: 0..TAG_QUEUE-2 do
    tag_queue[i] := tag_queue[i + 1];
  end;
  undefine tag_queue[TAG_QUEUE - 1];
  tag_count := tag_count - 1;
end;

ruleset l: lane_t do
rule "tags receive from a lane"
  !isundefined(request[l].kind) & isundefined(reply[l].kind) &
  (request[l].kind = RELEASE -> isundefined(fill_in.kind))
==>
var s: slot_t;
    found: boolean;
begin
  switch request[l].kind
  case LOOKUP:
    found := false;
    for t: slot_t do
      if slot_state[t] = VALID then
        if slot_tile[t] = request[l].tile then
          assert !found "two tags hit one sample";
          found := true;
          s := t;
        end;
      end;
    end;
    if found then
      readers[s] := readers[s] + 1;
      send_reply(l, HIT, s, 0);
    else
      send_reply(l, MISS, 0, 0);
    end;
  case RELEASE:
    s := request[l].slot;
    if readers[s] = 0 then
      error "tags: unexpected RELEASE";
    end;
    readers[s] := readers[s] - 1;
    if readers[s] = 0 & slot_state[s] = DRAINING then
      slot_state[s] := FILLING;
      send_fill(DRAINED, s);
    end;
  end;
  undefine request[l];
end;
end;

-- lanes
ruleset group: 1..GROUPS do
rule "issue a sample group"
  groups_left > 0 & forall l: lane_t do lane_state[l] = FREE & isundefined(request[l].kind) end
==>
var code: 0..GROUPS;
begin
  groups_left := groups_left - 1;
  code := group - 1;
  for l: lane_t do
    lane_state[l] := LOOKING;
    lane_tile[l] := code % CHOICES / WORDS;
    lane_word[l] := code % CHOICES % WORDS;
    code := code / CHOICES;
    request[l].kind := LOOKUP;
    request[l].tile := lane_tile[l];
  end;
end;
end;

ruleset l: lane_t do
rule "lane receives"
  !isundefined(reply[l].kind) &
  ((reply[l].kind = HIT | reply[l].kind = REPLAY) -> isundefined(gather_in[bank_of(lane_word[l])][l].slot))
==>
begin
  switch reply[l].kind
  case HIT:
    if lane_state[l] = LOOKING then
      lane_hit[l] := true;
      lane_slot[l] := reply[l].slot;
      gather_in[bank_of(lane_word[l])][l].slot := lane_slot[l];
      gather_in[bank_of(lane_word[l])][l].word := lane_word[l];
      lane_state[l] := GATHERING;
    else
      error "lane: unexpected HIT";
    end;
  case MISS:
    if lane_state[l] = LOOKING then
      lane_hit[l] := false;
      undefine lane_tile[l];
      undefine lane_word[l];
      lane_state[l] := DONE;
    else
      error "lane: unexpected MISS";
    end;
  case REPLAY:
    if lane_state[l] = GATHERING then
      gather_in[bank_of(lane_word[l])][l].slot := lane_slot[l];
      gather_in[bank_of(lane_word[l])][l].word := lane_word[l];
    else
      error "lane: unexpected REPLAY";
    end;
  case DATA:
    if lane_state[l] = GATHERING then
      assert reply[l].tile = lane_tile[l] "gather returns another tile's data";
      undefine lane_tile[l];
      undefine lane_word[l];
      lane_state[l] := DONE;
    else
      error "lane: unexpected DATA";
    end;
  end;
  undefine reply[l];
end;
end;

-- the group goes on once every lane has its data, and only then are its hits released
rule "group completes"
  forall l: lane_t do lane_state[l] = DONE & isundefined(request[l].kind) end
==>
begin
  for l: lane_t do
    if lane_hit[l] then
      request[l].kind := RELEASE;
      request[l].slot := lane_slot[l];
    end;
    lane_state[l] := FREE;
  end;
  undefine lane_hit;
  undefine lane_slot;
end;

-- banks: one read of a word serves every lane waiting on it, on port 1 or port 0; a fill write on port 0
ruleset b: bank_t; l: lane_t do
rule "bank reads a word"
  !isundefined(gather_in[b][l].slot) & isundefined(reply[l].kind)
==>
var target: gather_t;
    sharers: 0..LANES;
begin
  target := gather_in[b][l];
  assert !isundefined(memory[target.slot][target.word]) "gather reads a word never written";
  sharers := 0;
  for k: lane_t do
    if !isundefined(gather_in[b][k].slot) then
      if gather_in[b][k] = target then
        send_reply(k, DATA, target.slot, memory[target.slot][target.word]);
        undefine gather_in[b][k];
        sharers := sharers + 1;
      end;
    end;
  end;
  cover "lanes share one read" sharers >= 2;
end;

-- A word loses arbitration to two other words, or in the ECO to a fill write that holds port 0. Every lane
-- on the word is refused.
rule "bank refuses a word"
  !isundefined(gather_in[b][l].slot) & isundefined(reply[l].kind) &
  (words_at(b) >= 3 | (ECO & fill_count >= ECO_LEVEL & !isundefined(write_in[b].slot) & words_at(b) >= 2))
==>
var target: gather_t;
    sharers: 0..LANES;
    words: 0..3;
begin
  target := gather_in[b][l];
  words := words_at(b);
  sharers := 0;
  for k: lane_t do
    if !isundefined(gather_in[b][k].slot) then
      if gather_in[b][k] = target then
        if k = l | FAULT != LOST_REPLAY then
          send_reply(k, REPLAY, 0, 0);
        end;
        undefine gather_in[b][k];
        sharers := sharers + 1;
      end;
    end;
  end;
  cover "a conflict refuses a word" words >= 3 | LANES < 3;
  cover "a fill write refuses a shared word" !ECO | LANES < 3 | (sharers >= 2 & !isundefined(write_in[b].slot));
end;
end;

ruleset b: bank_t do
rule "bank writes a fill beat"
  !isundefined(write_in[b].slot) & isundefined(fill_in.kind) &
  (words_at(b) < 2 | (ECO & fill_count >= ECO_LEVEL))
==>
var entry: entry_t;
begin
  entry := write_in[b];
  assert readers[entry.slot] = 0 "fill write into a slot that a group still holds";
  assert slot_state[entry.slot] != VALID "fill write into a slot with a valid tag";
  assert entry.word = written[entry.slot] "fill writes out of beat order";

  -- The slot's old data is dead from its first write on, so it is dropped to keep the state space small.
  if written[entry.slot] = 0 then
    undefine memory[entry.slot];
  end;
  memory[entry.slot][entry.word] := entry.tile;
  written[entry.slot] := written[entry.slot] + 1;
  send_fill(WRITE_DONE, entry.slot);
  undefine write_in[b];
end;
end;

-- Once the stream and the groups are spent and everything has drained, the model idles here. Any other state
-- without a successor is a deadlock.
rule "idle"
  fills_left = 0 & !in_tile & groups_left = 0 & fill_count = 0 & tag_count = 0 & isundefined(fill_in.kind) &
  forall l: lane_t do lane_state[l] = FREE & isundefined(request[l].kind) end
==>
begin
end;

invariant "valid tag holds its own tile"
  forall s: slot_t do
    slot_state[s] = VALID -> forall w: word_t do
      !isundefined(memory[s][w]) & memory[s][w] = slot_tile[s]
    end
  end;

invariant "one slot per tile"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot_state[s] = VALID & slot_state[t] = VALID) -> slot_tile[s] != slot_tile[t]
  end end;
