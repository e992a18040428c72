-- ============================================================================
-- cfu_wbuf_arbiter.m : write-buffer fill/drain arbiter, cycle by cycle
-- ============================================================================

const
  LINES:     2;
  ROWS:      2 * LINES;
  ID_COUNT:  4;

type
  line_index_t:  0..LINES-1;
  line_count_t:  0..LINES;
  row_t:         0..ROWS-1;
  half_t:        0..1;
  beat_t:        0..3;
  id_t:          0..ID_COUNT-1;
  held_t:        0..6;

  access_t:      enum { ACCESS_NONE, ACCESS_FILL, ACCESS_READ };

  -- data slot for this channel in a spine stage
  slot_t: record
    valid: boolean;
    half:  half_t;
    id:    id_t;
  end;

  row_data_t: record
    id:   id_t;
    half: half_t;
  end;

  beat_data_t: record
    id:   id_t;
    beat: beat_t;
  end;

var
  -- decoder
  credits:        line_count_t;
  line_open:      boolean;
  next_id:        id_t;

  -- spine, announce stage and tap stage
  announce:       slot_t;
  tap:            slot_t;

  -- arbiter
  access:         access_t;
  address:        row_t;
  fill_line:      line_index_t;
  drain_row:      row_t;
  complete_lines: line_count_t;

  -- macro rows and output
  row:            array [row_t] of row_data_t;
  row_data:       row_data_t;

  -- write port
  wr_valid:       boolean;
  wr_data:        beat_data_t;
  wr_last:        boolean;
  next_valid:     boolean;
  next_data:      beat_data_t;
  next_last:      boolean;
  low_pending:    boolean;
  high_pending:   boolean;
  pending_odd:    boolean;

  -- controller
  expected_id:    id_t;
  expected_beat:  beat_t;

------------------------------------------------------------------------------
-- Functions
------------------------------------------------------------------------------

function count(b: boolean): 0..1;
begin
  return b ? 1 : 0;
end;

function outstanding(): 0..ID_COUNT-1;
begin
  return (next_id + ID_COUNT - expected_id) % ID_COUNT;
end;

-- A read granted now reaches the macro output two edges later, when every
-- beat held or in flight must fit in the two entries.
function drain_room(): boolean;
var held: held_t;
begin
  held := count(wr_valid) + count(next_valid) + count(low_pending)
          + count(high_pending) + 2 * count(access = ACCESS_READ);
  return held <= 2;
end;

function row_beat(high: boolean): beat_data_t;
var beat: beat_data_t;
begin
  beat.id := row_data.id;
  beat.beat := 2 * row_data.half + (high ? 1 : 0);
  return beat;
end;

function drained(): boolean;
begin
  return !line_open & !announce.valid & !tap.valid & access = ACCESS_NONE
         & complete_lines = 0 & !wr_valid & !next_valid
         & !low_pending & !high_pending
         & forall r: row_t do isundefined(row[r].id) end;
end;

------------------------------------------------------------------------------
-- Reset
------------------------------------------------------------------------------

startstate "core reset"
begin
  credits := LINES;
  line_open := false;
  next_id := 0;
  announce.valid := false;
  tap.valid := false;
  access := ACCESS_NONE;
  fill_line := 0;
  drain_row := 0;
  complete_lines := 0;
  wr_valid := false;
  next_valid := false;
  low_pending := false;
  high_pending := false;
  expected_id := 0;
  expected_beat := 0;
end;

------------------------------------------------------------------------------
-- Clock edge
------------------------------------------------------------------------------

-- One rule firing is one clock edge.  slot_in puts the channel's next data
-- slot in the announce stage, and wr_ready is chN_wr_ready in the cycle.
ruleset slot_in: boolean; wr_ready: boolean do
  rule "clock"
    !slot_in | line_open | credits > 0
  ==>
  var fill:            boolean;
  var drain:           boolean;
  var keep_head:       boolean;
  var first_valid:     boolean;
  var first_data:      beat_data_t;
  var first_last:      boolean;
  var second_valid:    boolean;
  var head_load:       boolean;
  var next_from_first: boolean;
  var next_load:       boolean;
  var take_first:      boolean;
  var take_second:     boolean;
  var new_wr_data:     beat_data_t;
  var new_wr_last:     boolean;
  var new_next_data:   beat_data_t;
  var new_next_last:   boolean;
  var new_next_valid:  boolean;
  var new_access:      access_t;
  var new_address:     row_t;
  begin
    -- arbitration: an announced fill always wins
    fill := announce.valid;
    drain := !fill & complete_lines != 0 & drain_room();
    new_access := ACCESS_NONE;
    if fill then
      new_access := ACCESS_FILL;
      new_address := 2 * fill_line + announce.half;
    elsif drain then
      new_access := ACCESS_READ;
      new_address := drain_row;
    endif;

    -- write port selection, from the macro output row
    keep_head := wr_valid & !wr_ready;
    first_valid := low_pending | high_pending;
    if first_valid then
      first_data := row_beat(!low_pending);
      first_last := !low_pending & pending_odd;
    endif;
    second_valid := low_pending & high_pending;
    head_load := !keep_head & (next_valid | first_valid);
    next_from_first := keep_head != next_valid;
    next_load := next_from_first ? first_valid : (!keep_head & second_valid);
    take_first := first_valid & !(keep_head & next_valid);
    take_second := second_valid & !keep_head & !next_valid;

    -- transfer to the controller
    if wr_valid & wr_ready then
      assert wr_data.id = expected_id & wr_data.beat = expected_beat
        "write beat lost, repeated or out of order";
      assert wr_last = (wr_data.beat = 3) "chN_wr_last not on beat 3";
      if wr_last then
        expected_beat := 0;
        expected_id := (expected_id + 1) % ID_COUNT;
        credits := credits + 1;
      else
        expected_beat := expected_beat + 1;
      endif;
    endif;

    -- A new row replaces the macro output at this edge, so every beat of
    -- the old one must move into the entries now.
    if access = ACCESS_READ then
      assert !(low_pending & !take_first)
             & !(high_pending & !((take_first & !low_pending) | take_second))
        "row read over beats still on the macro output";
    endif;

    -- entries
    if head_load then
      if next_valid then
        new_wr_data := next_data;
        new_wr_last := next_last;
      else
        new_wr_data := first_data;
        new_wr_last := first_last;
      endif;
    endif;
    if next_from_first then
      new_next_valid := first_valid | (keep_head & next_valid);
    else
      new_next_valid := (keep_head & next_valid) | (!keep_head & second_valid);
    endif;
    if next_load then
      if next_from_first then
        new_next_data := first_data;
        new_next_last := first_last;
      else
        new_next_data := row_beat(true);
        new_next_last := pending_odd;
      endif;
    endif;

    wr_valid := keep_head | next_valid | first_valid;
    if head_load then
      wr_data := new_wr_data;
      wr_last := new_wr_last;
    elsif !wr_valid then
      undefine wr_data;
      undefine wr_last;
    endif;
    if next_load then
      next_data := new_next_data;
      next_last := new_next_last;
    endif;
    next_valid := new_next_valid;
    if !next_valid then
      undefine next_data;
      undefine next_last;
    endif;

    -- macro access registered at the last edge
    if access = ACCESS_FILL then
      assert tap.valid & tap.half = address % 2 "fill without its slot";
      assert isundefined(row[address].id) "fill over a row not yet read";
      row[address].id := tap.id;
      row[address].half := tap.half;
    endif;
    if access = ACCESS_READ then
      assert !isundefined(row[address].id) "read of a row not yet written";
      row_data := row[address];
      undefine row[address];
      low_pending := true;
      high_pending := true;
      pending_odd := address % 2 = 1;
    else
      high_pending := high_pending & !((take_first & !low_pending) | take_second);
      low_pending := low_pending & !take_first;
    endif;
    if !low_pending & !high_pending then
      undefine row_data;
      undefine pending_odd;
    endif;

    -- arbiter registers
    if fill & announce.half = 1 then
      complete_lines := complete_lines + 1;
      fill_line := (fill_line + 1) % LINES;
    endif;
    if drain then
      if drain_row % 2 = 1 then
        complete_lines := complete_lines - 1;
      endif;
      drain_row := (drain_row + 1) % ROWS;
    endif;
    access := new_access;
    if new_access = ACCESS_NONE then
      undefine address;
    else
      address := new_address;
    endif;

    -- spine
    tap := announce;
    if slot_in then
      announce.valid := true;
      if line_open then
        announce.half := 1;
        announce.id := (next_id + ID_COUNT - 1) % ID_COUNT;
        line_open := false;
      else
        announce.half := 0;
        announce.id := next_id;
        next_id := (next_id + 1) % ID_COUNT;
        credits := credits - 1;
        line_open := true;
      endif;
    else
      announce.valid := false;
      undefine announce.half;
      undefine announce.id;
    endif;
  end;
end;

------------------------------------------------------------------------------
-- Properties
------------------------------------------------------------------------------

invariant "line credits conserved"
  credits + outstanding() = LINES;

liveness "drained"
  drained();

cover "fill takes the cycle from a ready read"
  announce.valid & complete_lines != 0 & drain_room();

cover "both lines complete"
  complete_lines = LINES;

cover "entries and macro output all hold beats"
  wr_valid & next_valid & low_pending & high_pending;
