-- CONSTANTS

const
  SLOTS: 2;
  TILES: 2;
  RESETS: 1;                 -- resets per run
  LATE_MASKS: 1;             -- protocol-error mask records per run

  -- Variants, all 0 in the design. Each one set to 1 restores a rule of the
  -- plan before review and must make the check fail.
  MASK_WAITS_FOR_SPAN: 0;    -- mask copy waits for a span of the previous tile
  CHUNK_END_RECORD: 0;       -- chunk end sent as a record of its own
  RESET_CORE_END_ONLY: 0;    -- soft reset clears only the core end of each crossing
  LINK_RESET_KEEPS_TILE: 0;  -- link_reset leaves the bin and the tile alone
  LATE_MASK_COPIED: 0;       -- a late mask record is copied like any other
  NO_CREDIT_GUARD: 0;        -- controller counts credits right after its reset write

-- TYPES

type
  slot_t: scalarset(SLOTS);
  count_t: 0..SLOTS;
  tile_t: 0..TILES-1;
  tile_next_t: 0..TILES;
  chunk_t: 0..1;
  index_t: 0..1;
  key_t: 0..1;
  tag_t: 0..3;
  gray_t: 0..3;
  level_t: 0..1;
  span_count_t: 0..4;

  record_kind_t: enum { SPAN, MASK, MARKER };

  record_t: record
    kind: record_kind_t;
    chunk_end: boolean;
    tile_end: boolean;
    key: key_t;
    open: boolean;
    close: boolean;
    late: boolean;           -- mask record sent after a span of its tile
    tile: tile_t;            -- identity, for the checks only
    chunk: chunk_t;
    index: index_t;
  end;

  slot_entry_t: record
    used: boolean;
    data: record_t;
    chunk_tag: tag_t;
    tile_tag: tag_t;
    rank: index_t;
  end;

  item_kind_t: enum { ITEM_SPAN, ITEM_RESOLVE, ITEM_TILE_END };

  item_t: record
    kind: item_kind_t;
    data: record_t;
    tile: tile_t;
  end;

  phase_t: enum { RUN, HOLD, ACKED, RELEASE };
  group_state_t: enum { NO_GROUP, GROUP_OPEN, GROUP_CLOSED };

  chunk_log_t: record
    spans: 0..2;
    ended: boolean;
    last: boolean;
    keys: array [index_t] of key_t;
  end;

  tile_log_t: record
    has_mask: boolean;
    complete: boolean;
    chunks: array [chunk_t] of chunk_log_t;
  end;

  level_log_t: record
    clean: boolean;
    tile: tile_t;
    spans: span_count_t;
  end;

-- STATE

var
  -- controller
  ctl_credits: count_t;
  ctl_guard: boolean;
  ctl_stopped: boolean;
  ctl_tile: tile_next_t;
  ctl_started: boolean;
  ctl_chunk: chunk_t;
  ctl_spans: 0..2;
  ctl_mask_sent: boolean;
  ctl_span_sent: boolean;
  ctl_group: group_state_t;
  ctl_group_chunk: chunk_t;

  -- link domain
  capture_valid: boolean;
  capture: record_t;
  link_hold: boolean;
  credits_signalled: gray_t;

  -- byte FIFO, one entry per record
  fifo: array [0..1] of record_t;
  fifo_write: gray_t;
  fifo_read: gray_t;

  -- sort unit
  credits_granted: gray_t;
  credits_owed: count_t;
  bin: array [slot_t] of slot_entry_t;
  arrive_chunk: tag_t;
  arrive_tile: tag_t;
  span_in_tile: boolean;
  chunk_ended: array [tag_t] of boolean;
  chunk_tile_end: array [tag_t] of boolean;
  dispatch_chunk: tag_t;
  dispatch_rank: index_t;
  dispatch_tile: tag_t;
  resolve_pending: boolean;
  tile_had_span: boolean;
  previous_had_span: boolean;

  -- mask unit
  mask_unit_valid: boolean;
  mask_unit: item_t;

  -- blender and levels
  backdrop_valid: boolean;
  backdrop: level_t;
  group_valid: boolean;
  group_level: level_t;
  next_backdrop: level_t;

  -- writeback
  drain_valid: boolean;
  drain_level: level_t;

  -- clock, reset and clear pass
  phase: phase_t;
  clear_done: boolean;

  -- checks
  resets_left: 0..RESETS;
  late_left: 0..LATE_MASKS;
  sent: array [tile_t] of tile_log_t;
  mask_valid: boolean;
  mask_tile: tile_t;
  mask_late: boolean;
  levels: array [level_t] of level_log_t;
  paint_tile: tile_next_t;
  paint_chunk: chunk_t;
  painted: array [index_t] of boolean;
  next_drain: tile_next_t;
  drain_floor: tile_next_t;
  chunk_owner: array [tag_t] of tile_t;

-- HELPERS

function gray_distance(a: gray_t; b: gray_t): 0..3;
begin
  return (a + 4 - b) % 4;
end;

function fifo_count(): 0..3;
begin
  return gray_distance(fifo_write, fifo_read);
end;

function tile_spans(t: tile_t): span_count_t;
begin
  return sent[t].chunks[0].spans + sent[t].chunks[1].spans;
end;

function mask_waiting(tag: tag_t): boolean;
begin
  return exists s: slot_t do
    bin[s].used & bin[s].data.kind = MASK & bin[s].tile_tag = tag
  end;
end;

function chunk_busy(tag: tag_t): boolean;
begin
  return exists s: slot_t do
    bin[s].used & bin[s].data.kind != MASK & bin[s].chunk_tag = tag
  end;
end;

function slots_used(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if bin[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Credits go straight to the link once the clear pass is done. Before
-- that they are owed.
procedure return_credit();
begin
  if phase = RUN & clear_done then
    credits_granted := (credits_granted + 1) % 4;
  else
    assert credits_owed < SLOTS "credit owed twice";
    credits_owed := credits_owed + 1;
  end;
end;

procedure free_slot(s: slot_t);
begin
  assert bin[s].used "slot freed twice";
  undefine bin[s];
  bin[s].used := false;
  return_credit();
end;

procedure reset_controller();
begin
  if ctl_started then
    ctl_tile := ctl_tile + 1;
  end;
  ctl_credits := 0;
  ctl_started := false;
  undefine ctl_chunk;
  undefine ctl_spans;
  undefine ctl_mask_sent;
  undefine ctl_span_sent;
  undefine ctl_group;
  undefine ctl_group_chunk;
end;

procedure start_tile();
begin
  ctl_started := true;
  ctl_chunk := 0;
  ctl_spans := 0;
  ctl_mask_sent := false;
  ctl_span_sent := false;
  ctl_group := NO_GROUP;
  undefine ctl_group_chunk;
  clear sent[ctl_tile];
  for c: chunk_t do
    undefine sent[ctl_tile].chunks[c].keys;
  end;
end;

-- Both the bin and the pipeline behind it start empty. The level under
-- drain is kept when keep_drain is set.
procedure reset_core(keep_drain: boolean);
begin
  for s: slot_t do
    undefine bin[s];
    bin[s].used := false;
  end;
  credits_owed := SLOTS;
  arrive_chunk := 0;
  arrive_tile := 0;
  span_in_tile := false;
  for t: tag_t do
    chunk_ended[t] := false;
    undefine chunk_tile_end[t];
    undefine chunk_owner[t];
  end;
  dispatch_chunk := 0;
  dispatch_rank := 0;
  dispatch_tile := 0;
  resolve_pending := false;
  tile_had_span := false;
  previous_had_span := true;
  mask_unit_valid := false;
  undefine mask_unit;
  backdrop_valid := false;
  undefine backdrop;
  group_valid := false;
  undefine group_level;
  clear_done := false;
  if keep_drain & drain_valid then
    next_backdrop := 1 - drain_level;
  else
    next_backdrop := 0;
    drain_valid := false;
    undefine drain_level;
  end;
  for l: level_t do
    if !(drain_valid & drain_level = l) then
      levels[l].clean := false;
      undefine levels[l].tile;
      undefine levels[l].spans;
    end;
  end;
end;

procedure forget_tile(t: tile_t);
begin
  undefine sent[t];
  if mask_valid & mask_tile = t then
    mask_valid := false;
    undefine mask_tile;
    undefine mask_late;
  end;
end;

-- The checks forget every tile that has not reached the drain.
procedure reset_checks();
begin
  for t: tile_t do
    if t < ctl_tile & !isundefined(sent[t].complete)
       & !(drain_valid & levels[drain_level].tile = t) then
      forget_tile(t);
    end;
  end;
  paint_tile := ctl_tile;
  paint_chunk := 0;
  painted[0] := false;
  painted[1] := false;
  if !drain_valid then
    next_drain := ctl_tile;
  end;
  drain_floor := ctl_tile;
  resets_left := resets_left - 1;
end;

-- ORDER CHECK

procedure advance_paint_cursor();
begin
  while paint_tile < ctl_tile
      & sent[paint_tile].chunks[paint_chunk].ended
      & !exists i: index_t do
          i < sent[paint_tile].chunks[paint_chunk].spans & !painted[i]
        end do
    painted[0] := false;
    painted[1] := false;
    if !sent[paint_tile].chunks[paint_chunk].last then
      paint_chunk := 1;
    else
      paint_tile := paint_tile + 1;
      paint_chunk := 0;
    end;
  end;
end;

procedure check_paint(r: record_t);
begin
  advance_paint_cursor();
  assert r.tile = paint_tile & r.chunk = paint_chunk "span painted out of chunk order";
  assert !painted[r.index] "span painted twice";
  for j: index_t do
    if j != r.index & j < sent[r.tile].chunks[r.chunk].spans & !painted[j] then
      assert sent[r.tile].chunks[r.chunk].keys[j] > r.key
           | (sent[r.tile].chunks[r.chunk].keys[j] = r.key & j > r.index)
        "span painted out of key order";
    end;
  end;
  painted[r.index] := true;
end;

-- START

ruleset budget: 0..RESETS do
startstate "power-up"
begin
  ctl_credits := 0;
  ctl_guard := false;
  ctl_stopped := false;
  ctl_tile := 0;
  ctl_started := false;
  undefine ctl_chunk;
  undefine ctl_spans;
  undefine ctl_mask_sent;
  undefine ctl_span_sent;
  undefine ctl_group;
  undefine ctl_group_chunk;

  capture_valid := false;
  undefine capture;
  link_hold := false;
  credits_signalled := 0;
  undefine fifo;
  fifo_write := 0;
  fifo_read := 0;
  credits_granted := 0;

  drain_valid := false;
  undefine drain_level;
  reset_core(false);
  phase := RUN;

  resets_left := budget;
  late_left := LATE_MASKS;
  undefine sent;
  mask_valid := false;
  undefine mask_tile;
  undefine mask_late;
  paint_tile := 0;
  paint_chunk := 0;
  painted[0] := false;
  painted[1] := false;
  next_drain := 0;
  drain_floor := 0;
  undefine chunk_owner;
end;
end;

-- CONTROLLER

-- Records the controller may send next. A chunk holds at most SLOTS spans,
-- mask records come before the first span of their tile, and a group opened
-- in the first chunk may close in the second.
function legal_record(kind: record_kind_t; key: key_t; open: boolean; close: boolean;
                      chunk_end: boolean; tile_end: boolean): boolean;
var spans: 0..2;
    chunk: chunk_t;
    group: group_state_t;
    mask_sent: boolean;
    span_sent: boolean;
begin
  if ctl_started then
    spans := ctl_spans;
    chunk := ctl_chunk;
    group := ctl_group;
    mask_sent := ctl_mask_sent;
    span_sent := ctl_span_sent;
  else
    spans := 0;
    chunk := 0;
    group := NO_GROUP;
    mask_sent := false;
    span_sent := false;
  end;

  if tile_end & !chunk_end then
    return false;
  end;

  switch kind
  case SPAN:
    return spans < SLOTS
         & (spans = 0 -> key = 1)
         & (open -> group = NO_GROUP)
         & (open & !close -> chunk = 0)
         & (close -> open | (group = GROUP_OPEN & chunk > ctl_group_chunk))
         & (CHUNK_END_RECORD = 1 -> !chunk_end)
         & (CHUNK_END_RECORD = 0 & spans = SLOTS - 1 -> chunk_end)
         & (chunk_end & chunk = 1 -> tile_end)
         & (tile_end -> (close | group != GROUP_OPEN) & !(open & !close));
  case MASK:
    return key = 0 & !open & !close & !chunk_end
         & (span_sent -> late_left > 0)
         & (!span_sent -> !mask_sent & spans = 0 & chunk = 0);
  case MARKER:
    return key = 0 & !open & !close & chunk_end
         & (spans = 0 | CHUNK_END_RECORD = 1)
         & (chunk = 1 -> tile_end)
         & (tile_end -> group != GROUP_OPEN);
  end;
  return false;
end;

ruleset kind: record_kind_t; key: key_t; open: boolean; close: boolean;
        chunk_end: boolean; tile_end: boolean do
  rule "controller sends a record"
    !ctl_stopped & ctl_credits > 0 & !capture_valid
    & ctl_tile < TILES
    & legal_record(kind, key, open, close, chunk_end, tile_end)
  ==>
  var r: record_t;
  begin
    if !ctl_started then
      start_tile();
    end;

    r.kind := kind;
    r.key := key;
    r.open := open;
    r.close := close;
    r.chunk_end := chunk_end;
    r.tile_end := tile_end;
    r.tile := ctl_tile;
    r.chunk := ctl_chunk;
    r.late := kind = MASK & ctl_span_sent;
    undefine r.index;

    if kind = SPAN then
      r.index := ctl_spans;
      sent[ctl_tile].chunks[ctl_chunk].keys[ctl_spans] := key;
      sent[ctl_tile].chunks[ctl_chunk].spans := ctl_spans + 1;
      ctl_spans := ctl_spans + 1;
      ctl_span_sent := true;
      if open then
        ctl_group := GROUP_OPEN;
        ctl_group_chunk := ctl_chunk;
      end;
      if close then
        ctl_group := GROUP_CLOSED;
      end;
    elsif kind = MASK then
      if r.late then
        late_left := late_left - 1;
      else
        ctl_mask_sent := true;
        sent[ctl_tile].has_mask := true;
      end;
    end;

    if chunk_end then
      sent[ctl_tile].chunks[ctl_chunk].ended := true;
      sent[ctl_tile].chunks[ctl_chunk].last := tile_end;
      if tile_end then
        sent[ctl_tile].complete := true;
        ctl_tile := ctl_tile + 1;
        ctl_started := false;
        undefine ctl_chunk;
        undefine ctl_spans;
        undefine ctl_mask_sent;
        undefine ctl_span_sent;
        undefine ctl_group;
        undefine ctl_group_chunk;
      else
        ctl_chunk := ctl_chunk + 1;
        ctl_spans := 0;
      end;
    end;

    ctl_credits := ctl_credits - 1;
    capture := r;
    capture_valid := true;
  end;
end;

rule "controller stops between tiles"
  !ctl_stopped & !ctl_started
==>
begin
  ctl_stopped := true;
end;

-- LINK DOMAIN

-- link_valid is ignored under the hold, so a record still in the capture
-- stage is dropped.
rule "capture into byte FIFO"
  capture_valid
==>
begin
  if !link_hold then
    assert fifo_count() < 2 "byte FIFO overflow";
    fifo[fifo_write % 2] := capture;
    fifo_write := (fifo_write + 1) % 4;
  end;
  capture_valid := false;
  undefine capture;
end;

rule "credit on link_credit"
  !link_hold & gray_distance(credits_granted, credits_signalled) > 0
==>
begin
  credits_signalled := (credits_signalled + 1) % 4;
  if !ctl_guard then
    assert ctl_credits < SLOTS "controller holds more credits than slots";
    ctl_credits := ctl_credits + 1;
  end;
end;

-- CORE: RECORD ARRIVAL

function head_record(): record_t;
begin
  return fifo[fifo_read % 2];
end;

procedure record_taken(r: record_t);
begin
  undefine fifo[fifo_read % 2];
  fifo_read := (fifo_read + 1) % 4;

  if r.kind = SPAN then
    span_in_tile := true;
  end;
  if r.chunk_end then
    assert !chunk_ended[arrive_chunk] "chunk tag reused";
    chunk_ended[arrive_chunk] := true;
    chunk_tile_end[arrive_chunk] := r.tile_end;
    chunk_owner[arrive_chunk] := r.tile;
    arrive_chunk := (arrive_chunk + 1) % 4;
    if r.tile_end then
      arrive_tile := (arrive_tile + 1) % 4;
      span_in_tile := false;
    end;
  end;
end;

function late_mask(r: record_t): boolean;
begin
  return r.kind = MASK & span_in_tile & LATE_MASK_COPIED = 0;
end;

-- MASK_LATE: the record is dropped and its credit goes straight back.
rule "late mask record discarded"
  phase = RUN & fifo_count() > 0 & late_mask(head_record())
==>
begin
  return_credit();
  record_taken(head_record());
end;

rule "record finds the bin full"
  phase = RUN & fifo_count() > 0 & !late_mask(head_record())
  & forall s: slot_t do bin[s].used end
==>
begin
  error "record without a free slot";
end;

ruleset s: slot_t do
  rule "record into bin"
    phase = RUN & fifo_count() > 0 & !late_mask(head_record()) & !bin[s].used
  ==>
  var r: record_t;
      rank: index_t;
  begin
    r := head_record();

    rank := 0;
    if r.kind = SPAN then
      for o: slot_t do
        if bin[o].used & bin[o].data.kind = SPAN & bin[o].chunk_tag = arrive_chunk then
          if bin[o].data.key <= r.key then
            rank := rank + 1;
          else
            bin[o].rank := bin[o].rank + 1;
          end;
        end;
      end;
    end;

    bin[s].used := true;
    bin[s].data := r;
    bin[s].chunk_tag := arrive_chunk;
    bin[s].tile_tag := arrive_tile;
    bin[s].rank := rank;
    record_taken(r);
  end;
end;

-- CORE: DISPATCH AND MASK COPY

ruleset s: slot_t do
  rule "mask record copied"
    phase = RUN & bin[s].used & bin[s].data.kind = MASK
    & bin[s].tile_tag = dispatch_tile & !mask_unit_valid
    & (MASK_WAITS_FOR_SPAN = 1 -> previous_had_span)
  ==>
  begin
    mask_valid := true;
    mask_tile := bin[s].data.tile;
    mask_late := bin[s].data.late;
    free_slot(s);
  end;

  rule "span dispatched"
    phase = RUN & !resolve_pending & !mask_unit_valid
    & chunk_ended[dispatch_chunk] & !mask_waiting(dispatch_tile)
    & bin[s].used & bin[s].data.kind = SPAN
    & bin[s].chunk_tag = dispatch_chunk & bin[s].rank = dispatch_rank
  ==>
  begin
    mask_unit_valid := true;
    mask_unit.kind := ITEM_SPAN;
    mask_unit.data := bin[s].data;
    mask_unit.tile := bin[s].data.tile;
    assert bin[s].tile_tag = dispatch_tile "span dispatched into another tile";
    resolve_pending := bin[s].data.close;
    if MASK_WAITS_FOR_SPAN = 1 then
      tile_had_span := true;
    end;
    dispatch_rank := (dispatch_rank + 1) % 2;
    free_slot(s);
  end;
end;

rule "resolve item"
  phase = RUN & resolve_pending & !mask_unit_valid
==>
begin
  mask_unit_valid := true;
  mask_unit.kind := ITEM_RESOLVE;
  undefine mask_unit.data;
  undefine mask_unit.tile;
  resolve_pending := false;
end;

rule "chunk finished"
  phase = RUN & !resolve_pending & chunk_ended[dispatch_chunk]
  & !exists s: slot_t do
      bin[s].used & bin[s].data.kind = SPAN & bin[s].chunk_tag = dispatch_chunk
    end
  & (chunk_tile_end[dispatch_chunk]
     -> !mask_unit_valid & !mask_waiting(dispatch_tile))
==>
begin
  for s: slot_t do
    if bin[s].used & bin[s].data.kind = MARKER & bin[s].chunk_tag = dispatch_chunk then
      free_slot(s);
    end;
  end;

  if chunk_tile_end[dispatch_chunk] then
    mask_unit_valid := true;
    mask_unit.kind := ITEM_TILE_END;
    undefine mask_unit.data;
    mask_unit.tile := chunk_owner[dispatch_chunk];
    dispatch_tile := (dispatch_tile + 1) % 4;
    if MASK_WAITS_FOR_SPAN = 1 then
      previous_had_span := tile_had_span;
      tile_had_span := false;
    end;
  end;

  chunk_ended[dispatch_chunk] := false;
  undefine chunk_tile_end[dispatch_chunk];
  undefine chunk_owner[dispatch_chunk];
  dispatch_chunk := (dispatch_chunk + 1) % 4;
  dispatch_rank := 0;
end;

rule "owed credit returned"
  phase = RUN & clear_done & credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  credits_granted := (credits_granted + 1) % 4;
end;

-- MASK UNIT AND BLENDER

rule "span painted"
  mask_unit_valid & mask_unit.kind = ITEM_SPAN
  & (!backdrop_valid -> !(drain_valid & drain_level = next_backdrop))
  & (mask_unit.data.open -> !drain_valid)
==>
var r: record_t;
    target: level_t;
begin
  r := mask_unit.data;
  if sent[r.tile].has_mask then
    assert mask_valid & mask_tile = r.tile & !mask_late "span read another tile's mask";
  end;

  if !backdrop_valid then
    assert levels[next_backdrop].clean "backdrop not clear";
    backdrop_valid := true;
    backdrop := next_backdrop;
    levels[backdrop].clean := false;
    levels[backdrop].tile := r.tile;
    levels[backdrop].spans := 0;
  end;

  if r.open then
    assert !group_valid "group opened twice";
    assert levels[1 - backdrop].clean "group level not clear";
    group_valid := true;
    group_level := 1 - backdrop;
    levels[group_level].clean := false;
    levels[group_level].tile := r.tile;
    levels[group_level].spans := 0;
  end;

  check_paint(r);
  if group_valid then
    target := group_level;
  else
    target := backdrop;
  end;
  assert levels[target].tile = r.tile "span painted into another tile's level";
  levels[target].spans := levels[target].spans + 1;

  mask_unit_valid := false;
  undefine mask_unit;
end;

rule "group resolved"
  mask_unit_valid & mask_unit.kind = ITEM_RESOLVE
==>
begin
  assert group_valid & backdrop_valid "resolve without an open group";
  assert levels[group_level].tile = levels[backdrop].tile "group of another tile";
  levels[backdrop].spans := levels[backdrop].spans + levels[group_level].spans;
  levels[group_level].clean := true;
  undefine levels[group_level].tile;
  undefine levels[group_level].spans;
  group_valid := false;
  undefine group_level;

  mask_unit_valid := false;
  undefine mask_unit;
end;

rule "tile passed to drain"
  mask_unit_valid & mask_unit.kind = ITEM_TILE_END & !drain_valid
==>
begin
  assert !group_valid "tile ended with its group open";
  if !backdrop_valid then
    assert levels[next_backdrop].clean "backdrop not clear";
    backdrop := next_backdrop;
    levels[backdrop].clean := false;
    levels[backdrop].tile := mask_unit.tile;
    levels[backdrop].spans := 0;
  end;
  drain_valid := true;
  drain_level := backdrop;
  next_backdrop := 1 - backdrop;
  backdrop_valid := false;
  undefine backdrop;

  mask_unit_valid := false;
  undefine mask_unit;
end;

-- WRITEBACK

rule "drain finished"
  drain_valid
==>
var t: tile_t;
begin
  t := levels[drain_level].tile;
  assert t = next_drain "tile drained out of order";
  assert sent[t].complete & levels[drain_level].spans = tile_spans(t) "tile drained with spans lost or doubled";
  if t + 1 < drain_floor then
    next_drain := drain_floor;
  else
    next_drain := t + 1;
  end;
  if paint_tile <= t then
    paint_tile := t + 1;
    paint_chunk := 0;
    painted[0] := false;
    painted[1] := false;
  end;
  forget_tile(t);
  levels[drain_level].clean := true;
  undefine levels[drain_level].tile;
  undefine levels[drain_level].spans;
  drain_valid := false;
  undefine drain_level;
end;

-- CLEAR PASS AND RESETS

-- The pass skips the level under drain, which the drain clears itself.
rule "clear pass"
  !clear_done & (phase = ACKED | phase = RUN)
==>
begin
  for l: level_t do
    if !(drain_valid & drain_level = l) then
      levels[l].clean := true;
      undefine levels[l].tile;
      undefine levels[l].spans;
    end;
  end;
  clear_done := true;
end;

rule "hold released after the clear pass"
  phase = ACKED & clear_done
==>
begin
  phase := RELEASE;
end;

rule "rst_n pulse"
  resets_left > 0
==>
begin
  reset_controller();
  ctl_guard := false;
  capture_valid := false;
  undefine capture;
  link_hold := false;
  credits_signalled := 0;
  undefine fifo;
  fifo_write := 0;
  fifo_read := 0;
  credits_granted := 0;
  reset_core(false);
  phase := RUN;
  reset_checks();
end;

ruleset link_reset: boolean do
  rule "soft reset written"
    resets_left > 0 & phase = RUN
  ==>
  begin
    reset_controller();
    ctl_guard := NO_CREDIT_GUARD = 0;
    if link_reset & LINK_RESET_KEEPS_TILE = 1 then
      credits_owed := SLOTS;
      clear_done := false;
    else
      reset_core(true);
    end;
    phase := HOLD;
    if link_reset & LINK_RESET_KEEPS_TILE = 1 then
      resets_left := resets_left - 1;
    else
      reset_checks();
    end;
  end;
end;

rule "link domain takes the hold"
  phase = HOLD & !link_hold
==>
begin
  link_hold := true;
  capture_valid := false;
  undefine capture;
  if RESET_CORE_END_ONLY = 0 then
    fifo_write := 0;
    credits_signalled := 0;
  end;
  ctl_guard := false;
end;

rule "core sees the hold acknowledged"
  phase = HOLD & link_hold
==>
begin
  fifo_read := 0;
  credits_granted := 0;
  if RESET_CORE_END_ONLY = 1 then
    undefine fifo;
  end;
  phase := ACKED;
end;

rule "link domain released"
  phase = RELEASE & link_hold
==>
begin
  link_hold := false;
end;

rule "core sees the release"
  phase = RELEASE & !link_hold
==>
begin
  phase := RUN;
end;

-- PROPERTIES

function finished(): boolean;
begin
  return ctl_stopped & phase = RUN & clear_done & ctl_credits = SLOTS
       & !drain_valid & !backdrop_valid & !mask_unit_valid & next_drain = ctl_tile;
end;

rule "idle after the last tile"
  finished()
==>
begin
end;

invariant "no level in two roles"
    (backdrop_valid & group_valid -> backdrop != group_level)
  & (backdrop_valid & drain_valid -> backdrop != drain_level)
  & (group_valid & drain_valid -> group_level != drain_level);

invariant "credits balance slots"
  phase = RUN & !ctl_guard & !link_hold ->
    ctl_credits + gray_distance(credits_granted, credits_signalled) + credits_owed
    + fifo_count() + (capture_valid ? 1 : 0) + slots_used() = SLOTS;

invariant "finished with every slot and level free"
  finished() -> slots_used() = 0 & credits_owed = 0
              & forall l: level_t do levels[l].clean end;


