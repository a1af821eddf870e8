-- CONSTANTS

const
  STAGES: 8;                 -- E1 reads, E8 writes
  HISTORY: 6;
  PAINT_BEATS: 5;            -- pixel pairs per run, resolve beats aside
  RESOLVE_BEATS: 8;          -- two rows of four pairs
  WATCHED_RESOLVE_BEAT: 1;   -- row 0, pair 1 holds x=2
  MAX_VERSION: 7;

  -- Variants, all 0 in the design. Each one set to 1 restores a rule of the
  -- plan before review and must make the check fail.
  FOLLOWER_WAITS_ONE: 0;     -- same-pixel follower only kept off distance 1
  BANK_WAIT_ONCE: 0;         -- a read waits one cycle at most for a bank write
  TILE_CHANGE_NO_WAIT: 0;    -- level roles change with the loop still busy

-- TYPES

-- Pixel ops are reduced to lane 0, seen from the watched pixel (row 0,
-- x=2, bank 2). WATCHED is that pixel, SAME_BANK another pixel of bank 2,
-- OTHER_BANK a pixel of bank 0 or no lane 0 pixel at all. Lane 1 has banks
-- 1 and 3 and a history of its own, so it behaves the same way.
type
  level_t: 0..1;
  version_t: 0..MAX_VERSION;
  pixel_t: enum { WATCHED, SAME_BANK, OTHER_BANK };
  beat_kind_t: enum { PAINT, RESOLVE };
  stage_t: 1..STAGES;
  age_t: 0..HISTORY-1;

  beat_t: record
    valid: boolean;
    kind: beat_kind_t;
    pixel: pixel_t;
    level: level_t;          -- level written with the result
    read_value: version_t;   -- E2 read register, watched pixel only
    group_read: version_t;
    operand: version_t;      -- E3 onwards
    group_operand: version_t;
    result: version_t;       -- E5 onwards
    expected: version_t;     -- latest version when the beat entered E1
    group_expected: version_t;
  end;

  entry_t: record
    watched: boolean;        -- tag equals the watched pixel
    level: level_t;
    value: version_t;
  end;

  command_t: enum { NONE, BEAT, OPEN, RESOLVE_START, TILE_CHANGE };

  offer_t: record
    command: command_t;
    kind: beat_kind_t;
    pixel: pixel_t;
  end;

  choice_t: enum { HOLD, BUBBLE, OFFER_WATCHED, OFFER_SAME_BANK, OFFER_OTHER_BANK,
                   OFFER_OPEN, OFFER_RESOLVE, OFFER_TILE_CHANGE };

-- STATE

var
  offer: offer_t;            -- what the mask unit presents this cycle
  pipe: array [stage_t] of beat_t;
  history: array [age_t] of entry_t;
  memory: array [level_t] of version_t;
  backdrop: level_t;
  group_open: boolean;
  draining: boolean;         -- the other level is under drain
  resolve_next: 0..RESOLVE_BEATS;
  bank_waited: boolean;

  -- run bounds
  beats_left: 0..PAINT_BEATS;
  opens_left: 0..1;
  resolves_left: 0..1;
  tiles_left: 0..1;

  -- checks
  latest: array [level_t] of version_t;

-- HELPERS

function group_level(): level_t;
begin
  return 1 - backdrop;
end;

function loop_empty(): boolean;
begin
  return forall k: stage_t do !pipe[k].valid end;
end;

function uses_bank(b: beat_t): boolean;
begin
  return b.valid & b.pixel != OTHER_BANK;
end;

-- Levels whose bank 2 the beat reads at E1 and writes at E8.
function touches(b: beat_t; l: level_t): boolean;
begin
  return uses_bank(b) & (b.kind = RESOLVE | b.level = l);
end;

function same_pixel(a: beat_t; b: beat_t): boolean;
begin
  return a.valid & b.valid & a.pixel = WATCHED & b.pixel = WATCHED
       & (b.level = a.level | (a.kind = RESOLVE & b.level = 1 - a.level));
end;

function offered_beat(): beat_t;
var b: beat_t;
begin
  undefine b;
  b.valid := true;
  b.kind := offer.kind;
  b.pixel := offer.pixel;
  if offer.kind = RESOLVE then
    b.level := backdrop;
  elsif group_open then
    b.level := group_level();
  else
    b.level := backdrop;
  end;
  return b;
end;

-- STALLS

-- A pixel starts at least three cycles after its own previous update,
-- because the history is loaded at E5 and read at E3.
function follower_waits(b: beat_t): boolean;
begin
  if FOLLOWER_WAITS_ONE = 1 then
    return same_pixel(b, pipe[1]);
  end;
  return same_pixel(b, pipe[1]) | same_pixel(b, pipe[2]);
end;

-- The beat now in E7 writes at the edge where the offered beat would read.
function bank_busy(b: beat_t): boolean;
begin
  return exists l: level_t do touches(b, l) & touches(pipe[7], l) end;
end;

function beat_enters(): boolean;
var b: beat_t;
begin
  if offer.command != BEAT then
    return false;
  end;
  b := offered_beat();
  if follower_waits(b) then
    return false;
  end;
  if bank_busy(b) then
    return BANK_WAIT_ONCE = 1 & bank_waited;
  end;
  return true;
end;

function command_done(): boolean;
begin
  switch offer.command
  case OPEN:
    return loop_empty() & !draining;
  case RESOLVE_START:
    return loop_empty();
  case TILE_CHANGE:
    return (loop_empty() | TILE_CHANGE_NO_WAIT = 1) & !draining;
  else
    return false;
  end;
end;

function offer_taken(): boolean;
begin
  return offer.command = NONE | beat_enters() | command_done();
end;

-- CLOCK EDGE

procedure bank_edge();
var reads: beat_t;
    writes: beat_t;
begin
  reads := pipe[1];
  writes := pipe[STAGES];

  for l: level_t do
    assert !(touches(reads, l) & touches(writes, l)) "two accesses to one bank in a cycle";
  end;

  -- E1 read sampled
  if reads.valid & reads.pixel = WATCHED then
    pipe[1].read_value := memory[reads.level];
    if reads.kind = RESOLVE then
      pipe[1].group_read := memory[1 - reads.level];
    end;
  end;

  -- E8 write sampled
  if writes.valid & writes.pixel = WATCHED then
    memory[writes.level] := writes.result;
    if writes.kind = RESOLVE then
      memory[1 - writes.level] := 0;
    end;
  end;
end;

function forwarded(level: level_t; fallback: version_t): version_t;
begin
  for a: age_t do
    if history[a].watched & history[a].level = level then
      return history[a].value;
    end;
  end;
  return fallback;
end;

procedure operand_edge();
var b: beat_t;
begin
  b := pipe[2];
  if b.valid & b.pixel = WATCHED then
    pipe[2].operand := forwarded(b.level, b.read_value);
    assert pipe[2].operand = b.expected "operand is not the latest version";
    if b.kind = RESOLVE then
      pipe[2].group_operand := forwarded(1 - b.level, b.group_read);
      assert pipe[2].group_operand = b.group_expected "group operand is not the latest version";
    end;
  end;
end;

procedure result_edge();
var b: beat_t;
begin
  b := pipe[4];
  for a: age_t do
    if a < HISTORY - 1 then
      history[HISTORY - 1 - a] := history[HISTORY - 2 - a];
    end;
  end;
  undefine history[0];
  history[0].watched := false;
  if b.valid & b.pixel = WATCHED then
    assert b.operand < MAX_VERSION "version range too small";
    pipe[4].result := b.operand + 1;
    history[0].watched := true;
    history[0].level := b.level;
    history[0].value := b.operand + 1;
  end;
end;

procedure issue(var b: beat_t);
begin
  if b.pixel = WATCHED then
    b.expected := latest[b.level];
    latest[b.level] := latest[b.level] + 1;
    if b.kind = RESOLVE then
      b.group_expected := latest[1 - b.level];
      latest[1 - b.level] := 0;
    end;
  end;
end;

procedure shift(entering: boolean);
var b: beat_t;
begin
  for k: stage_t do
    if k < STAGES then
      pipe[STAGES + 1 - k] := pipe[STAGES - k];
    end;
  end;
  undefine pipe[1];
  pipe[1].valid := false;

  if entering then
    b := offered_beat();
    issue(b);
    pipe[1] := b;
  end;
end;

procedure run_command();
begin
  switch offer.command
  case OPEN:
    group_open := true;
  case RESOLVE_START:
    group_open := false;
    resolve_next := 0;
  case TILE_CHANGE:
    backdrop := 1 - backdrop;
    draining := true;
  else
  end;
end;

-- START

startstate "reset"
begin
  offer.command := NONE;
  undefine offer.kind;
  undefine offer.pixel;
  for k: stage_t do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
  for a: age_t do
    undefine history[a];
    history[a].watched := false;
  end;
  memory[0] := 0;
  memory[1] := 0;
  backdrop := 0;
  group_open := false;
  draining := false;
  resolve_next := RESOLVE_BEATS;
  bank_waited := false;
  beats_left := PAINT_BEATS;
  opens_left := 1;
  resolves_left := 1;
  tiles_left := 1;
  latest[0] := 0;
  latest[1] := 0;
end;

-- CLOCK

-- Group state once this edge has run the offered command.
function group_open_next(): boolean;
begin
  if command_done() & offer.command = OPEN then
    return true;
  end;
  if command_done() & offer.command = RESOLVE_START then
    return false;
  end;
  return group_open;
end;

function choice_allowed(c: choice_t): boolean;
begin
  if !offer_taken() then
    return c = HOLD;
  end;
  if resolve_next < RESOLVE_BEATS | (command_done() & offer.command = RESOLVE_START) then
    return c = OFFER_WATCHED;
  end;
  switch c
  case HOLD:
    return false;
  case BUBBLE:
    return true;
  case OFFER_WATCHED, OFFER_SAME_BANK, OFFER_OTHER_BANK:
    return beats_left > 0;
  case OFFER_OPEN:
    return opens_left > 0 & !group_open_next();
  case OFFER_RESOLVE:
    return resolves_left > 0 & group_open_next();
  case OFFER_TILE_CHANGE:
    return tiles_left > 0 & !group_open_next();
  end;
  return false;
end;

ruleset c: choice_t do
  rule "clock"
    choice_allowed(c)
  ==>
  var taken: boolean;
      entering: boolean;
  begin
    taken := offer_taken();
    entering := beat_enters();
    if BANK_WAIT_ONCE = 1 then
      bank_waited := offer.command = BEAT & bank_busy(offered_beat()) & !entering;
    end;
    if command_done() then
      run_command();
    end;

    bank_edge();
    operand_edge();
    result_edge();
    shift(entering);

    if taken then
      -- resolve beats follow each other, their pixels fixed by position
      if resolve_next < RESOLVE_BEATS then
        offer.command := BEAT;
        offer.kind := RESOLVE;
        if resolve_next = WATCHED_RESOLVE_BEAT then
          offer.pixel := WATCHED;
        elsif resolve_next % 2 = 1 then
          offer.pixel := SAME_BANK;
        else
          offer.pixel := OTHER_BANK;
        end;
        resolve_next := resolve_next + 1;
      else
        offer.command := NONE;
        undefine offer.kind;
        undefine offer.pixel;
        switch c
        case OFFER_WATCHED, OFFER_SAME_BANK, OFFER_OTHER_BANK:
          offer.command := BEAT;
          offer.kind := PAINT;
          beats_left := beats_left - 1;
          if c = OFFER_WATCHED then
            offer.pixel := WATCHED;
          elsif c = OFFER_SAME_BANK then
            offer.pixel := SAME_BANK;
          else
            offer.pixel := OTHER_BANK;
          end;
        case OFFER_OPEN:
          offer.command := OPEN;
          opens_left := 0;
        case OFFER_RESOLVE:
          offer.command := RESOLVE_START;
          resolves_left := 0;
        case OFFER_TILE_CHANGE:
          offer.command := TILE_CHANGE;
          tiles_left := 0;
        else
        end;
      end;
    end;
  end;
end;

-- DRAIN

-- The drain reads every word of its level and leaves it cleared. It must
-- find the watched pixel at its latest version.
rule "drain finished"
  draining
==>
begin
  assert memory[1 - backdrop] = latest[1 - backdrop] "drain read a stale word";
  memory[1 - backdrop] := 0;
  latest[1 - backdrop] := 0;
  draining := false;
end;

-- Levels hold their latest versions once the loop is empty, and the run
-- starts over from cleared levels.
rule "run finished"
  offer.command = NONE & beats_left = 0 & loop_empty() & !draining
  & resolve_next = RESOLVE_BEATS
==>
begin
  assert memory[0] = latest[0] & memory[1] = latest[1] "level left stale";
  memory[0] := 0;
  memory[1] := 0;
  latest[0] := 0;
  latest[1] := 0;
  backdrop := 0;
  group_open := false;
  for a: age_t do
    undefine history[a];
    history[a].watched := false;
  end;
  beats_left := PAINT_BEATS;
  opens_left := 1;
  resolves_left := 1;
  tiles_left := 1;
end;

-- PROPERTIES

invariant "no beat in the level under drain"
  draining -> forall k: stage_t do
                !(pipe[k].valid & (pipe[k].level = 1 - backdrop
                                   | pipe[k].kind = RESOLVE))
              end;

invariant "group level differs from backdrop"
  group_open -> group_level() != backdrop;
