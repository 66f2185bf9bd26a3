-- Slice and die message protocol on one set of two ways

const
  RETRY_DEPTH: 2;
  COMMAND_DEPTH: 2;
  TX_CREDITS: 2;
  RESPONSE_DEPTH: 3;
  REQUEST_COUNT: 2;
  SLOT_COUNT: 2;
  SECTOR_COUNT: 3;
  LINE_COUNT: 1;

type
  sector_t: scalarset(SECTOR_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: scalarset(2);
  -- Line data is one bit. A write may carry the marked value (true) only while no
  -- copy of a marked value is left, so a read of the wrong write is always seen.
  value_t: boolean;
  mesh_id_t: scalarset(REQUEST_COUNT);
  entry_t: scalarset(4);
  slot_t: scalarset(SLOT_COUNT);

  op_t: enum { OP_READ, OP_WRITE };
  request_state_t: enum { IDLE, OUTSTANDING, DRAINING };
  phase_t: enum { FLUSHING, READY };
  entry_kind_t: enum { FREE, RESERVED, READ_LINE, FILL_LINE, WRITEBACK };
  command_kind_t: enum { READ, FILL, WRITE, FLUSH };
  response_kind_t: enum { DATA, WB_ACK, FLUSH_ACK };

  line_flags_t: array [line_t] of boolean;

  request_t: record
    state: request_state_t;
    op: op_t;
    sector: sector_t;
    line: line_t;
    value: value_t;
    data_sent: boolean;
  end;

  tag_entry_t: record
    tag: sector_t;
    valid: line_flags_t;
    dirty: line_flags_t;
  end;

  forward_entry_t: record
    kind: entry_kind_t;
    sector: sector_t;
    line: line_t;
    way: way_t;
    id: mesh_id_t;
  end;

  retry_entry_t: record
    id: mesh_id_t;
    held_by_writeback: boolean;
  end;

  slot_entry_t: record
    used: boolean;
    id: mesh_id_t;
    filled: boolean;
    data: value_t;
  end;

  -- Frame tag before and after the command, the stale flag and the data
  -- are checking aids that no flit carries.
  command_t: record
    kind: command_kind_t;
    die: way_t;
    entry: entry_t;
    line: line_t;
    sector: sector_t;
    writeback: boolean;
    wb_entry: entry_t;
    victim: sector_t;
    dirty: line_flags_t;
    slot: slot_t;
    data: value_t;
    before_known: boolean;
    before: sector_t;
    stale: boolean;
  end;

  response_t: record
    kind: response_kind_t;
    entry: entry_t;
    data: value_t;
    stale: boolean;
  end;

  frame_line_t: record
    sector: sector_t;
    data: value_t;
  end;

  frame_tag_t: record
    known: boolean;
    sector: sector_t;
    stale: boolean;
  end;

var
  -- mesh
  request: array [mesh_id_t] of request_t;
  beat_order: array [0..REQUEST_COUNT - 1] of mesh_id_t;
  beat_count: 0..REQUEST_COUNT;
  last_written: array [sector_t] of array [line_t] of value_t;

  -- slice
  phase: phase_t;
  flush_sent: array [way_t] of boolean;
  flushed: array [way_t] of boolean;
  tags: array [way_t] of tag_entry_t;
  forward: array [entry_t] of forward_entry_t;
  ingress_valid: boolean;
  ingress: mesh_id_t;
  retry: array [0..RETRY_DEPTH - 1] of retry_entry_t;
  retry_count: 0..RETRY_DEPTH;
  command_queue: array [0..COMMAND_DEPTH - 1] of command_t;
  command_count: 0..COMMAND_DEPTH;
  write_buffer: array [slot_t] of slot_entry_t;
  data_order: array [0..SLOT_COUNT - 1] of slot_t;
  data_count: 0..SLOT_COUNT;

  -- link, dies and memory
  channel: array [way_t] of array [0..TX_CREDITS - 1] of command_t;
  channel_count: array [way_t] of 0..TX_CREDITS;
  responses: array [way_t] of array [0..RESPONSE_DEPTH - 1] of response_t;
  response_count: array [way_t] of 0..RESPONSE_DEPTH;
  frame: array [way_t] of array [line_t] of frame_line_t;
  frame_tag: array [way_t] of frame_tag_t;
  memory: array [sector_t] of array [line_t] of value_t;

-- Table and tag queries

function holds(w: way_t; s: sector_t): boolean;
begin
  for l: line_t do
    if tags[w].valid[l] then
      return tags[w].tag = s;
    end;
  end;
  return false;
end;

function present(s: sector_t): boolean;
begin
  for w: way_t do
    if holds(w, s) then
      return true;
    end;
  end;
  return false;
end;

function busy(w: way_t): boolean;
begin
  for e: entry_t do
    if (forward[e].kind = FILL_LINE | forward[e].kind = WRITEBACK) & forward[e].way = w then
      return true;
    end;
  end;
  return false;
end;

function line_match(s: sector_t; l: line_t): boolean;
begin
  for e: entry_t do
    if forward[e].kind = READ_LINE | forward[e].kind = FILL_LINE then
      if forward[e].sector = s & forward[e].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function writeback_match(s: sector_t): boolean;
begin
  for e: entry_t do
    if forward[e].kind = WRITEBACK then
      if forward[e].sector = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function retry_match(s: sector_t; l: line_t): boolean;
begin
  for i := 0 to RETRY_DEPTH - 1 do
    if i < retry_count then
      if request[retry[i].id].sector = s & request[retry[i].id].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function set_full(): boolean;
begin
  for w: way_t do
    if !busy(w) then
      return false;
    end;
  end;
  return true;
end;

function blocked(id: mesh_id_t; check_retry: boolean): boolean;
begin
  alias r: request[id] do
    if line_match(r.sector, r.line) | writeback_match(r.sector) | set_full() then
      return true;
    end;
    return check_retry & retry_match(r.sector, r.line);
  end;
end;

function free_entries(): 0..4;
var count: 0..4;
begin
  count := 0;
  for e: entry_t do
    if forward[e].kind = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function can_issue(id: mesh_id_t): boolean;
begin
  if command_count = COMMAND_DEPTH then
    return false;
  end;
  if request[id].op = OP_READ then
    return free_entries() >= 2;
  end;
  return free_entries() >= 1;
end;

-- A hit takes the way that holds the sector. A miss may take any way
-- without a fill or write-back in flight, which covers every tree state.
function victim_allowed(id: mesh_id_t; w: way_t): boolean;
begin
  if present(request[id].sector) then
    return holds(w, request[id].sector);
  end;
  return !busy(w);
end;

function head_ready(): boolean;
begin
  return retry_count > 0 & !blocked(retry[0].id, false);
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

function slot_of(id: mesh_id_t): slot_t;
begin
  for k: slot_t do
    if write_buffer[k].used then
      if write_buffer[k].id = id then
        return k;
      end;
    end;
  end;
  error "write without a slot";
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

function marked_anywhere(): boolean;
begin
  for s: sector_t do
    for l: line_t do
      if memory[s][l] | last_written[s][l] then
        return true;
      end;
    end;
  end;
  for id: mesh_id_t do
    if request[id].state != IDLE then
      if request[id].value then
        return true;
      end;
    end;
  end;
  for k: slot_t do
    if write_buffer[k].used then
      if write_buffer[k].filled then
        if write_buffer[k].data then
          return true;
        end;
      end;
    end;
  end;
  for w: way_t do
    for l: line_t do
      if !isundefined(frame[w][l].data) then
        if frame[w][l].data then
          return true;
        end;
      end;
    end;
    for i := 0 to TX_CREDITS - 1 do
      if i < channel_count[w] then
        if channel[w][i].kind = WRITE then
          if channel[w][i].data then
            return true;
          end;
        end;
      end;
    end;
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i < response_count[w] then
        if responses[w][i].kind = DATA then
          if responses[w][i].data then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure free_entry(e: entry_t);
begin
  undefine forward[e];
  forward[e].kind := FREE;
end;

procedure make_idle(id: mesh_id_t);
begin
  undefine request[id];
  request[id].state := IDLE;
end;

-- Lookup, table update and command

procedure lookup(id: mesh_id_t; victim: way_t; held_by_writeback: boolean);
var
  reservation: entry_t;
  line_entry: entry_t;
  command: command_t;
  hit: boolean;
begin
  alias r: request[id]; way: tags[victim] do
    hit := holds(victim, r.sector);

    undefine command;
    command.die := victim;
    command.line := r.line;
    command.sector := r.sector;
    command.writeback := false;
    command.stale := false;
    command.before_known := false;
    for l: line_t do
      if way.valid[l] then
        command.before_known := true;
        command.before := way.tag;
      end;
    end;

    reservation := first_free_entry();
    forward[reservation].kind := RESERVED;
    if r.op = OP_READ then
      line_entry := first_free_entry();
      forward[line_entry].sector := r.sector;
      forward[line_entry].line := r.line;
      forward[line_entry].way := victim;
      forward[line_entry].id := id;
      command.entry := line_entry;
    end;

    -- new entry
    if hit then
      free_entry(reservation);
      if r.op = OP_READ & way.valid[r.line] then
        command.kind := READ;
        forward[line_entry].kind := READ_LINE;
      elsif r.op = OP_READ then
        command.kind := FILL;
        forward[line_entry].kind := FILL_LINE;
        way.valid[r.line] := true;
      else
        command.kind := WRITE;
        way.valid[r.line] := true;
        way.dirty[r.line] := true;
      end;
    else
      for l: line_t do
        if way.dirty[l] then
          command.writeback := true;
        end;
      end;
      if command.writeback then
        command.wb_entry := reservation;
        command.victim := way.tag;
        command.dirty := way.dirty;
        forward[reservation].kind := WRITEBACK;
        forward[reservation].sector := way.tag;
        forward[reservation].way := victim;
      else
        free_entry(reservation);
      end;
      cover "read held by its sector's write-back evicts another dirty way"
        held_by_writeback & r.op = OP_READ & command.writeback;
      undefine way;
      way.tag := r.sector;
      for l: line_t do
        way.valid[l] := l = r.line;
        way.dirty[l] := l = r.line & r.op = OP_WRITE;
      end;
      if r.op = OP_READ then
        command.kind := FILL;
        forward[line_entry].kind := FILL_LINE;
      else
        command.kind := WRITE;
      end;
    end;
    cover "write held by its sector's write-back hits the new copy"
      held_by_writeback & r.op = OP_WRITE & hit;

    if r.op = OP_WRITE then
      command.slot := slot_of(id);
      cover "write issues with its data already in the slot"
        write_buffer[command.slot].filled;
    end;

    command_queue[command_count] := command;
    command_count := command_count + 1;
  end;
end;

procedure pop_retry();
begin
  for i := 0 to RETRY_DEPTH - 1 do
    if i + 1 < RETRY_DEPTH then
      retry[i] := retry[i + 1];
    end;
  end;
  undefine retry[RETRY_DEPTH - 1];
  retry_count := retry_count - 1;
end;

procedure pop_command_queue();
begin
  for i := 0 to COMMAND_DEPTH - 1 do
    if i + 1 < COMMAND_DEPTH then
      command_queue[i] := command_queue[i + 1];
    end;
  end;
  undefine command_queue[COMMAND_DEPTH - 1];
  command_count := command_count - 1;
end;

procedure push_channel(w: way_t; command: command_t);
begin
  channel[w][channel_count[w]] := command;
  channel_count[w] := channel_count[w] + 1;
end;

procedure push_response(w: way_t; kind: response_kind_t; entry: entry_t; data: value_t; stale: boolean);
begin
  alias slot: responses[w][response_count[w]] do
    undefine slot;
    slot.kind := kind;
    slot.stale := stale;
    if kind != FLUSH_ACK then
      slot.entry := entry;
    end;
    if kind = DATA then
      slot.data := data;
    end;
  end;
  response_count[w] := response_count[w] + 1;
end;

-- Die writes its dirty lines back, checking they hold the victim sector
procedure write_back(w: way_t; command: command_t);
begin
  for l: line_t do
    if command.dirty[l] then
      assert !isundefined(frame[w][l].sector) & frame[w][l].sector = command.victim
        "ownership: write-back of a line the frame does not hold";
      memory[command.victim][l] := frame[w][l].data;
    end;
  end;
  push_response(w, WB_ACK, command.wb_entry, frame[w][command.line].data, command.stale);
end;

-- Lines of an earlier sector can never be read again, so the model forgets them.
procedure forget_old_lines(w: way_t; command: command_t);
begin
  for l: line_t do
    if l != command.line & !isundefined(frame[w][l].sector) then
      if frame[w][l].sector != command.sector then
        undefine frame[w][l];
      end;
    end;
  end;
end;

-- Frame order check: every command names the tag the frame held before it
procedure check_frame_tag(w: way_t; command: command_t);
begin
  alias chain: frame_tag[w] do
    if !command.stale then
      if chain.stale then
        assert !command.before_known "order: first command after reset finds an old tag";
      elsif command.before_known then
        assert chain.known & chain.sector = command.before "order: frame tag out of sequence";
      else
        assert !chain.known "order: frame tag out of sequence";
      end;
    end;
    chain.known := true;
    chain.sector := command.sector;
    chain.stale := command.stale;
  end;
end;

startstate
begin
  for id: mesh_id_t do
    make_idle(id);
  end;
  undefine beat_order;
  beat_count := 0;

  phase := READY;
  for w: way_t do
    flush_sent[w] := true;
    flushed[w] := true;
    undefine tags[w];
    for l: line_t do
      tags[w].valid[l] := false;
      tags[w].dirty[l] := false;
    end;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  ingress_valid := false;
  undefine ingress;
  undefine retry;
  retry_count := 0;
  undefine command_queue;
  command_count := 0;
  for k: slot_t do
    undefine write_buffer[k];
    write_buffer[k].used := false;
  end;
  undefine data_order;
  data_count := 0;
  undefine channel;
  undefine responses;
  undefine frame;
  for w: way_t do
    channel_count[w] := 0;
    response_count[w] := 0;
    undefine frame_tag[w];
    frame_tag[w].known := false;
    frame_tag[w].stale := false;
  end;

  for s: sector_t do
    for l: line_t do
      memory[s][l] := false;
      last_written[s][l] := false;
    end;
  end;
end;

-- Mesh requests

ruleset id: mesh_id_t; s: sector_t; l: line_t do
  rule "accept read"
    phase = READY & !ingress_valid & request[id].state = IDLE
    & exists k: slot_t do !write_buffer[k].used end
  ==>
  begin
    request[id].state := OUTSTANDING;
    request[id].op := OP_READ;
    request[id].sector := s;
    request[id].line := l;
    request[id].value := last_written[s][l];
    request[id].data_sent := false;
    ingress_valid := true;
    ingress := id;
  end;
end;

ruleset id: mesh_id_t; s: sector_t; l: line_t; v: value_t do
  rule "accept write"
    phase = READY & !ingress_valid & request[id].state = IDLE
    & exists k: slot_t do !write_buffer[k].used end
    & (!v | !marked_anywhere())
  ==>
  var slot: slot_t;
  begin
    request[id].state := OUTSTANDING;
    request[id].op := OP_WRITE;
    request[id].sector := s;
    request[id].line := l;
    request[id].value := v;
    request[id].data_sent := false;
    last_written[s][l] := v;
    beat_order[beat_count] := id;
    beat_count := beat_count + 1;

    for k: slot_t do
      if !write_buffer[k].used then
        slot := k;
      end;
    end;
    write_buffer[slot].used := true;
    write_buffer[slot].id := id;
    write_buffer[slot].filled := false;
    data_order[data_count] := slot;
    data_count := data_count + 1;

    ingress_valid := true;
    ingress := id;
  end;
end;

-- Both beats of a write come in request order, and are checked against
-- the oldest write still waiting for data.
rule "write data"
  phase = READY & beat_count > 0
==>
var
  id: mesh_id_t;
  stored: boolean;
begin
  id := beat_order[0];
  stored := false;
  if data_count > 0 then
    stored := write_buffer[data_order[0]].id = id;
  end;
  if stored then
    write_buffer[data_order[0]].filled := true;
    write_buffer[data_order[0]].data := request[id].value;
    for i := 0 to SLOT_COUNT - 1 do
      if i + 1 < data_count then
        data_order[i] := data_order[i + 1];
      end;
    end;
    undefine data_order[data_count - 1];
    data_count := data_count - 1;
  else
    assert request[id].state = DRAINING "data of a live write dropped";
    cover "data of a write dropped by a core reset" true;
  end;

  request[id].data_sent := true;
  for i := 0 to REQUEST_COUNT - 1 do
    if i + 1 < beat_count then
      beat_order[i] := beat_order[i + 1];
    end;
  end;
  undefine beat_order[beat_count - 1];
  beat_count := beat_count - 1;
  if request[id].state = DRAINING then
    make_idle(id);
  end;
end;

-- Issue and retry queue

ruleset victim: way_t do
  rule "issue"
    phase = READY & ingress_valid & !head_ready()
    & !blocked(ingress, true) & can_issue(ingress) & victim_allowed(ingress, victim)
  ==>
  begin
    lookup(ingress, victim, false);
    ingress_valid := false;
    undefine ingress;
  end;

  rule "replay"
    phase = READY & head_ready() & can_issue(retry[0].id) & victim_allowed(retry[0].id, victim)
  ==>
  begin
    lookup(retry[0].id, victim, retry[0].held_by_writeback);
    pop_retry();
  end;
end;

rule "hold in retry queue"
  phase = READY & ingress_valid & blocked(ingress, true) & retry_count < RETRY_DEPTH
==>
begin
  alias r: request[ingress] do
    retry[retry_count].id := ingress;
    retry[retry_count].held_by_writeback := writeback_match(r.sector);
    cover "read of a line whose write-back is in flight waits"
      r.op = OP_READ & writeback_match(r.sector);
    cover "request waits for a full set" set_full();
    cover "write waits while younger writes hold every slot"
      r.op = OP_WRITE & retry_count > 0
      & forall k: slot_t do write_buffer[k].used end;
  end;
  retry_count := retry_count + 1;
  ingress_valid := false;
  undefine ingress;
end;

-- d2d transmit

rule "send command"
  phase = READY & command_count > 0 & channel_total() < TX_CREDITS
  & (command_queue[0].kind != WRITE | write_buffer[command_queue[0].slot].filled)
==>
var command: command_t;
begin
  command := command_queue[0];
  pop_command_queue();
  if command.kind = WRITE then
    command.data := write_buffer[command.slot].data;
    make_idle(write_buffer[command.slot].id);
    undefine write_buffer[command.slot];
    write_buffer[command.slot].used := false;
    undefine command.slot;
  end;
  push_channel(command.die, command);
end;

ruleset w: way_t do
  rule "send flush"
    !flush_sent[w] & channel_total() < TX_CREDITS
  ==>
  var command: command_t;
  begin
    undefine command;
    command.kind := FLUSH;
    command.die := w;
    command.stale := false;
    push_channel(w, command);
    flush_sent[w] := true;
  end;
end;

-- Dies

ruleset w: way_t do
  rule "execute"
    channel_count[w] > 0 & response_count[w] <= RESPONSE_DEPTH - 2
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

    if command.kind != FLUSH then
      check_frame_tag(w, command);
    end;

    switch command.kind
    case READ:
      assert !isundefined(frame[w][command.line].sector)
        & frame[w][command.line].sector = command.sector
        "ownership: READ of a line the frame does not hold";
      push_response(w, DATA, command.entry, frame[w][command.line].data, command.stale);
    case FILL:
      if command.writeback then
        write_back(w, command);
      end;
      forget_old_lines(w, command);
      frame[w][command.line].sector := command.sector;
      frame[w][command.line].data := memory[command.sector][command.line];
      push_response(w, DATA, command.entry, frame[w][command.line].data, command.stale);
    case WRITE:
      if command.writeback then
        write_back(w, command);
      end;
      forget_old_lines(w, command);
      frame[w][command.line].sector := command.sector;
      frame[w][command.line].data := command.data;
    case FLUSH:
      push_response(w, FLUSH_ACK, command.entry, command.data, command.stale);
    end;
  end;
end;

-- d2d receive

ruleset w: way_t do
  rule "receive"
    response_count[w] > 0
  ==>
  var response: response_t;
  begin
    response := responses[w][0];
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i + 1 < RESPONSE_DEPTH then
        responses[w][i] := responses[w][i + 1];
      end;
    end;
    undefine responses[w][RESPONSE_DEPTH - 1];
    response_count[w] := response_count[w] - 1;

    switch response.kind
    case DATA:
      if phase = FLUSHING then
        cover "stale DATA discarded while flushing" response.stale;
      else
        assert !response.stale "stale DATA taken after reset";
        assert forward[response.entry].kind = READ_LINE | forward[response.entry].kind = FILL_LINE
          "DATA for an entry without a READ or FILL";
        alias r: request[forward[response.entry].id] do
          assert r.state = OUTSTANDING & r.op = OP_READ "DATA for no read";
          assert response.data = r.value "data: read returns an old value";
        end;
        make_idle(forward[response.entry].id);
        free_entry(response.entry);
      end;
    case WB_ACK:
      if phase = FLUSHING then
        cover "stale WB_ACK discarded while flushing" response.stale;
      else
        assert !response.stale "stale WB_ACK taken after reset";
        assert forward[response.entry].kind = WRITEBACK "WB_ACK for an entry without a write-back";
        free_entry(response.entry);
      end;
    case FLUSH_ACK:
      if phase = FLUSHING then
        flushed[w] := true;
        if forall v: way_t do flushed[v] end then
          phase := READY;
          for s: sector_t do
            for l: line_t do
              last_written[s][l] := memory[s][l];
            end;
          end;
        end;
      else
        error "FLUSH_ACK while ready";
      end;
    end;
  end;
end;

-- Core reset

-- A FLUSH_ACK does not say which flush it answers, so the environment never
-- resets the core from the first FLUSH sent until the slice is ready. The
-- state before that FLUSH goes out stands for the sweep.
rule "core reset"
  phase = READY | forall w: way_t do !flush_sent[w] end
==>
begin
  cover "core reset during the sweep" phase = FLUSHING;

  for id: mesh_id_t do
    if request[id].state = OUTSTANDING then
      if request[id].op = OP_WRITE & !request[id].data_sent then
        request[id].state := DRAINING;
      else
        make_idle(id);
      end;
    end;
  end;

  phase := FLUSHING;
  for w: way_t do
    flush_sent[w] := false;
    flushed[w] := false;
    undefine tags[w];
    for l: line_t do
      tags[w].valid[l] := false;
      tags[w].dirty[l] := false;
    end;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  ingress_valid := false;
  undefine ingress;
  undefine retry;
  retry_count := 0;
  undefine command_queue;
  command_count := 0;
  for k: slot_t do
    undefine write_buffer[k];
    write_buffer[k].used := false;
  end;
  undefine data_order;
  data_count := 0;
  for w: way_t do
    for i := 0 to TX_CREDITS - 1 do
      if i < channel_count[w] then
        channel[w][i].stale := true;
      end;
    end;
    for i := 0 to RESPONSE_DEPTH - 1 do
      if i < response_count[w] then
        responses[w][i].stale := true;
      end;
    end;
    frame_tag[w].stale := true;
  end;
end;

-- Checks

invariant "ownership: every valid line of an idle frame holds its tag's sector"
  forall w: way_t do
    (channel_count[w] = 0 & !exists i: 0..COMMAND_DEPTH - 1 do
       i < command_count & command_queue[i].die = w end)
    ->
    forall l: line_t do
      tags[w].valid[l] -> (!isundefined(frame[w][l].sector) & frame[w][l].sector = tags[w].tag)
    end
  end;

invariant "dirty lines are valid"
  forall w: way_t do forall l: line_t do tags[w].dirty[l] -> tags[w].valid[l] end end;

cover "WRITE at the queue head waits for its data"
  phase = READY & command_count > 0 & command_queue[0].kind = WRITE
  & channel_total() < TX_CREDITS & !write_buffer[command_queue[0].slot].filled;

liveness "every request can complete"
  phase = READY & forall id: mesh_id_t do request[id].state = IDLE end;
