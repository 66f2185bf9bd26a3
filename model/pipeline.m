-- Slice pipeline of one bank, cycle by cycle

const
  REQUEST_LIMIT: 3;
  WAY_COUNT: 2;
  SET_COUNT: 1;
  SECTOR_COUNT: 3;
  LINE_COUNT: 1;
  ENTRY_COUNT: 3;
  RETRY_DEPTH: 2;
  SLOT_COUNT: 2;
  COMMAND_CREDITS: 2;
  TX_CREDITS: 2;
  -- last lookup cycle that the same-set window holds a request against
  WINDOW_END: 7;

type
  way_t: 0..WAY_COUNT - 1;
  set_t: scalarset(SET_COUNT);
  sector_t: scalarset(SECTOR_COUNT);
  line_t: scalarset(LINE_COUNT);
  -- Line data is one bit. A write may carry the marked value (true) only while no
  -- copy of a marked value is left anywhere, so any read of the wrong write can be
  -- told from a read of the right one.
  value_t: boolean;
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  stage_t: 2..7;

  op_t: enum { OP_READ, OP_WRITE };
  entry_kind_t: enum { FREE, LINE_ISSUED, READ_LINE, FILL_LINE, WRITEBACK };
  command_kind_t: enum { READ, FILL, WRITE };

  line_flags_t: array [line_t] of boolean;
  way_flags_t: array [way_t] of boolean;

  -- The value of a read is the one it must return, taken at the handshake.
  request_t: record
    op: op_t;
    set: set_t;
    sector: sector_t;
    line: line_t;
    value: value_t;
    slot: slot_t;
  end;

  word_t: record
    tag: sector_t;
    valid: line_flags_t;
    dirty: line_flags_t;
  end;

  words_t: array [way_t] of word_t;

  -- Lookup record and bank stage together, because both have a fixed latency
  lookup_t: record
    valid: boolean;
    request: request_t;
    busy: way_flags_t;
    words: words_t;
    hit: boolean;
    way: way_t;
    line_valid: boolean;
    victim: sector_t;
    victim_dirty: line_flags_t;
  end;

  forward_entry_t: record
    kind: entry_kind_t;
    set: set_t;
    sector: sector_t;
    line: line_t;
    way: way_t;
    value: value_t;
  end;

  command_t: record
    kind: command_kind_t;
    die: way_t;
    set: set_t;
    sector: sector_t;
    line: line_t;
    entry: entry_t;
    install: boolean;
    writeback: boolean;
    wb_entry: entry_t;
    victim: sector_t;
    dirty: line_flags_t;
    slot: slot_t;
    value: value_t;
  end;

  slot_entry_t: record
    used: boolean;
    value: value_t;
  end;

  frame_line_t: record
    sector: sector_t;
    value: value_t;
  end;

var
  -- mesh
  last_written: array [set_t] of array [sector_t] of array [line_t] of value_t;
  ingress_valid: boolean;
  ingress: request_t;
  write_buffer: array [slot_t] of slot_entry_t;
  in_flight: 0..REQUEST_LIMIT;

  -- issue, table and retry queue
  forward: array [entry_t] of forward_entry_t;
  retry: array [0..RETRY_DEPTH - 1] of request_t;
  retry_count: 0..RETRY_DEPTH;
  mirror_occupied: boolean;

  -- lookups in cycles 2 to 7
  pipe: array [stage_t] of lookup_t;

  -- bank
  sram: array [set_t] of words_t;
  plru: array [set_t] of way_t;
  pending_valid: boolean;
  pending_set: set_t;
  pending_way: way_t;
  pending_word: word_t;

  -- d2d, dies and memory
  command_queue: array [0..COMMAND_CREDITS - 1] of command_t;
  command_count: 0..COMMAND_CREDITS;
  channel: array [way_t] of array [0..TX_CREDITS - 1] of command_t;
  channel_count: array [way_t] of 0..TX_CREDITS;
  frame: array [way_t] of array [set_t] of array [line_t] of frame_line_t;
  memory: array [set_t] of array [sector_t] of array [line_t] of value_t;

-- Queries

function same_line(a: request_t; b: request_t): boolean;
begin
  return a.set = b.set & a.sector = b.sector & a.line = b.line;
end;

function holds(word: word_t; s: sector_t): boolean;
begin
  if exists l: line_t do word.valid[l] end then
    return word.tag = s;
  end;
  return false;
end;

function occupied(word: word_t): boolean;
begin
  return exists l: line_t do word.valid[l] end;
end;

function lookups_in_flight(): 0..6;
var count: 0..6;
begin
  count := 0;
  for k: stage_t do
    if pipe[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Each lookup holds a reservation from issue to cycle 7.
function free_entries(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: entry_t do
    if forward[e].kind = FREE then
      count := count + 1;
    end;
  end;
  assert count >= lookups_in_flight() "reservations exceed the free entries";
  return count - lookups_in_flight();
end;

function busy(s: set_t; w: way_t): boolean;
begin
  return exists e: entry_t do
    (forward[e].kind = FILL_LINE | forward[e].kind = WRITEBACK)
    & forward[e].set = s & forward[e].way = w
  end;
end;

function line_entry_match(r: request_t): boolean;
begin
  return exists e: entry_t do
    (forward[e].kind = LINE_ISSUED | forward[e].kind = READ_LINE | forward[e].kind = FILL_LINE)
    & forward[e].set = r.set & forward[e].sector = r.sector & forward[e].line = r.line
  end;
end;

function writeback_match(r: request_t): boolean;
begin
  return exists e: entry_t do
    forward[e].kind = WRITEBACK & forward[e].set = r.set & forward[e].sector = r.sector
  end;
end;

function retry_match(r: request_t): boolean;
begin
  return exists i: 0..RETRY_DEPTH - 1 do
    i < retry_count & same_line(retry[i], r)
  end;
end;

function window_match(r: request_t): boolean;
begin
  return exists k: stage_t do k <= WINDOW_END & pipe[k].valid & pipe[k].request.set = r.set end;
end;

function set_full(r: request_t): boolean;
begin
  return forall w: way_t do busy(r.set, w) end;
end;

-- Rules 1, 2, 4 and 5 hold the head. Rule 3 only sends a new request to the queue.
function conflict(r: request_t; check_retry: boolean): boolean;
begin
  return line_entry_match(r) | writeback_match(r) | window_match(r) | set_full(r)
    | (check_retry & retry_match(r));
end;

-- Pending-write mirror. Every lookup counts as a writer that reads in its cycle 3
-- and loads in its cycle 5. Steps 0 to 4 are the current cycle and the next four.
function mirror_allows(): boolean;
var
  held: boolean;
  read: boolean;
  load: boolean;
begin
  held := mirror_occupied;
  for step := 0 to 4 do
    switch step
    case 0:
      read := pipe[3].valid;
      load := pipe[5].valid;
    case 1:
      read := pipe[2].valid;
      load := pipe[4].valid;
    case 2:
      read := true;
      load := pipe[3].valid;
    case 3:
      read := false;
      load := pipe[2].valid;
    else
      read := false;
      load := true;
    end;
    if load & held & read then
      return false;
    end;
    held := load | (held & read);
  end;
  return true;
end;

function resources(r: request_t): boolean;
var need: 1..2;
begin
  if r.op = OP_READ then
    need := 2;
  else
    need := 1;
  end;
  return free_entries() >= need
    & lookups_in_flight() + command_count < COMMAND_CREDITS
    & mirror_allows();
end;

function channel_total(): 0..2 * TX_CREDITS;
var total: 0..2 * TX_CREDITS;
begin
  total := 0;
  for w: way_t do
    total := total + channel_count[w];
  end;
  return total;
end;

function slice_quiet(): boolean;
begin
  return !ingress_valid & retry_count = 0 & command_count = 0
    & (forall k: stage_t do !pipe[k].valid end)
    & (forall e: entry_t do forward[e].kind = FREE end)
    & (forall w: way_t do channel_count[w] = 0 end)
    & (forall k: slot_t do !write_buffer[k].used end);
end;

function dirty_valid(word: word_t): boolean;
begin
  return forall l: line_t do word.dirty[l] -> word.valid[l] end;
end;

-- Every valid line is in the frame, and a clean one equals memory.
function in_frame(word: word_t; w: way_t; s: set_t): boolean;
begin
  for l: line_t do
    if word.valid[l] then
      if isundefined(frame[w][s][l].sector) then
        return false;
      end;
      if frame[w][s][l].sector != word.tag then
        return false;
      end;
      if !word.dirty[l] & frame[w][s][l].value != memory[s][word.tag][l] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Words as a lookup issued now would see them, with the pending write applied

function pending_at(s: set_t; w: way_t): boolean;
begin
  if pending_valid then
    return pending_set = s & pending_way = w;
  end;
  return false;
end;

function dirty_valid_at(s: set_t; w: way_t): boolean;
begin
  if pending_at(s, w) then
    return dirty_valid(pending_word);
  end;
  return dirty_valid(sram[s][w]);
end;

function occupied_at(s: set_t; w: way_t): boolean;
begin
  if pending_at(s, w) then
    return occupied(pending_word);
  end;
  return occupied(sram[s][w]);
end;

function tag_at(s: set_t; w: way_t): sector_t;
begin
  if pending_at(s, w) then
    return pending_word.tag;
  end;
  return sram[s][w].tag;
end;

function distinct_at(s: set_t): boolean;
begin
  for w: way_t do
    for v: way_t do
      if w < v & occupied_at(s, w) & occupied_at(s, v) then
        if tag_at(s, w) = tag_at(s, v) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function in_frame_at(s: set_t; w: way_t): boolean;
begin
  if pending_at(s, w) then
    return in_frame(pending_word, w, s);
  end;
  return in_frame(sram[s][w], w, s);
end;

function marked_anywhere(): boolean;
begin
  for s: set_t do
    for t: sector_t do
      for l: line_t do
        if memory[s][t][l] | last_written[s][t][l] then
          return true;
        end;
      end;
    end;
    for w: way_t do
      for l: line_t do
        if !isundefined(frame[w][s][l].value) then
          if frame[w][s][l].value then
            return true;
          end;
        end;
      end;
    end;
  end;
  for k: slot_t do
    if write_buffer[k].used then
      if write_buffer[k].value then
        return true;
      end;
    end;
  end;
  for w: way_t do
    for i := 0 to TX_CREDITS - 1 do
      if i < channel_count[w] then
        if channel[w][i].kind = WRITE then
          if channel[w][i].value then
            return true;
          end;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if forward[e].kind != FREE & forward[e].kind != WRITEBACK then
      if forward[e].value then
        return true;
      end;
    end;
  end;
  for i := 0 to RETRY_DEPTH - 1 do
    if i < retry_count then
      if retry[i].op = OP_READ then
        if retry[i].value then
          return true;
        end;
      end;
    end;
  end;
  for k: stage_t do
    if pipe[k].valid then
      if pipe[k].request.op = OP_READ then
        if pipe[k].request.value then
          return true;
        end;
      end;
    end;
  end;
  if ingress_valid then
    if ingress.op = OP_READ then
      return ingress.value;
    end;
  end;
  return false;
end;

-- Functions

procedure clear_lookup(var lookup: lookup_t);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure clear_word(var word: word_t);
begin
  undefine word;
  for l: line_t do
    word.valid[l] := false;
    word.dirty[l] := false;
  end;
end;

procedure free_entry(e: entry_t);
begin
  undefine forward[e];
  forward[e].kind := FREE;
end;

procedure free_slot(k: slot_t);
begin
  undefine write_buffer[k];
  write_buffer[k].used := false;
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if forward[e].kind = FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

-- The slice takes a die's answer in the step in which the die executes, which
-- frees table entries as early as they can be freed.
procedure take_data(w: way_t; e: entry_t; v: value_t);
begin
  alias entry: forward[e] do
    assert entry.kind = READ_LINE | entry.kind = FILL_LINE "DATA for an entry without a READ or FILL";
    assert entry.way = w "DATA from a die that does not own the way";
    assert v = entry.value "data: read returns an old value";
  end;
  free_entry(e);
  in_flight := in_flight - 1;
end;

procedure take_writeback_ack(w: way_t; e: entry_t);
begin
  alias entry: forward[e] do
    assert entry.kind = WRITEBACK "WB_ACK for an entry without a write-back";
    assert entry.way = w "WB_ACK from a die that does not own the way";
  end;
  free_entry(e);
end;

-- Cycle 4: read data and pending-write bypass (read_bypass of the bank)
function bypass_selected(lookup: lookup_t): boolean;
begin
  if lookup.valid & pending_valid then
    return pending_set = lookup.request.set;
  end;
  return false;
end;

procedure bypass(var lookup: lookup_t);
begin
  if bypass_selected(lookup) then
    lookup.words[pending_way] := pending_word;
  end;
end;

-- Cycle 5: hit way or victim, new entry, pseudo-LRU
procedure select_way(var lookup: lookup_t; var load: boolean; var word: word_t);
var
  hit_count: 0..WAY_COUNT;
  way: way_t;
  found: boolean;
begin
  alias r: lookup.request; words: lookup.words do
    hit_count := 0;
    for w: way_t do
      if holds(words[w], r.sector) then
        hit_count := hit_count + 1;
        way := w;
      end;
    end;
    assert hit_count <= 1 "ownership: sector present in two ways";
    lookup.hit := hit_count = 1;

    if lookup.hit then
      lookup.line_valid := words[way].valid[r.line];
      word := words[way];
      word.valid[r.line] := true;
      if r.op = OP_WRITE then
        word.dirty[r.line] := true;
      end;
      load := r.op = OP_WRITE | !lookup.line_valid;
    else
      assert exists w: way_t do !lookup.busy[w] end "set-full lookup reached the bank";
      found := false;
      for w: way_t do
        if !found & !occupied(words[w]) & !lookup.busy[w] then
          way := w;
          found := true;
        end;
      end;
      -- With two ways the pseudo-LRU tree is one bit, which names the next victim.
      if !found then
        way := plru[r.set];
        if lookup.busy[way] then
          way := WAY_COUNT - 1 - way;
        end;
      end;
      cover "miss evicts a way by the pseudo-LRU walk" !found;
      cover "miss steers round a busy way" !found & lookup.busy[plru[r.set]];

      lookup.line_valid := false;
      if occupied(words[way]) then
        lookup.victim := words[way].tag;
        lookup.victim_dirty := words[way].dirty;
      else
        for l: line_t do
          lookup.victim_dirty[l] := false;
        end;
      end;
      clear_word(word);
      word.tag := r.sector;
      word.valid[r.line] := true;
      if r.op = OP_WRITE then
        word.dirty[r.line] := true;
      end;
      load := true;
    end;

    lookup.way := way;
    plru[r.set] := WAY_COUNT - 1 - way;
    undefine lookup.words;
    undefine lookup.busy;
  end;
end;

-- Cycle 7: command and table update
procedure finish_lookup(lookup: lookup_t);
var
  command: command_t;
  line_entry: entry_t;
  found: boolean;
begin
  alias r: lookup.request do
    undefine command;
    command.die := lookup.way;
    command.set := r.set;
    command.sector := r.sector;
    command.line := r.line;
    command.install := !lookup.hit;
    command.writeback := false;

    if r.op = OP_READ then
      found := false;
      for e: entry_t do
        if forward[e].kind = LINE_ISSUED then
          if forward[e].set = r.set & forward[e].sector = r.sector & forward[e].line = r.line then
            assert !found "line entry not unique";
            found := true;
            line_entry := e;
          end;
        end;
      end;
      assert found "read reached cycle 7 without its line entry";
      forward[line_entry].way := lookup.way;
      command.entry := line_entry;
      if lookup.hit & lookup.line_valid then
        command.kind := READ;
        forward[line_entry].kind := READ_LINE;
      else
        command.kind := FILL;
        forward[line_entry].kind := FILL_LINE;
      end;
    else
      command.kind := WRITE;
      command.slot := r.slot;
    end;

    if !lookup.hit then
      if exists l: line_t do lookup.victim_dirty[l] end then
        command.writeback := true;
        command.victim := lookup.victim;
        command.dirty := lookup.victim_dirty;
        command.wb_entry := first_free_entry();
        alias wb: forward[command.wb_entry] do
          wb.kind := WRITEBACK;
          wb.set := r.set;
          wb.sector := lookup.victim;
          wb.way := lookup.way;
        end;
      end;
    end;

    -- the command queue has room, because a credit was taken at issue
    command_queue[command_count] := command;
    command_count := command_count + 1;
  end;
end;

startstate
begin
  for s: set_t do
    for t: sector_t do
      for l: line_t do
        memory[s][t][l] := false;
        last_written[s][t][l] := false;
      end;
    end;
  end;
  ingress_valid := false;
  undefine ingress;
  for k: slot_t do
    free_slot(k);
  end;
  in_flight := 0;

  for e: entry_t do
    free_entry(e);
  end;
  undefine retry;
  retry_count := 0;
  mirror_occupied := false;
  for k: stage_t do
    clear_lookup(pipe[k]);
  end;

  for s: set_t do
    for w: way_t do
      clear_word(sram[s][w]);
    end;
    plru[s] := 0;
  end;
  pending_valid := false;
  undefine pending_set;
  undefine pending_way;
  undefine pending_word;

  undefine command_queue;
  command_count := 0;
  undefine channel;
  undefine frame;
  for w: way_t do
    channel_count[w] := 0;
  end;
end;

-- Mesh

ruleset s: set_t; t: sector_t; l: line_t do
  rule "accept read"
    !ingress_valid & in_flight < REQUEST_LIMIT
    & exists k: slot_t do !write_buffer[k].used end
  ==>
  begin
    in_flight := in_flight + 1;
    ingress_valid := true;
    ingress.op := OP_READ;
    ingress.set := s;
    ingress.sector := t;
    ingress.line := l;
    ingress.value := last_written[s][t][l];
    undefine ingress.slot;
  end;
end;

ruleset s: set_t; t: sector_t; l: line_t; v: value_t do
  rule "accept write"
    !ingress_valid & in_flight < REQUEST_LIMIT
    & exists k: slot_t do !write_buffer[k].used end
    & (!v | !marked_anywhere())
  ==>
  var slot: slot_t;
  begin
    for k: slot_t do
      if !write_buffer[k].used then
        slot := k;
      end;
    end;
    in_flight := in_flight + 1;
    ingress_valid := true;
    ingress.op := OP_WRITE;
    ingress.set := s;
    ingress.sector := t;
    ingress.line := l;
    undefine ingress.value;
    ingress.slot := slot;
    last_written[s][t][l] := v;
    write_buffer[slot].used := true;
    write_buffer[slot].value := v;
  end;
end;

-- Core clock

rule "clock"
  true
==>
var
  issued: lookup_t;
  from_head: boolean;
  to_retry: boolean;
  read_words: lookup_t;
  compared: lookup_t;
  selected: lookup_t;
  load: boolean;
  new_word: word_t;
  drain: boolean;
  line_entry: entry_t;
  sent: command_t;
begin
  -- cycle 1: issue decision from the registers
  clear_lookup(issued);
  from_head := false;
  to_retry := false;
  if retry_count > 0 then
    if !conflict(retry[0], false) & resources(retry[0]) then
      issued.valid := true;
      issued.request := retry[0];
      from_head := true;
    end;
  end;
  if !from_head & ingress_valid then
    if conflict(ingress, true) then
      if retry_count < RETRY_DEPTH then
        to_retry := true;
        cover "request waits for a full set" set_full(ingress);
        cover "request waits for a write-back of its sector" writeback_match(ingress);
        cover "request waits behind a same-line request in the queue"
          retry_match(ingress) & !line_entry_match(ingress) & !window_match(ingress);
        cover "write waits for a read of its line" ingress.op = OP_WRITE & line_entry_match(ingress);
      else
        cover "full retry queue holds the ingress" true;
      end;
    elsif resources(ingress) then
      issued.valid := true;
      issued.request := ingress;
      cover "request issues while the head waits" retry_count > 0;
    else
      cover "full table holds a read" ingress.op = OP_READ & free_entries() < 2;
    end;
  end;
  if issued.valid then
    for w: way_t do
      issued.busy[w] := busy(issued.request.set, w);
    end;
    cover "lookup issues with a busy way" exists w: way_t do issued.busy[w] end;
  end;

  -- cycle 3: SRAM read, sampled at the end of the cycle
  read_words := pipe[3];
  if read_words.valid then
    read_words.words := sram[read_words.request.set];
  end;

  -- cycle 4: bypass from the register as it stands in this cycle
  compared := pipe[4];
  bypass(compared);

  -- cycle 5: result and new entry
  selected := pipe[5];
  load := false;
  clear_word(new_word);
  if selected.valid then
    select_way(selected, load, new_word);
  end;

  -- cycle 7: command, table, command queue
  if pipe[7].valid then
    finish_lookup(pipe[7]);
  end;

  -- cycle 8: d2d_tx sends the queue head while it holds a credit
  if command_count > 0 & channel_total() < TX_CREDITS then
    sent := command_queue[0];
    if sent.kind = WRITE then
      sent.value := write_buffer[sent.slot].value;
      free_slot(sent.slot);
      undefine sent.slot;
      in_flight := in_flight - 1;
    end;
    for i := 0 to COMMAND_CREDITS - 1 do
      if i + 1 < COMMAND_CREDITS then
        command_queue[i] := command_queue[i + 1];
      end;
    end;
    undefine command_queue[COMMAND_CREDITS - 1];
    command_count := command_count - 1;
    channel[sent.die][channel_count[sent.die]] := sent;
    channel_count[sent.die] := channel_count[sent.die] + 1;
  end;

  -- bank pending-write register drains in a cycle without a read
  drain := pending_valid & !pipe[3].valid;
  if load then
    assert !pending_valid | drain "pending-write register loaded while full";
  end;
  if drain then
    sram[pending_set][pending_way] := pending_word;
  end;
  if load then
    pending_valid := true;
    pending_set := selected.request.set;
    pending_way := selected.way;
    pending_word := new_word;
  elsif drain then
    pending_valid := false;
    undefine pending_set;
    undefine pending_way;
    undefine pending_word;
  end;

  -- mirror counts every lookup as a writer
  mirror_occupied := pipe[5].valid | (mirror_occupied & pipe[3].valid);

  -- registers move on
  pipe[7] := pipe[6];
  pipe[6] := selected;
  pipe[5] := compared;
  pipe[4] := read_words;
  pipe[3] := pipe[2];
  pipe[2] := issued;

  -- issue effects: line entry, retry queue, ingress
  if issued.valid then
    if issued.request.op = OP_READ then
      assert !line_entry_match(issued.request) "second line entry for one line";
      line_entry := first_free_entry();
      alias entry: forward[line_entry] do
        entry.kind := LINE_ISSUED;
        entry.set := issued.request.set;
        entry.sector := issued.request.sector;
        entry.line := issued.request.line;
        entry.value := issued.request.value;
      end;
    end;
  end;
  if from_head then
    for i := 0 to RETRY_DEPTH - 1 do
      if i + 1 < RETRY_DEPTH then
        retry[i] := retry[i + 1];
      end;
    end;
    undefine retry[RETRY_DEPTH - 1];
    retry_count := retry_count - 1;
  end;
  if to_retry then
    retry[retry_count] := ingress;
    retry_count := retry_count + 1;
  end;
  if to_retry | (issued.valid & !from_head) then
    ingress_valid := false;
    undefine ingress;
  end;
end;

-- Dies execute their commands in order

ruleset w: way_t do
  rule "execute"
    channel_count[w] > 0
  ==>
  var command: command_t;
  begin
    command := channel[w][0];
    for i := 0 to TX_CREDITS - 1 do
      if i + 1 < TX_CREDITS then
        channel[w][i] := channel[w][i + 1];
      end;
    end;
    undefine channel[w][TX_CREDITS - 1];
    channel_count[w] := channel_count[w] - 1;

    alias lines: frame[w][command.set] do
      if command.writeback then
        for l: line_t do
          if command.dirty[l] then
            assert !isundefined(lines[l].sector) & lines[l].sector = command.victim
              "ownership: write-back of a line the frame does not hold";
            memory[command.set][command.victim][l] := lines[l].value;
          end;
        end;
        take_writeback_ack(w, command.wb_entry);
      end;

      -- An install leaves only the new line valid. The model forgets the others,
      -- because no command can read them again.
      if command.install then
        for l: line_t do
          if l != command.line then
            undefine lines[l];
          end;
        end;
      end;

      switch command.kind
      case READ:
        assert !isundefined(lines[command.line].sector) & lines[command.line].sector = command.sector
          "ownership: READ of a line the frame does not hold";
        take_data(w, command.entry, lines[command.line].value);
      case FILL:
        lines[command.line].sector := command.sector;
        lines[command.line].value := memory[command.set][command.sector][command.line];
        take_data(w, command.entry, lines[command.line].value);
      case WRITE:
        lines[command.line].sector := command.sector;
        lines[command.line].value := command.value;
      end;
    end;
  end;
end;

-- Checks

invariant "dirty lines are valid"
  forall s: set_t do forall w: way_t do dirty_valid_at(s, w) end end;

invariant "ownership: a sector is in at most one way of its set"
  forall s: set_t do distinct_at(s) end;

invariant "ownership and data: a quiet slice's lines are in their frames"
  slice_quiet() -> forall s: set_t do forall w: way_t do in_frame_at(s, w) end end;

invariant "pending-write bypass is never selected for a lookup"
  !bypass_selected(pipe[4]);

-- Deadlock is a state in which no rule changes anything, which the checker reports
-- by itself. A liveness property to the quiet slice is left out, because its proof
-- takes far longer than the search at this size.
