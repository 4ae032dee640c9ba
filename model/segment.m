-- SIZES
const
  SEQ_SPACE: 32;        -- sequence numbers wrap here, scaled down from 2^32
  RESYNC_WINDOW: 8;     -- stands for 2^24, longer than any record
  STREAM_BYTES: 12;
  HEADER: 3;
  RECORD_MAX: 5;
  SEGMENT_MAX: 6;
  FIRST_SEQ: 28;        -- the stream crosses the wrap after 4 bytes

  -- Each fault switch puts back a known error, so that the checks can be seen to fail.
  FAULT_RESYNC_BEHIND: false;
  FAULT_STALE_LEFT: false;
  FAULT_RESYNC_STILL: false;
  FAULT_OVERLAP_DROPS_RANGE: false;

type
  seq_t: 0..SEQ_SPACE-1;
  position_t: 0..STREAM_BYTES;
  length_t: 1..SEGMENT_MAX;
  left_t: 0..RESYNC_WINDOW-1;
  held_t: 0..HEADER-1;

  entry_t: record
    valid: boolean;
    expected: seq_t;
    left: left_t;         -- undefined while a header is held
    held: held_t;
    ranged: boolean;
    range_start: seq_t;
    range_end: seq_t;
    resync: boolean;
  end;

  core_t: enum { CORE_IDLE, CORE_CLOSED, CORE_READ, CORE_WALKED };

var
  entry: entry_t;

  -- sender and TCP engine
  sent: position_t;               -- bytes the sender has let out
  window_open: boolean;
  record_end: position_t;         -- end of the record the sender is in
  boundary: array [position_t] of boolean;
  seen: array [position_t] of boolean;  -- bytes that have reached the engine
  calm: boolean;                  -- no more redelivery of seen bytes

  -- serving core
  core: core_t;
  last_read: seq_t;
  resync_target: position_t;

  -- reference
  next_record: position_t;        -- next record the engine must report

-- SEQUENCE ARITHMETIC
function add(a: seq_t; n: 0..SEQ_SPACE): seq_t;
begin
  return (a + n) % SEQ_SPACE;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQ_SPACE - a) % SEQ_SPACE;
end;

function ahead(a: seq_t; b: seq_t): boolean;
begin
  return distance(b, a) >= 1 & distance(b, a) < SEQ_SPACE / 2;
end;

function seq_of(p: position_t): seq_t;
begin
  return add(FIRST_SEQ, p);
end;

function position_of(s: seq_t): position_t;
begin
  assert distance(FIRST_SEQ, s) <= STREAM_BYTES "sequence outside the stream";
  return distance(FIRST_SEQ, s);
end;

-- STREAM FRAMING
function first_boundary(p: position_t): position_t;
var q: position_t;
begin
  q := p;
  while !boundary[q] do
    q := q + 1;
  end;
  return q;
end;

function record_length(p: position_t): position_t;
begin
  return first_boundary(p + 1) - p;
end;

-- LINES TO THE SERVING CORE
procedure make_line(s: seq_t);
var p: position_t;
begin
  p := position_of(s);
  assert !isundefined(boundary[p]) & boundary[p] "line at a byte that starts no record";
  assert p = next_record "line out of stream order or a record skipped";
  assert core = CORE_IDLE "line while the core recovers the connection";
  next_record := p + record_length(p);
end;

procedure make_notice(s: seq_t);
begin
  assert position_of(s) = next_record "notice names the wrong record";
  assert core = CORE_IDLE "notice while the core recovers the connection";
  undefine next_record;
end;

-- ENTRY UPDATES
procedure drop_range();
begin
  entry.ranged := false;
  undefine entry.range_start;
  undefine entry.range_end;
end;

procedure enter_resync(x: seq_t);
begin
  entry.resync := true;
  entry.expected := x;
  undefine entry.left;
  entry.held := 0;
  drop_range();
  undefine next_record;
end;

function furthest(a: seq_t; b: seq_t): seq_t;
begin
  if ahead(b, a) then return b; end;
  return a;
end;

-- SEGMENT PROCESSING
procedure parse(s: seq_t; e: seq_t);
var start: seq_t;
    walk: seq_t;
    more: boolean;
    need: 0..HEADER;
    starts: 0..SEGMENT_MAX;
begin
  -- header held from the last segment
  more := true;
  starts := 0;
  if entry.held > 0 then
    start := add(s, SEQ_SPACE - entry.held);
    need := HEADER - entry.held;
    if distance(s, e) < need then
      cover "header held over two edges" true;
      entry.held := entry.held + distance(s, e);
      more := false;
    else
      cover "held header completed" true;
      make_line(start);
      walk := add(start, record_length(position_of(start)));
      entry.held := 0;
    end;
  else
    walk := add(s, entry.left);
  end;

  -- records that start in this segment
  while more & ahead(e, walk) do
    if distance(walk, e) >= HEADER then
      make_line(walk);
      starts := starts + 1;
      cover "two records start in one segment" starts = 2;
      walk := add(walk, record_length(position_of(walk)));
    else
      entry.held := distance(walk, e);
      more := false;
    end;
  end;

  entry.expected := e;
  if entry.held = 0 then
    entry.left := distance(e, walk);
  elsif !FAULT_STALE_LEFT then
    undefine entry.left;
  end;

  -- join with the range
  if entry.ranged & !ahead(entry.range_start, e) then
    if !ahead(entry.range_end, e) then
      cover "segment covers the range" true;
      drop_range();
    elsif (entry.held = 0 | FAULT_STALE_LEFT)
          & !isundefined(entry.left)
          & entry.left >= distance(e, entry.range_end) then
      cover "skip covered by the current record" true;
      entry.left := entry.left - distance(e, entry.range_end);
      entry.expected := entry.range_end;
      drop_range();
    else
      if entry.held > 0 then
        cover "notice for a held header" true;
        make_notice(add(e, SEQ_SPACE - entry.held));
      else
        cover "notice for a record in the range" true;
        make_notice(add(e, entry.left));
      end;
      enter_resync(entry.range_end);
    end;
  end;
end;

procedure segment(s: seq_t; n: length_t);
var e: seq_t;
begin
  e := add(s, n);
  if !entry.valid then
    cover "segment of a connection not valid" true;
    return;
  end;

  if entry.resync then
    if ahead(e, entry.expected) & !FAULT_RESYNC_STILL then
      entry.expected := e;
    end;
    drop_range();
  elsif s = entry.expected then
    parse(s, e);
  elsif ahead(s, entry.expected) then
    if !entry.ranged then
      entry.ranged := true;
      entry.range_start := s;
      entry.range_end := e;
    elsif !ahead(s, entry.range_end) & !ahead(entry.range_start, e) then
      cover "range widened" true;
      if ahead(entry.range_start, s) then entry.range_start := s; end;
      if ahead(e, entry.range_end) then entry.range_end := e; end;
    else
      cover "second range" true;
      enter_resync(furthest(furthest(entry.expected, e), entry.range_end));
    end;
  elsif !ahead(e, entry.expected) then
    cover "duplicate" true;
  else
    -- The range's bytes have gone by and will not come again, so X must pass them.
    cover "overlapping" true;
    if entry.ranged & !FAULT_OVERLAP_DROPS_RANGE then
      cover "overlapping with a range" true;
      enter_resync(furthest(e, entry.range_end));
    else
      enter_resync(e);
    end;
  end;
end;

-- COMMANDS
procedure init(x: seq_t);
begin
  entry.valid := true;
  entry.expected := x;
  entry.left := 0;
  entry.held := 0;
  drop_range();
  entry.resync := false;
end;

procedure resync(b: seq_t; var accepted: boolean);
begin
  if !entry.valid then
    error "RESYNC of a connection that is not valid";
  end;
  accepted := distance(entry.expected, b) < RESYNC_WINDOW | FAULT_RESYNC_BEHIND;
  cover "RESYNC at expected" distance(entry.expected, b) = 0;
  cover "RESYNC ahead of expected" distance(entry.expected, b) > 0 & accepted;
  cover "RESYNC behind expected" !accepted;
  if accepted then
    entry.left := distance(entry.expected, b) % RESYNC_WINDOW;
    entry.resync := false;
    entry.held := 0;
    drop_range();
  end;
end;

procedure disable();
begin
  entry.valid := false;
  undefine entry.expected;
  undefine entry.left;
  entry.held := 0;
  drop_range();
  entry.resync := false;
end;

-- START
startstate "connection not yet offloaded"
  undefine entry;
  entry.valid := false;
  entry.held := 0;
  entry.ranged := false;
  entry.resync := false;
  sent := 0;
  window_open := false;
  record_end := 0;
  undefine boundary;
  boundary[0] := true;
  for p: position_t do seen[p] := false; end;
  calm := false;
  core := CORE_IDLE;
  undefine last_read;
  undefine resync_target;
  undefine next_record;
end;

-- SENDER
ruleset n: HEADER..RECORD_MAX do
  rule "sender starts a record"
    window_open & sent = record_end & sent + n <= STREAM_BYTES
    & (STREAM_BYTES - sent - n = 0 | STREAM_BYTES - sent - n >= HEADER)
  ==>
  begin
    for q: position_t do
      if q > sent & q < sent + n then boundary[q] := false; end;
    end;
    record_end := sent + n;
    boundary[record_end] := true;
    sent := sent + 1;
  end;
end;

rule "sender sends a byte"
  window_open & sent < record_end
==>
begin
  sent := sent + 1;
end;

-- Any piece of the bytes sent so far can reach the engine, in any order and any
-- number of times. This covers loss, reordering, duplication and retransmission
-- with new segment edges.
ruleset p: 0..STREAM_BYTES-1; n: length_t do
  rule "segment reaches the engine"
    p + n <= sent
    & (!calm | forall q: position_t do (q >= p & q < p + n) -> !seen[q] end)
  ==>
  begin
    segment(seq_of(p), n);
    for q: position_t do
      if q >= p & q < p + n then seen[q] := true; end;
    end;
  end;
end;

-- Progress is checked without redelivery, or any stuck state could be rescued by a
-- lucky retransmission. Every state has a calm twin in which each byte arrives once.
rule "network calms"
  !calm
==>
begin
  calm := true;
end;

-- SERVING CORE
rule "core offloads the connection"
  !entry.valid & core = CORE_IDLE & sent = 0
==>
begin
  init(seq_of(0));
  next_record := 0;
  window_open := true;
end;

-- Not in a calm state, so that progress cannot be had by starting the connection afresh.
rule "core takes the connection back"
  entry.valid & core = CORE_IDLE & !calm
==>
begin
  disable();
  undefine next_record;
end;

rule "connection closes"
  !entry.valid & core = CORE_IDLE & sent > 0
==>
begin
  sent := 0;
  record_end := 0;
  window_open := false;
  undefine boundary;
  boundary[0] := true;
  for p: position_t do seen[p] := false; end;
end;

rule "core closes the window of a connection in resync"
  entry.valid & entry.resync & core = CORE_IDLE
==>
begin
  window_open := false;
  core := CORE_CLOSED;
end;

rule "core reads the entry"
  (core = CORE_CLOSED | core = CORE_READ)
==>
begin
  assert entry.valid "READ of a connection that is not valid";
  if core = CORE_READ & entry.expected = last_read then
    resync_target := first_boundary(position_of(entry.expected));
    core := CORE_WALKED;
  else
    last_read := entry.expected;
    core := CORE_READ;
  end;
end;

rule "core writes RESYNC"
  core = CORE_WALKED
==>
var before: entry_t;
    accepted: boolean;
begin
  before := entry;
  resync(seq_of(resync_target), accepted);
  if accepted then
    next_record := resync_target;
    window_open := true;
    core := CORE_IDLE;
    undefine last_read;
  else
    assert entry = before "refused RESYNC changed the entry";
    assert ahead(entry.expected, seq_of(resync_target)) "RESYNC refused at or ahead of expected";
    last_read := entry.expected;
    core := CORE_READ;
  end;
  undefine resync_target;
end;

-- CHECKS
invariant "parsing connection points at the next record"
  entry.valid & !entry.resync
  ->
  (entry.held = 0 -> add(entry.expected, entry.left) = seq_of(next_record))
  & (entry.held > 0 -> add(entry.expected, SEQ_SPACE - entry.held) = seq_of(next_record));

invariant "range lies ahead of expected"
  entry.valid & entry.ranged
  ->
  ahead(entry.range_start, entry.expected) & ahead(entry.range_end, entry.range_start);

invariant "window closed exactly while the core recovers"
  entry.valid -> (window_open = (core = CORE_IDLE));

liveness "parsing reaches the end of the stream"
  entry.valid & !entry.resync & entry.expected = seq_of(STREAM_BYTES);
