-- Line window messages of group A against an abstract group B

const
  SLOTS: 4;
  GUARD: 1;
  FIFO_DEPTH: 2;
  ALLOWANCE: 2;
  COUNT_OFFSET: 8;      -- a restarted front end count, beyond the allowance and the window
  ROW_LAG: 5;           -- front ends stay at most this many lines ahead of the row (row deadline)
  TOP: 28;

  -- Design rules, each false in one broken copy
  EVENTS_WITHIN_LINE: true;     -- line events, a stopped clock and the relock answer arrive within a line
  HANDSHAKE_IN_CROSSING: true;  -- the core end of the handshake resets with the detector
  WAIT_ACK_LOW: true;           -- a request is raised only while the acknowledge is seen low
  CORE_RESET_RELOCKS: true;     -- a core reset sends the receivers back to their sync search
  RELOCKED_COUNTS_AS_UP: true;  -- an accepted group is the reference before its first line

type
  Index: 0..TOP;
  Slot: 0..SLOTS-1;
  Offset: 0..COUNT_OFFSET;

  DetState: enum { DET_SYNC, DET_REQUEST, DET_IDLE, DET_STARTED, DET_WRITING, DET_CHECKED,
                   DET_FROZEN };
  CoreState: enum { CORE_UP, CORE_RELOCKED, CORE_DOWN, CORE_STALE };
  TagState: enum { TAG_WRITING, TAG_READABLE, TAG_FAILED };
  DataState: enum { DATA_PARTIAL, DATA_COMPLETE };
  EventKind: enum { EVENT_START, EVENT_END, EVENT_DOWN };
  Ack: enum { ACK_LOW, ACK_ACCEPT, ACK_REFUSE };

  Event: record
    kind: EventKind;
    line: Index;
    crc: boolean;      -- end events only
  end;

  SlotData: record
    line: Index;
    state: DataState;
  end;

  Tag: record
    line: Index;
    state: TagState;
  end;

var
  -- front ends, trigger positions and count offsets
  trigger_a: Index;
  trigger_b: Index;
  offset_a: Offset;

  -- receiver of group A (det side)
  det: DetState;
  line: Index;            -- line being written, or last written between lines
  end_due: boolean;       -- the last line written still waits for its end event
  request: boolean;
  presented: Index;
  ack_seen: Ack;
  data: array [Slot] of SlotData;

  -- event FIFO
  fifo: array [0..FIFO_DEPTH-1] of Event;
  count: 0..FIFO_DEPTH;

  -- line window control of group A (core side)
  core: CoreState;
  newest: Index;          -- S, the newest line whose start event the core has seen
  ended: boolean;         -- the end event of S - 1 has arrived, or S is the first line
  accepted: Index;
  tag: array [Slot] of Tag;
  ack: Ack;
  request_seen: boolean;

  -- group B
  b_up: boolean;

  -- row scheduler and gather of group A
  row: Index;
  reading: boolean;
  include_a: boolean;
  done: array [0..1] of boolean;

-- Procedures and functions

function index_a(t: Index): Index;
begin
  assert t + offset_a <= TOP "index range";
  return t + offset_a;
end;

function near(x: Index; y: Index; d: Index): boolean;
begin
  return x <= y + d & y <= x + d;
end;

function a_reference_known(): boolean;
begin
  return core = CORE_UP | (RELOCKED_COUNTS_AS_UP & core = CORE_RELOCKED);
end;

function a_reference(): Index;
begin
  if core = CORE_UP then return newest; endif;
  return accepted;
end;

-- Ended means that the end event has arrived and the tag still holds the line
function a_ended(l: Index): boolean;
var s: Slot;
begin
  s := l % SLOTS;
  if core != CORE_UP | isundefined(tag[s].line) then return false; endif;
  return tag[s].line = l & tag[s].state != TAG_WRITING;
end;

function b_ended(l: Index): boolean;
begin
  return b_up & l + 2 <= trigger_b;
end;

function det_running(): boolean;
begin
  return det = DET_IDLE | det = DET_STARTED | det = DET_WRITING | det = DET_CHECKED;
end;

function line_event_pending(): boolean;
begin
  if det = DET_FROZEN & core != CORE_STALE then return true; endif;
  for i: 0..FIFO_DEPTH-1 do
    if i < count & fifo[i].kind != EVENT_END then return true; endif;
  end;
  return false;
end;

function a_may_advance(): boolean;
begin
  return trigger_a <= trigger_b & trigger_a + 1 <= row + ROW_LAG
         & (!EVENTS_WITHIN_LINE | !line_event_pending());
end;

procedure clear_tags();
begin
  for s: Slot do undefine tag[s]; end;
  undefine newest;
  undefine ended;
  undefine accepted;
end;

procedure flush_fifo();
begin
  count := 0;
  undefine fifo;
end;

procedure push(kind: EventKind; l: Index; crc: boolean);
begin
  assert count < FIFO_DEPTH "event FIFO overflow";
  fifo[count].kind := kind;
  if kind != EVENT_DOWN then fifo[count].line := l; endif;
  if kind = EVENT_END then fifo[count].crc := crc; endif;
  count := count + 1;
end;

procedure receiver_to_sync();
begin
  det := DET_SYNC;
  undefine line;
  undefine end_due;
  request := false;
  undefine presented;
end;

-- The scheduler restarts from the first line of the reference group
procedure skip_rows_to(l: Index);
begin
  if row < l & !reading then row := l; endif;
end;

-- Slots that neither a tag, an event in flight nor the writer points at
-- are forgotten, and tags that can never pass the guard again. Then every
-- index is shifted down by whole windows, so that slot = index mod SLOTS
-- still holds.
function data_referenced(s: Slot): boolean;
begin
  if !isundefined(tag[s].line) then
    if tag[s].line = data[s].line then return true; endif;
  endif;
  if !isundefined(line) then
    if line = data[s].line then return true; endif;
  endif;
  for i: 0..FIFO_DEPTH-1 do
    if i < count & fifo[i].kind != EVENT_DOWN then
      if fifo[i].line = data[s].line then return true; endif;
    endif;
  end;
  return false;
end;

procedure normalize();
var m: Index;
begin
  for s: Slot do
    if !isundefined(tag[s].line) & !isundefined(newest) then
      if tag[s].line + SLOTS <= newest then undefine tag[s]; endif;
    endif;
    if !isundefined(data[s].line) then
      if !data_referenced(s) then undefine data[s]; endif;
    endif;
  end;

  m := row;
  if trigger_a < m then m := trigger_a; endif;
  if trigger_b < m then m := trigger_b; endif;
  if !isundefined(line) then if line < m then m := line; endif; endif;
  if !isundefined(presented) then if presented < m then m := presented; endif; endif;
  if !isundefined(newest) then if newest < m then m := newest; endif; endif;
  if !isundefined(accepted) then if accepted < m then m := accepted; endif; endif;
  for s: Slot do
    if !isundefined(data[s].line) then if data[s].line < m then m := data[s].line; endif; endif;
    if !isundefined(tag[s].line) then if tag[s].line < m then m := tag[s].line; endif; endif;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < count & fifo[i].kind != EVENT_DOWN then
      if fifo[i].line < m then m := fifo[i].line; endif;
    endif;
  end;

  m := m - m % SLOTS;
  if m > 0 then
    row := row - m;
    trigger_a := trigger_a - m;
    trigger_b := trigger_b - m;
    if !isundefined(line) then line := line - m; endif;
    if !isundefined(presented) then presented := presented - m; endif;
    if !isundefined(newest) then newest := newest - m; endif;
    if !isundefined(accepted) then accepted := accepted - m; endif;
    for s: Slot do
      if !isundefined(data[s].line) then data[s].line := data[s].line - m; endif;
      if !isundefined(tag[s].line) then tag[s].line := tag[s].line - m; endif;
    end;
    for i: 0..FIFO_DEPTH-1 do
      if i < count & fifo[i].kind != EVENT_DOWN then
        fifo[i].line := fifo[i].line - m;
      endif;
    end;
  endif;
end;

-- With no group up no row is armed, and the rows that the front ends leave
-- behind are skipped when a group comes back.
procedure drag_rows(t: Index);
begin
  if !a_reference_known() & !b_up & !reading then
    if row + ROW_LAG < t + 1 then row := t + 1 - ROW_LAG; endif;
  endif;
end;

startstate "power on"
begin
  trigger_a := 1;
  trigger_b := 1;
  offset_a := 0;
  receiver_to_sync();
  ack_seen := ACK_LOW;
  undefine data;
  flush_fifo();
  core := CORE_DOWN;
  clear_tags();
  ack := ACK_LOW;
  request_seen := false;
  b_up := false;
  row := 0;
  reading := false;
  undefine include_a;
  undefine done;
end;

-- Front ends

rule "front end A, line while not writing"
  !det_running() & a_may_advance() & (!EVENTS_WITHIN_LINE | count = 0)
  & (!EVENTS_WITHIN_LINE | det != DET_REQUEST)
==>
begin
  drag_rows(trigger_a + 1);
  trigger_a := trigger_a + 1;
  normalize();
end;

rule "front end B, line"
  trigger_b <= trigger_a
==>
begin
  drag_rows(trigger_b + 1);
  if trigger_b + 1 <= row + ROW_LAG then
    trigger_b := trigger_b + 1;
  endif;
  normalize();
end;

rule "front end A restarts its count"
  det = DET_SYNC
==>
begin
  offset_a := COUNT_OFFSET - offset_a;
end;

-- Writer of group A. A line starts with its start event, its first words
-- reach the buffer, the next header is checked, and its last word lands.
-- The end event of a line goes out when the following header is checked.

rule "writer, line start, start event"
  det = DET_IDLE & a_may_advance() & count < FIFO_DEPTH
==>
begin
  trigger_a := trigger_a + 1;
  line := index_a(trigger_a);
  push(EVENT_START, line, false);
  det := DET_STARTED;
  normalize();
end;

rule "writer, first words in the buffer"
  det = DET_STARTED
==>
begin
  data[line % SLOTS].line := line;
  data[line % SLOTS].state := DATA_PARTIAL;
  det := DET_WRITING;
  normalize();
end;

ruleset crc: boolean do
  rule "receiver, header good, end event of the previous line"
    det = DET_WRITING & count < FIFO_DEPTH & (end_due | !crc)
  ==>
  begin
    if end_due then push(EVENT_END, line - 1, crc); endif;
    end_due := false;
    det := DET_CHECKED;
  end;
end;

rule "receiver, header bad twice or index out of sequence"
  det = DET_WRITING & count < FIFO_DEPTH
==>
begin
  push(EVENT_DOWN, 0, false);
  receiver_to_sync();
  normalize();
end;

rule "writer, last word"
  det = DET_CHECKED
==>
begin
  data[line % SLOTS].state := DATA_COMPLETE;
  end_due := true;
  det := DET_IDLE;
end;

rule "receiver, clock stops"
  det != DET_FROZEN
==>
begin
  det := DET_FROZEN;
  undefine line;
  undefine end_due;
  normalize();
end;

-- Relock handshake, receiver side. The index is that of the second good
-- header, and the receiver writes from the next line on.

rule "receiver, two good headers, ask to clear"
  det = DET_SYNC & (ack_seen = ACK_LOW | !WAIT_ACK_LOW)
  & (!EVENTS_WITHIN_LINE | !line_event_pending())
==>
begin
  request := true;
  presented := index_a(trigger_a);
  det := DET_REQUEST;
end;

rule "receiver, accepted"
  det = DET_REQUEST & ack_seen = ACK_ACCEPT
==>
begin
  request := false;
  undefine presented;
  line := index_a(trigger_a);
  end_due := false;
  det := DET_IDLE;
  normalize();
end;

rule "receiver, refused"
  det = DET_REQUEST & ack_seen = ACK_REFUSE
==>
begin
  request := false;
  undefine presented;
  det := DET_SYNC;
  normalize();
end;

rule "acknowledge synchronizer"
  det != DET_FROZEN & ack_seen != ack
==>
begin
  ack_seen := ack;
end;

rule "request synchronizer"
  request_seen != request
==>
begin
  request_seen := request;
end;

-- Resets. A crossing is in reset on both sides while either domain is, and
-- the core side sees a detector reset as it is asserted.

rule "detector reset, edge clock restart or register"
  true
==>
begin
  receiver_to_sync();
  ack_seen := ACK_LOW;
  flush_fifo();
  core := CORE_DOWN;
  clear_tags();
  if HANDSHAKE_IN_CROSSING then
    ack := ACK_LOW;
    request_seen := false;
  endif;
  normalize();
end;

rule "core reset"
  true
==>
begin
  core := CORE_DOWN;
  clear_tags();
  ack := ACK_LOW;
  request_seen := false;
  flush_fifo();
  b_up := false;
  reading := false;
  undefine include_a;
  undefine done;
  ack_seen := ACK_LOW;
  if CORE_RESET_RELOCKS & det != DET_FROZEN then receiver_to_sync(); endif;
  normalize();
end;

-- Line window control, group A

rule "core, clock monitor"
  det = DET_FROZEN & core != CORE_STALE
==>
begin
  core := CORE_STALE;
  clear_tags();
  -- A frozen request leads nowhere, since the core ignores requests until
  -- the detector reset clears it, so the model withdraws it here.
  request := false;
  undefine presented;
  normalize();
end;

rule "core, relock request"
  request_seen & ack = ACK_LOW
==>
begin
  switch core
  case CORE_DOWN:
    clear_tags();
    assert !isundefined(presented) "request without an index";
    if b_up & !near(presented, trigger_b, ALLOWANCE) then
      core := CORE_DOWN;
      ack := ACK_REFUSE;
    else
      if !b_up then skip_rows_to(presented); endif;
      core := CORE_RELOCKED;
      accepted := presented;
      ack := ACK_ACCEPT;
    endif;
  case CORE_STALE:
    -- a restart is on its way, so the request waits for it
  case CORE_UP, CORE_RELOCKED:
    error "relock request while the group is up or accepted";
  endswitch;
  normalize();
end;

rule "core, request dropped"
  !request_seen & ack != ACK_LOW
==>
begin
  ack := ACK_LOW;
end;

rule "core, event"
  count > 0
==>
var e: Event; s: Slot;
begin
  e := fifo[0];
  for i: 0..FIFO_DEPTH-2 do fifo[i] := fifo[i+1]; end;
  undefine fifo[FIFO_DEPTH-1];
  count := count - 1;

  switch core
  case CORE_UP:
    switch e.kind
    case EVENT_START:
      assert ended & e.line = newest + 1 "start event out of order";
      s := e.line % SLOTS;
      tag[s].line := e.line;
      tag[s].state := TAG_WRITING;
      newest := e.line;
      ended := false;
    case EVENT_END:
      assert !ended & e.line + 1 = newest "end event out of order";
      s := e.line % SLOTS;
      assert !isundefined(tag[s].line) "tag of the ended line lost";
      if tag[s].line = e.line & tag[s].state = TAG_WRITING then
        if e.crc then tag[s].state := TAG_READABLE; else tag[s].state := TAG_FAILED; endif;
      endif;
      ended := true;
    case EVENT_DOWN:
      core := CORE_DOWN;
      clear_tags();
    endswitch;

  case CORE_RELOCKED:
    assert e.kind != EVENT_END "end event before the first line after relock";
    if e.kind = EVENT_DOWN then
      core := CORE_DOWN;
      clear_tags();
    else
      assert e.line = accepted + 1 "first line is not the one after the relocked index";
      core := CORE_UP;
      undefine accepted;
      newest := e.line;
      ended := true;
      s := e.line % SLOTS;
      tag[s].line := e.line;
      tag[s].state := TAG_WRITING;
    endif;

  case CORE_STALE:
    -- left over from before the clock stopped
  case CORE_DOWN:
    error "event from a group that has not relocked";
  endswitch;
  normalize();
end;

-- Group B, abstract

rule "group B down"
  b_up
==>
begin
  b_up := false;
end;

rule "group B relocks"
  !b_up & (!a_reference_known() | near(trigger_b, a_reference(), ALLOWANCE))
==>
begin
  if !a_reference_known() then skip_rows_to(trigger_b); endif;
  b_up := true;
  normalize();
end;

-- Rows. A row starts once a group has ended its last line, and group A is
-- left out if it has not ended it by then (the start limit).

rule "row start"
  !reading & (a_ended(row + 1) | b_ended(row + 1))
==>
begin
  reading := true;
  include_a := a_ended(row + 1);
  done[0] := false;
  done[1] := false;
end;

ruleset k: 0..1 do
  rule "row, tag check and read of group A"
    reading & !done[k]
  ==>
  var l: Index; s: Slot;
  begin
    l := row + k;
    s := l % SLOTS;
    if include_a & core = CORE_UP then
      if !isundefined(tag[s].line) then
        if tag[s].line = l & tag[s].state = TAG_READABLE & newest <= l + SLOTS - 1 - GUARD then
          assert !isundefined(data[s].line) "read of a slot that holds no line";
          assert data[s].line = l "read of a slot that holds another line";
          assert data[s].state = DATA_COMPLETE "read of a line being written";
        endif;
      endif;
    endif;
    done[k] := true;
  end;
end;

rule "row end"
  reading & done[0] & done[1]
==>
begin
  reading := false;
  undefine include_a;
  undefine done;
  row := row + 1;
  normalize();
end;

-- Properties

invariant "readable slot holds its line"
  core = CORE_UP ->
    forall s: Slot do
      !isundefined(tag[s].line) ->
        (tag[s].state = TAG_READABLE & newest <= tag[s].line + SLOTS - 1 - GUARD ->
          (!isundefined(data[s].line) &
           data[s].line = tag[s].line & data[s].state = DATA_COMPLETE))
    end;

invariant "both groups up only within the skew allowance"
  (core = CORE_UP & b_up) -> near(newest, trigger_b, ALLOWANCE + 1);

liveness "group A comes back"
  core = CORE_UP;

liveness "rows use group A again"
  reading & include_a;
