-- ============================================================================
-- cfu_credit.m : inbound credits, write-slot claims and channel order
-- ============================================================================

const
  CHANNELS:          2;
  QUEUE_DEPTH:       2;
  LINES:             2;
  SLOTS:             3;
  MAPS:              8;    -- 2 to the power SLOTS
  ID_COUNT:          2;
  HOLD_CHANNEL:      0;
  IGNORING_CHANNEL:  1;
  CONTROLLER_SLOTS:  2;
  PENDING_MAX:       3;
  ENABLE_SETS:       4;    -- 2 to the power CHANNELS

type
  channel_t:        0..CHANNELS-1;
  target_t:         0..CHANNELS;
  slot_t:           1..SLOTS;
  beat_t:           0..SLOTS;
  half_t:           0..1;
  id_t:             0..ID_COUNT-1;
  cmd_count_t:      0..QUEUE_DEPTH;
  pending_t:        0..PENDING_MAX;
  line_count_t:     0..LINES;
  queue_index_t:    0..QUEUE_DEPTH-1;
  line_index_t:     0..LINES-1;
  owed_count_t:     0..SLOTS;
  owed_index_t:     0..SLOTS-1;
  waiting_count_t:  0..CONTROLLER_SLOTS;
  waiting_index_t:  0..CONTROLLER_SLOTS-1;
  enable_set_t:     0..ENABLE_SETS-1;

  opcode_t:         enum { OP_NONE, OP_READ, OP_WRITE };

  -- none, a read or write to each channel, a write to channels 12 to 15
  request_t:        0..2*CHANNELS+1;
  line_state_t:     enum { LINE_HALF, LINE_FULL };
  waiting_t:        enum { WAIT_NONE, WAIT_COMMANDS, WAIT_LINES };

  -- data slot as the adapter meant it
  slot_data_t: record
    channel: target_t;
    id:      id_t;
    half:    half_t;
  end;

  line_data_t: array [half_t] of slot_data_t;

  credits_t: record
    cmd:  cmd_count_t;
    line: line_count_t;
  end;

  pending_credits_t: record
    cmd:  pending_t;
    line: pending_t;
  end;

  command_t: record
    write: boolean;
    seq:   id_t;
    id:    id_t;
  end;

  queue_t: record
    count: cmd_count_t;
    entry: array [queue_index_t] of command_t;
  end;

  line_t: record
    state: line_state_t;
    data:  line_data_t;
  end;

  wbuf_t: record
    count: line_count_t;
    line:  array [line_index_t] of line_t;
  end;

  claim_t: record
    claimed:  boolean;
    channel:  channel_t;
    half:     half_t;
  end;

  -- controller pairs write commands and write lines in order
  controller_t: record
    next_seq: id_t;
    waiting:  waiting_t;
    count:    waiting_count_t;
    id:       array [waiting_index_t] of id_t;
    data:     array [waiting_index_t] of line_data_t;
  end;

var
  -- adapter
  ignores_credits: boolean;
  host:           array [channel_t] of credits_t;
  host_write_id:  array [channel_t] of id_t;
  owed_count:     owed_count_t;
  owed:           array [owed_index_t] of slot_data_t;

  -- flit in progress
  in_flit:        boolean;
  beat:           beat_t;
  data_map:       array [slot_t] of boolean;
  claim:          array [slot_t] of claim_t;

  -- unit
  enabled:        array [channel_t] of boolean;
  dropped:        array [channel_t] of credits_t;
  unit:           array [channel_t] of credits_t;
  next_seq:       array [channel_t] of id_t;
  queue:          array [channel_t] of queue_t;
  wbuf:           array [channel_t] of wbuf_t;
  pending:        array [channel_t] of pending_credits_t;

  -- controllers
  controller:     array [channel_t] of controller_t;

------------------------------------------------------------------------------
-- Flit structure
------------------------------------------------------------------------------

function data_beat(): boolean;
begin
  if !in_flit | beat = 0 then
    return false;
  endif;
  return data_map[beat];
end;

function command_beat(): boolean;
begin
  if !in_flit | beat = 0 then
    return false;
  endif;
  return !data_map[beat];
end;

function data_slots_after(b: beat_t): owed_count_t;
var count: owed_count_t;
begin
  count := 0;
  for s: slot_t do
    if s > b & data_map[s] then
      count := count + 1;
    endif;
  end;
  return count;
end;

procedure next_beat();
begin
  if beat = SLOTS then
    assert owed_count = 0 "adapter left write data unsent";
    in_flit := false;
    undefine beat;
    undefine data_map;
    undefine claim;
  else
    beat := beat + 1;
  endif;
end;

------------------------------------------------------------------------------
-- Adapter
------------------------------------------------------------------------------

function opcode_of(r: request_t): opcode_t;
begin
  if r = 0 then
    return OP_NONE;
  elsif r <= CHANNELS then
    return OP_READ;
  endif;
  return OP_WRITE;
end;

function target_of(r: request_t): target_t;
begin
  if r = 0 then
    return 0;
  elsif r <= CHANNELS then
    return r - 1;
  endif;
  return r - CHANNELS - 1;
end;

function credited(c: channel_t): boolean;
begin
  return !ignores_credits | c != IGNORING_CHANNEL;
end;

function takes_cmd(r: request_t; c: channel_t): 0..1;
begin
  return (opcode_of(r) != OP_NONE & target_of(r) = c) ? 1 : 0;
end;

function takes_line(r: request_t; c: channel_t): 0..1;
begin
  return (opcode_of(r) = OP_WRITE & target_of(r) = c) ? 1 : 0;
end;

-- While the adapter ignores credits on one channel it sends nothing to the
-- other, which keeps the run short.  The other channel's checks are made
-- in the run that keeps the credit rule.
function credits_allowed(first: request_t; second: request_t): boolean;
begin
  for c: channel_t do
    if ignores_credits then
      if c != IGNORING_CHANNEL & takes_cmd(first, c) + takes_cmd(second, c) > 0 then
        return false;
      endif;
    elsif takes_cmd(first, c) + takes_cmd(second, c) > host[c].cmd
          | takes_line(first, c) + takes_line(second, c) > host[c].line then
      return false;
    endif;
  end;
  return true;
end;

-- The adapter places each write's halves in the next data slots, in request
-- order, and none for a write to channels 12 to 15.  Halves that no data
-- slot is left for make the write short.
procedure owe(target: target_t; id: id_t);
begin
  for h: half_t do
    if owed_count < data_slots_after(beat) then
      owed[owed_count].channel := target;
      owed[owed_count].id := id;
      owed[owed_count].half := h;
      owed_count := owed_count + 1;
    endif;
  end;
end;

procedure take_owed(var data: slot_data_t);
begin
  if owed_count = 0 then
    data.channel := CHANNELS;
    data.id := 0;
    data.half := 0;
    return;
  endif;
  data := owed[0];
  for i: owed_index_t do
    if i + 1 < owed_count then
      owed[i] := owed[i + 1];
    endif;
  end;
  owed_count := owed_count - 1;
  undefine owed[owed_count];
end;

------------------------------------------------------------------------------
-- Decoder
------------------------------------------------------------------------------

-- first two unclaimed data slots after the current beat
procedure claim_slots(c: channel_t; var claimed: boolean);
var first: beat_t;
var second: beat_t;
begin
  first := 0;
  second := 0;
  for s: slot_t do
    if s > beat & data_map[s] & !claim[s].claimed then
      if first = 0 then
        first := s;
      elsif second = 0 then
        second := s;
      endif;
    endif;
  end;

  claimed := second != 0;
  if !claimed then
    return;
  endif;

  claim[first].claimed := true;
  claim[first].channel := c;
  claim[first].half := 0;
  claim[second].claimed := true;
  claim[second].channel := c;
  claim[second].half := 1;
end;

procedure enqueue(c: channel_t; write: boolean; id: id_t);
begin
  assert queue[c].count < QUEUE_DEPTH "command queue overflow";
  queue[c].entry[queue[c].count].write := write;
  queue[c].entry[queue[c].count].seq := next_seq[c];
  if write then
    queue[c].entry[queue[c].count].id := id;
  endif;
  queue[c].count := queue[c].count + 1;
  next_seq[c] := (next_seq[c] + 1) % ID_COUNT;
end;

-- A returned credit reaches the decoder's count no later than the pending
-- count, so the adapter never holds a credit that the decoder lacks.  The
-- pending counts wrap at their field width, which only an adapter that
-- breaks the credit rule can reach.
procedure return_cmd(c: channel_t; to_unit: boolean);
begin
  if to_unit then
    unit[c].cmd := unit[c].cmd + 1;
  endif;
  pending[c].cmd := (pending[c].cmd + 1) % (PENDING_MAX + 1);
end;

procedure return_line(c: channel_t; to_unit: boolean);
begin
  if to_unit then
    unit[c].line := unit[c].line + 1;
  endif;
  pending[c].line := (pending[c].line + 1) % (PENDING_MAX + 1);
end;

-- The credits that the adapter spent on a dropped request never come back,
-- so they are counted for the disabled channel's credit invariant.
procedure drop_disabled(c: channel_t; write: boolean);
begin
  dropped[c].cmd := dropped[c].cmd + 1;
  if write then
    dropped[c].line := dropped[c].line + 1;
  endif;
end;

-- Only a write that passes the checks claims data slots.  A short write
-- takes no credit from the decoder's counts, and its credits go back in a
-- trailer.  A disabled channel's requests pass the same checks and are
-- dropped after them, and a write's claimed slots are then discarded.
procedure decode(opcode: opcode_t; target: target_t; id: id_t);
var claimed: boolean;
begin
  -- empty or malformed
  if opcode = OP_NONE | target = CHANNELS then
    return;
  endif;

  -- credits
  if unit[target].cmd = 0 | (opcode = OP_WRITE & unit[target].line = 0) then
    assert !credited(target) "request within the adapter's credits dropped";
    return;
  endif;

  if opcode = OP_READ then
    if !enabled[target] then
      drop_disabled(target, false);
      return;
    endif;
    unit[target].cmd := unit[target].cmd - 1;
    enqueue(target, false, 0);
    return;
  endif;

  -- short
  claim_slots(target, claimed);
  if !claimed then
    return_cmd(target, false);
    return_line(target, false);
    return;
  endif;

  if !enabled[target] then
    drop_disabled(target, true);
    return;
  endif;
  unit[target].cmd := unit[target].cmd - 1;
  unit[target].line := unit[target].line - 1;
  enqueue(target, true, id);
end;

procedure send_request(r: request_t);
var opcode: opcode_t;
var target: target_t;
var id: id_t;
begin
  opcode := opcode_of(r);
  target := target_of(r);

  -- adapter
  id := 0;
  if opcode != OP_NONE & target < CHANNELS then
    if credited(target) then
      host[target].cmd := host[target].cmd - 1;
      if opcode = OP_WRITE then
        host[target].line := host[target].line - 1;
      endif;
    endif;
  endif;
  -- An adapter that ignores its credits loses the data of a write dropped
  -- for credit to the next write of the flit, so its writes carry no number
  -- and their pairing is checked by channel and half only.
  if opcode = OP_WRITE & target < CHANNELS then
    if credited(target) then
      id := host_write_id[target];
      host_write_id[target] := (id + 1) % ID_COUNT;
    endif;
    owe(target, id);
  endif;

  -- decoder
  decode(opcode, target, id);
end;

------------------------------------------------------------------------------
-- Write buffer
------------------------------------------------------------------------------

procedure fill(c: channel_t; h: half_t; data: slot_data_t);
var l: line_index_t;
begin
  if h = 0 then
    assert wbuf[c].count < LINES "write buffer overflow";
    l := wbuf[c].count;
    wbuf[c].count := l + 1;
    wbuf[c].line[l].state := LINE_HALF;
  else
    assert wbuf[c].count > 0 "second half without first";
    l := wbuf[c].count - 1;
    assert wbuf[c].line[l].state = LINE_HALF "second half without first";
    wbuf[c].line[l].state := LINE_FULL;
  endif;
  wbuf[c].line[l].data[h] := data;
end;

function lines_held(c: channel_t): line_count_t;
var count: 0..LINES+SLOTS;
begin
  count := wbuf[c].count;
  if in_flit then
    for s: slot_t do
      if s >= beat & data_map[s] then
        if claim[s].claimed & enabled[c] then
          if claim[s].channel = c & claim[s].half = 0 then
            count := count + 1;
          endif;
        endif;
      endif;
    end;
  endif;
  return count;
end;

function own_data(c: channel_t): boolean;
begin
  for l: line_index_t do
    if l < wbuf[c].count then
      if wbuf[c].line[l].data[0].channel != c then
        return false;
      endif;
      if wbuf[c].line[l].state = LINE_FULL then
        if wbuf[c].line[l].data[1].channel != c then
          return false;
        endif;
      endif;
    endif;
  end;
  return true;
end;

------------------------------------------------------------------------------
-- Controller
------------------------------------------------------------------------------

procedure check_pair(c: channel_t; id: id_t; data: line_data_t);
begin
  for h: half_t do
    assert data[h].channel = c "write line holds another channel's data";
    assert data[h].id = id "write line paired with the wrong command";
    assert data[h].half = h "write line halves swapped";
  end;
end;

procedure shift_waiting(c: channel_t);
begin
  for i: waiting_index_t do
    if i + 1 < controller[c].count then
      if controller[c].waiting = WAIT_COMMANDS then
        controller[c].id[i] := controller[c].id[i + 1];
      else
        controller[c].data[i] := controller[c].data[i + 1];
      endif;
    endif;
  end;
  controller[c].count := controller[c].count - 1;
  undefine controller[c].id[controller[c].count];
  undefine controller[c].data[controller[c].count];
  if controller[c].count = 0 then
    controller[c].waiting := WAIT_NONE;
  endif;
end;

procedure controller_command(c: channel_t; command: command_t);
begin
  assert command.seq = controller[c].next_seq "commands out of order";
  controller[c].next_seq := (controller[c].next_seq + 1) % ID_COUNT;
  if !command.write then
    return;
  endif;

  if controller[c].waiting = WAIT_LINES then
    check_pair(c, command.id, controller[c].data[0]);
    shift_waiting(c);
  else
    assert controller[c].count < CONTROLLER_SLOTS "controller holds too many commands";
    controller[c].id[controller[c].count] := command.id;
    controller[c].count := controller[c].count + 1;
    controller[c].waiting := WAIT_COMMANDS;
  endif;
end;

procedure controller_line(c: channel_t; data: line_data_t);
begin
  if controller[c].waiting = WAIT_COMMANDS then
    check_pair(c, controller[c].id[0], data);
    shift_waiting(c);
  else
    assert controller[c].count < CONTROLLER_SLOTS "controller holds too many lines";
    controller[c].data[controller[c].count] := data;
    controller[c].count := controller[c].count + 1;
    controller[c].waiting := WAIT_LINES;
  endif;
end;

-- Sequence numbers only matter while a channel holds a request, so they
-- restart at zero whenever a channel is idle between flits.
procedure normalize();
begin
  if in_flit then
    return;
  endif;
  for c: channel_t do
    if queue[c].count = 0 & wbuf[c].count = 0 & controller[c].count = 0
       & (host_write_id[c] != 0 | next_seq[c] != 0) then
      host_write_id[c] := 0;
      next_seq[c] := 0;
      controller[c].next_seq := 0;
    endif;
  end;
end;

------------------------------------------------------------------------------
-- Port readiness
------------------------------------------------------------------------------

-- The hold channel's controller takes a write command only once the write
-- line is in, as a controller may do.
function command_can_move(c: channel_t): boolean;
begin
  if !enabled[c] | queue[c].count = 0 then
    return false;
  endif;
  return c != HOLD_CHANNEL | !queue[c].entry[0].write
         | controller[c].waiting = WAIT_LINES;
end;

function line_can_move(c: channel_t): boolean;
begin
  if !enabled[c] | wbuf[c].count = 0 then
    return false;
  endif;
  return wbuf[c].line[0].state = LINE_FULL;
end;

function credits_pending(): boolean;
begin
  return exists c: channel_t do pending[c].cmd > 0 | pending[c].line > 0 end;
end;

function drained(): boolean;
begin
  return forall c: channel_t do
    queue[c].count = 0 & wbuf[c].count = 0 & controller[c].count = 0
    & pending[c].cmd = 0 & pending[c].line = 0
  end;
end;

------------------------------------------------------------------------------
-- Reset
------------------------------------------------------------------------------

procedure core_reset(adapter_ignores_credits: boolean; enables: enable_set_t);
var bits: enable_set_t;
begin
  ignores_credits := adapter_ignores_credits;
  in_flit := false;
  owed_count := 0;
  bits := enables;
  for c: channel_t do
    enabled[c] := bits % 2 = 1;
    bits := bits / 2;
    dropped[c].cmd := 0;
    dropped[c].line := 0;
    if !credited(c) then
      undefine host[c];
    else
      host[c].cmd := QUEUE_DEPTH;
      host[c].line := LINES;
    endif;
    host_write_id[c] := 0;
    unit[c].cmd := QUEUE_DEPTH;
    unit[c].line := LINES;
    next_seq[c] := 0;
    queue[c].count := 0;
    wbuf[c].count := 0;
    pending[c].cmd := 0;
    pending[c].line := 0;
    controller[c].next_seq := 0;
    controller[c].waiting := WAIT_NONE;
    controller[c].count := 0;
  end;
end;

ruleset adapter_ignores_credits: boolean do
  startstate "core reset"
  begin
    core_reset(adapter_ignores_credits, ENABLE_SETS - 1);
  end;
end;

-- The enables stay fixed from the core reset, as the core takes them only
-- in the load that follows it, so the load itself is not modelled.
-- Channels are disabled only under an adapter that keeps the credit rule.
-- A disabled channel's counts stay full, so it never drops for credit, and
-- the enabled channel's credit drops are checked in the run above.  The
-- adapter still spends its credits on a disabled channel, which bounds the
-- requests that it can send there.  With three slots a write whose slots are
-- discarded leaves too few for a later write of the flit, which is then
-- short, so no write is accepted behind discarded slots.
ruleset enables: 0..ENABLE_SETS-2 do
  startstate "core reset with channels disabled"
  begin
    core_reset(false, enables);
  end;
end;

------------------------------------------------------------------------------
-- Inbound flits
------------------------------------------------------------------------------

ruleset map: 0..MAPS-1; first: request_t; second: request_t do
  rule "header"
    !in_flit & credits_allowed(first, second)
  ==>
  var bits: 0..MAPS-1;
  begin
    bits := map;
    for s: slot_t do
      data_map[s] := bits % 2 = 1;
      bits := bits / 2;
      claim[s].claimed := false;
    end;
    in_flit := true;
    beat := 0;

    send_request(first);
    send_request(second);
    next_beat();
  end;
end;

ruleset r: request_t do
  rule "command slot"
    command_beat() & credits_allowed(r, 0)
  ==>
  begin
    send_request(r);
    next_beat();
    normalize();
  end;
end;

rule "data slot"
  data_beat()
==>
var data: slot_data_t;
begin
  take_owed(data);

  -- a disabled channel's slots are discarded
  if claim[beat].claimed then
    if enabled[claim[beat].channel] then
      fill(claim[beat].channel, claim[beat].half, data);
    endif;
  endif;
  next_beat();
  normalize();
end;

------------------------------------------------------------------------------
-- Channel ports
------------------------------------------------------------------------------

ruleset c: channel_t do
  rule "command transferred"
    command_can_move(c)
  ==>
  begin
    controller_command(c, queue[c].entry[0]);
    for i: queue_index_t do
      if i + 1 < queue[c].count then
        queue[c].entry[i] := queue[c].entry[i + 1];
      endif;
    end;
    queue[c].count := queue[c].count - 1;
    undefine queue[c].entry[queue[c].count];
    return_cmd(c, true);
    normalize();
  end;

  rule "write line transferred"
    line_can_move(c)
  ==>
  begin
    controller_line(c, wbuf[c].line[0].data);
    for l: line_index_t do
      if l + 1 < wbuf[c].count then
        wbuf[c].line[l] := wbuf[c].line[l + 1];
      endif;
    end;
    wbuf[c].count := wbuf[c].count - 1;
    undefine wbuf[c].line[wbuf[c].count];
    return_line(c, true);
    normalize();
  end;
end;

------------------------------------------------------------------------------
-- Outbound trailers
------------------------------------------------------------------------------

rule "trailer"
  credits_pending()
==>
begin
  for c: channel_t do
    if credited(c) then
      assert host[c].cmd + pending[c].cmd <= QUEUE_DEPTH "command credits above the queue depth";
      assert host[c].line + pending[c].line <= LINES "line credits above the buffer size";
      host[c].cmd := host[c].cmd + pending[c].cmd;
      host[c].line := host[c].line + pending[c].line;
    endif;
    pending[c].cmd := 0;
    pending[c].line := 0;
  end;
end;

------------------------------------------------------------------------------
-- Properties
------------------------------------------------------------------------------

invariant "unit credits match the queue and the write buffer"
  forall c: channel_t do
    unit[c].cmd + queue[c].count = QUEUE_DEPTH
    & unit[c].line + lines_held(c) = LINES
  end;

-- With the invariant above this is the conservation of the adapter's credits:
-- adapter + held in the unit + pending = initial.
invariant "adapter credits and pending credits make up the unit's"
  forall c: channel_t do
    !credited(c) | !enabled[c]
    | (host[c].cmd + pending[c].cmd = unit[c].cmd
       & host[c].line + pending[c].line = unit[c].line)
  end;

-- Every unit step lowers twice the held requests and lines plus the pending
-- credits, so a unit that can always take a step drains once the adapter
-- stops.
invariant "no deadlock"
  in_flit | drained() | credits_pending()
  | exists c: channel_t do command_can_move(c) | line_can_move(c) end;

invariant "disabled channel counts stay full"
  forall c: channel_t do
    enabled[c] | (unit[c].cmd = QUEUE_DEPTH & unit[c].line = LINES)
  end;

-- Only a short write gives a disabled channel's credits back.
invariant "disabled channel credits spent only on dropped requests"
  forall c: channel_t do
    enabled[c]
    | (host[c].cmd + pending[c].cmd + dropped[c].cmd = QUEUE_DEPTH
       & host[c].line + pending[c].line + dropped[c].line = LINES)
  end;

-- A write dropped for a disabled channel sends that channel in its data, so
-- its slots reaching any other write would show here.
invariant "write lines hold only their own channel's data"
  forall c: channel_t do
    own_data(c)
  end;

cover "queue full"
  exists c: channel_t do queue[c].count = QUEUE_DEPTH end;

cover "write buffer full"
  exists c: channel_t do
    wbuf[c].count = LINES & wbuf[c].line[LINES - 1].state = LINE_FULL
  end;

cover "line ahead of its command"
  controller[HOLD_CHANNEL].waiting = WAIT_LINES;

cover "command ahead of its line"
  exists c: channel_t do controller[c].waiting = WAIT_COMMANDS end;

cover "write dropped for a disabled channel"
  exists c: channel_t do dropped[c].line > 0 end;

cover "short write to a disabled channel"
  exists c: channel_t do !enabled[c] & pending[c].line > 0 end;
