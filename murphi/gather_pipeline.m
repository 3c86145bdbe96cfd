-- Gather read pipeline against the line buffer writer, cycle by cycle

const
  SLOTS: 4;
  GUARD: 1;
  WORDS: 2;             -- first and last word of a line stand for all 64
  LINE_CYCLES: 24;      -- det cycles per line, 512 in the design
  HEADER_CYCLE: 3;      -- next header checked, end event of the previous line, about 64 in the design
  WRITE_STAGES: 3;
  EVENT_DEPTH: 3;
  SYNC_MIN: 2;          -- core edges before an event can be seen
  SYNC_MAX: 3;          -- core edges by which it is seen
  STREAK: 2;            -- at most this many edges of one clock between edges of the other
  TOP: 15;

  -- Design rules, each false in one broken copy
  COLUMN_LOW_CHECK: true;
  COLUMN_HIGH_CHECK: true;

type
  Line: 0..TOP;
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  Column: -1..4*WORDS-1;
  EventKind: enum { EVENT_START, EVENT_END };

  Event: record
    kind: EventKind;
    line: Line;
    age: 0..SYNC_MAX;
  end;

  WriteStage: record
    line: Line;
    word: Word;
  end;

  SlotData: record
    line: Line;            -- newest line that has reached the slot
    written: 0..WORDS;     -- words of it written, in order; the rest still hold line - SLOTS
  end;

  Fetch: record
    line: Line;
    column: Column;
  end;

var
  -- writer, det clock
  wline: Line;
  cycle: 0..LINE_CYCLES-1;
  stage: array [1..WRITE_STAGES] of WriteStage;
  data: array [Slot] of SlotData;

  events: array [0..EVENT_DEPTH-1] of Event;
  count: 0..EVENT_DEPTH;

  -- line window, core clock
  cur: Line;             -- newest line whose start event the core has seen
  ended: boolean;        -- the end event of cur - 1 has arrived

  -- gather pipeline: after the tag check, and after the address stage with
  -- the EBR read done and its output register loading at the next edge
  address_stage: Fetch;
  read_stage: Fetch;

  det_streak: 0..STREAK;
  core_streak: 0..STREAK;

-- Readable as the core sees it at the start of a cycle
function readable(l: Line): boolean;
begin
  if l + SLOTS - 1 - GUARD < cur then return false; endif;
  if l + 2 <= cur then return true; endif;
  return l + 1 = cur & ended;
end;

function column_ok(u: Column): boolean;
begin
  return (u >= 0 | !COLUMN_LOW_CHECK) & (u <= 4 * WORDS - 2 | !COLUMN_HIGH_CHECK);
end;

function word_of(u: -1..4*WORDS): -1..WORDS;
begin
  if u < 0 then return -1; endif;
  return u / 4;
end;

-- Line held by a word of a slot, or TOP + 1 if unknown
function held(s: Slot; w: Word): 0..TOP+1;
begin
  if w < data[s].written then return data[s].line; endif;
  if data[s].line >= SLOTS then return data[s].line - SLOTS; endif;
  return TOP + 1;
end;

-- The words of both support columns must hold the fetched line. A support
-- word outside the line would be read through a wrapped bank address.
procedure check_read(f: Fetch);
var w: -1..WORDS; hw: Word; s: Slot;
begin
  s := f.line % SLOTS;
  for c := f.column to f.column + 1 do
    w := word_of(c);
    assert w >= 0 & w < WORDS "bank address wrapped into a valid word";
    hw := w;
    assert !(data[s].line = f.line & hw >= data[s].written) "fetched word not yet written";
    assert held(s, hw) = f.line "fetched word already overwritten";
  end;
end;

procedure push(kind: EventKind; l: Line);
begin
  assert count < EVENT_DEPTH "event FIFO overflow";
  events[count].kind := kind;
  events[count].line := l;
  events[count].age := 0;
  count := count + 1;
end;

-- Shift every line down by whole windows
procedure normalize();
var m: Line;
begin
  m := cur;
  if wline < m then m := wline; endif;
  for s: Slot do if data[s].line < m then m := data[s].line; endif; end;
  for i: 1..WRITE_STAGES do
    if !isundefined(stage[i].line) then if stage[i].line < m then m := stage[i].line; endif; endif;
  end;
  for i: 0..EVENT_DEPTH-1 do
    if i < count then if events[i].line < m then m := events[i].line; endif; endif;
  end;
  if !isundefined(address_stage.line) then if address_stage.line < m then m := address_stage.line; endif; endif;
  if !isundefined(read_stage.line) then if read_stage.line < m then m := read_stage.line; endif; endif;

  -- keep one window below the oldest line, so that overwritten words still have a line
  if m >= SLOTS then m := m - SLOTS; else m := 0; endif;
  m := m - m % SLOTS;
  if m > 0 then
    cur := cur - m;
    wline := wline - m;
    for s: Slot do data[s].line := data[s].line - m; end;
    for i: 1..WRITE_STAGES do
      if !isundefined(stage[i].line) then stage[i].line := stage[i].line - m; endif;
    end;
    for i: 0..EVENT_DEPTH-1 do
      if i < count then events[i].line := events[i].line - m; endif;
    end;
    if !isundefined(address_stage.line) then address_stage.line := address_stage.line - m; endif;
    if !isundefined(read_stage.line) then read_stage.line := read_stage.line - m; endif;
  endif;
end;

-- Running start: lines SLOTS to 2 SLOTS - 1 are in their slots, all but the
-- last ended, and the writer starts the next line.
startstate "running"
begin
  for s: Slot do
    data[s].line := SLOTS + s;
    data[s].written := WORDS;
  end;
  wline := 2 * SLOTS;
  cycle := 0;
  undefine stage;
  undefine events;
  count := 0;
  cur := 2 * SLOTS - 1;
  ended := true;
  undefine address_stage;
  undefine read_stage;
  det_streak := 0;
  core_streak := 0;
end;

-- Writer: one det edge. The EBR write of the oldest stage comes first.

rule "det edge"
  det_streak < STREAK
==>
var s: Slot; w: Word; l: Line;
begin
  if !isundefined(stage[WRITE_STAGES].line) then
    l := stage[WRITE_STAGES].line;
    w := stage[WRITE_STAGES].word;
    s := l % SLOTS;
    if w = 0 then
      assert data[s].written = WORDS "slot overwritten before its line was complete";
      data[s].line := l;
      data[s].written := 1;
    else
      assert data[s].line = l & data[s].written = w "write pipeline out of order";
      data[s].written := w + 1;
    endif;
  endif;

  for i := WRITE_STAGES to 2 by -1 do stage[i] := stage[i-1]; end;
  undefine stage[1];

  if cycle = 0 then
    push(EVENT_START, wline);
    stage[1].line := wline;
    stage[1].word := 0;
  endif;
  if cycle = HEADER_CYCLE then push(EVENT_END, wline - 1); endif;
  if cycle = LINE_CYCLES - 1 then
    stage[1].line := wline;
    stage[1].word := WORDS - 1;
  endif;

  if cycle = LINE_CYCLES - 1 then
    cycle := 0;
    wline := wline + 1;
  else
    cycle := cycle + 1;
  endif;

  det_streak := det_streak + 1;
  core_streak := 0;
  normalize();
end;

-- Gather: one core edge, with a new fetch of line cur - back at column u
-- entering the tag check (or none), and the oldest event taken if the
-- synchronizer lets it through.

ruleset fetch: boolean; back: 0..SLOTS-1; u: Column; take: boolean do
  rule "core edge"
    core_streak < STREAK
    & (fetch | (back = 0 & u = 0))
    & (u = -1 | u = 0 | u = 3 | u = 4 | u = 4 * WORDS - 1)
    & (take -> (count > 0 & events[0].age >= SYNC_MIN))
    & (!take -> (count = 0 | events[0].age < SYNC_MAX))
    & back <= cur
  ==>
  var l: Line; e: Event;
  begin
    -- output register
    if !isundefined(read_stage.line) then check_read(read_stage); endif;

    -- EBR read
    if !isundefined(address_stage.line) then check_read(address_stage); endif;
    read_stage := address_stage;

    -- tag check
    undefine address_stage;
    if fetch then
      l := cur - back;
      if readable(l) & column_ok(u) then
        address_stage.line := l;
        address_stage.column := u;
      endif;
    endif;

    -- line events
    for i: 0..EVENT_DEPTH-1 do
      if i < count then
        if events[i].age < SYNC_MAX then events[i].age := events[i].age + 1; endif;
      endif;
    end;
    if take then
      e := events[0];
      for i: 0..EVENT_DEPTH-2 do events[i] := events[i+1]; end;
      undefine events[EVENT_DEPTH-1];
      count := count - 1;
      if e.kind = EVENT_START then
        assert ended & e.line = cur + 1 "start event out of order";
        cur := e.line;
        ended := false;
      else
        assert !ended & e.line + 1 = cur "end event out of order";
        ended := true;
      endif;
    endif;

    core_streak := core_streak + 1;
    det_streak := 0;
    normalize();
  end;
end;
