-- ============================================================================
-- filter_messages.m : snoop filter protocol, message level
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  HOST_COUNT     : 2;
  LINE_COUNT     : 2;
  TRACKER_COUNT  : 2;
  BUFFER_COUNT   : 2;
  RESERVED_COUNT : 1;
  RESET_COUNT    : 1;

-- ============================================================================
-- Types
-- ============================================================================

type
  host_id     : scalarset(HOST_COUNT);
  line_id     : scalarset(LINE_COUNT);
  value       : scalarset(2);
  entry_id    : 0..TRACKER_COUNT-1;
  buffer_fill : 0..BUFFER_COUNT;
  reset_left  : 0..RESET_COUNT;

  request_class : enum { RDS, RDX, EVICT, WRITEBACK };
  cache_state   : enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  snoop_type    : enum { SNP_NONE, SNP_INV, SNP_DATA };

  -- BUFFERED: in the shared buffer and eligible for a lookup
  -- PARKED: in the shared buffer and parked on a tracker entry
  -- TRANSIT: granted and on its way to memory
  request_phase : enum { IDLE, BUFFERED, PARKED, TRANSIT };

  host_line : record
    state       : cache_state;
    data        : value;
    class       : request_class;
    phase       : request_phase;
    write_data  : value;
    snoop       : snoop_type;
    snoop_keep  : boolean;
    snoop_entry : entry_id;
  end;

  filter_way : record
    valid     : boolean;
    tag       : line_id;
    presence  : array [host_id] of boolean;
    exclusive : boolean;
  end;

  tracker_entry : record
    live          : boolean;
    line          : line_id;
    victim        : boolean;
    snoop         : snoop_type;
    to_snoop      : array [host_id] of boolean;
    awaited       : array [host_id] of boolean;
    dropped       : array [host_id] of boolean;
    has_allocator : boolean;
    allocator     : host_id;
    parked        : array [host_id] of boolean;
  end;

  response_message : record
    full   : boolean;
    shared : boolean;
    line   : line_id;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  host    : array [host_id] of array [line_id] of host_line;
  way     : filter_way;
  tracker : array [entry_id] of tracker_entry;
  birsp   : array [host_id] of array [entry_id] of response_message;
  memory  : array [line_id] of value;
  latest  : array [line_id] of value;
  resets  : reset_left;

-- ============================================================================
-- Queries
-- ============================================================================

function buffer_used(h : host_id) : buffer_fill;
var count : buffer_fill;
begin
  count := 0;
  for l : line_id do
    if host[h][l].phase = BUFFERED | host[h][l].phase = PARKED then
      count := count + 1;
    end;
  end;
  return count;
end;

function holds(h : host_id; l : line_id) : boolean;
begin
  return host[h][l].state != CACHE_I;
end;

function read_outstanding(h : host_id; l : line_id) : boolean;
begin
  return host[h][l].phase != IDLE
       & (host[h][l].class = RDS | host[h][l].class = RDX);
end;

function write_outstanding(h : host_id; l : line_id) : boolean;
begin
  return host[h][l].phase != IDLE & host[h][l].class = WRITEBACK;
end;

function live_entry(l : line_id) : boolean;
begin
  return exists e : entry_id do tracker[e].live & tracker[e].line = l end;
end;

function way_hit(l : line_id) : boolean;
begin
  return way.valid & way.tag = l;
end;

function others_present(h : host_id) : boolean;
begin
  return exists o : host_id do o != h & way.presence[o] end;
end;

function filter_knows(h : host_id; l : line_id) : boolean;
begin
  return (way_hit(l) & way.presence[h])
       | exists e : entry_id do
           tracker[e].live & tracker[e].line = l
           & (tracker[e].to_snoop[h] | tracker[e].awaited[h])
         end;
end;

-- ============================================================================
-- Filter actions
-- ============================================================================

procedure clear_entry(e : entry_id);
begin
  undefine tracker[e];
  tracker[e].live := false;
end;

procedure clear_way();
begin
  undefine way;
  way.valid := false;
end;

-- An evict needs no memory access, so its grant completes it.
procedure grant(h : host_id; l : line_id);
begin
  if host[h][l].class = EVICT then
    host[h][l].phase := IDLE;
    undefine host[h][l].class;
  else
    host[h][l].phase := TRANSIT;
  end;
end;

procedure park(e : entry_id; h : host_id; l : line_id);
begin
  assert !tracker[e].parked[h] "second request parked by one host";
  cover "evict parked" host[h][l].class = EVICT;
  cover "two requests parked" exists o : host_id do tracker[e].parked[o] end;
  tracker[e].parked[h] := true;
  host[h][l].phase := PARKED;
end;

procedure open_entry(e : entry_id; l : line_id; victim : boolean; snoop : snoop_type);
begin
  undefine tracker[e];
  tracker[e].live := true;
  tracker[e].line := l;
  tracker[e].victim := victim;
  tracker[e].snoop := snoop;
  tracker[e].has_allocator := false;
  for o : host_id do
    tracker[e].to_snoop[o] := false;
    tracker[e].awaited[o] := false;
    tracker[e].dropped[o] := false;
    tracker[e].parked[o] := false;
  end;
end;

function free_entry_exists() : boolean;
begin
  return exists e : entry_id do !tracker[e].live end;
end;

function first_free_entry() : entry_id;
begin
  for e : entry_id do
    if !tracker[e].live then
      return e;
    end;
  end;
  error "no free tracker entry";
end;

-- A retry leaves the request in the shared buffer, eligible again.
procedure allocate_line(h : host_id; l : line_id; exclusive : boolean);
var free : entry_id;
begin
  if way.valid then
    cover "retry on a busy way" live_entry(way.tag);
    if live_entry(way.tag) | !free_entry_exists() then
      return;
    end;
    cover "victim snooped" true;
    free := first_free_entry();
    open_entry(free, way.tag, true, SNP_INV);
    for o : host_id do
      tracker[free].to_snoop[o] := way.presence[o];
      tracker[free].awaited[o] := way.presence[o];
    end;
  end;

  undefine way;
  way.valid := true;
  way.tag := l;
  for o : host_id do
    way.presence[o] := (o = h);
  end;
  way.exclusive := exclusive;
  grant(h, l);
end;

procedure snoop_others(h : host_id; l : line_id; snoop : snoop_type);
var free : entry_id;
begin
  if !free_entry_exists() then
    return;
  end;
  free := first_free_entry();
  open_entry(free, l, false, snoop);
  for o : host_id do
    tracker[free].to_snoop[o] := (o != h & way.presence[o]);
    tracker[free].awaited[o] := (o != h & way.presence[o]);
  end;
  tracker[free].has_allocator := true;
  tracker[free].allocator := h;
  park(free, h, l);
end;

procedure lookup(h : host_id; l : line_id);
begin
  alias request : host[h][l] do

  -- Parking
  if request.class != WRITEBACK then
    for e : entry_id do
      if tracker[e].live & tracker[e].line = l then
        park(e, h, l);
        return;
      end;
    end;
  end;

  -- Request table
  switch request.class
  case WRITEBACK:
    grant(h, l);

  case EVICT:
    if way_hit(l) then
      way.presence[h] := false;
      if !(exists o : host_id do way.presence[o] end) then
        clear_way();
      end;
    end;
    grant(h, l);

  case RDS:
    if !way_hit(l) then
      allocate_line(h, l, false);
    elsif others_present(h) & way.exclusive then
      snoop_others(h, l, SNP_DATA);
    else
      way.presence[h] := true;
      way.exclusive := false;
      grant(h, l);
    end;

  case RDX:
    if !way_hit(l) then
      allocate_line(h, l, true);
    elsif others_present(h) then
      snoop_others(h, l, SNP_INV);
    else
      way.presence[h] := true;
      way.exclusive := true;
      grant(h, l);
    end;
  end;

  end;
end;

-- The entry is freed before its replays, so that a replay never parks on it
-- and a later request for the line parks on any entry that a replay opens.
procedure complete_entry(e : entry_id);
var l : line_id; pending : array [host_id] of boolean;
    has_allocator : boolean; allocator : host_id;
begin
  l := tracker[e].line;

  -- Snoop results
  if !tracker[e].victim then
    assert way_hit(l) "tracked line left its way";
    for o : host_id do
      if tracker[e].dropped[o] then
        way.presence[o] := false;
      end;
    end;
    if tracker[e].snoop = SNP_DATA then
      way.exclusive := false;
    end;
    if !(exists o : host_id do way.presence[o] end) then
      clear_way();
    end;
  end;

  -- Replays, allocator first
  has_allocator := tracker[e].has_allocator;
  if has_allocator then
    allocator := tracker[e].allocator;
  end;
  for o : host_id do
    pending[o] := tracker[e].parked[o];
  end;
  clear_entry(e);

  if has_allocator then
    assert pending[allocator] "allocator not parked";
    pending[allocator] := false;
    host[allocator][l].phase := BUFFERED;
    lookup(allocator, l);
  end;
  for o : host_id do
    if pending[o] then
      host[o][l].phase := BUFFERED;
      lookup(o, l);
      cover "replay parked again" host[o][l].phase = PARKED;
    end;
  end;
end;

-- ============================================================================
-- Host actions
-- ============================================================================

-- A snoop waits while a read for a line not yet held or a writeback for the
-- line is outstanding, or while the line is modified.
procedure try_answer(h : host_id; l : line_id);
var shared : boolean; e : entry_id;
begin
  alias line : host[h][l] do
  if line.snoop = SNP_NONE then
    return;
  end;
  if (read_outstanding(h, l) & !holds(h, l))
   | write_outstanding(h, l) | line.state = CACHE_M then
    return;
  end;

  shared := line.snoop_keep & holds(h, l);
  if shared then
    line.state := CACHE_S;
  else
    line.state := CACHE_I;
    undefine line.data;
  end;
  e := line.snoop_entry;
  line.snoop := SNP_NONE;
  undefine line.snoop_keep;
  undefine line.snoop_entry;

  assert !birsp[h][e].full "second BIRsp for one entry";
  cover "BISnpData answered shared" shared;
  birsp[h][e].full := true;
  birsp[h][e].shared := shared;
  birsp[h][e].line := l;
  end;
end;

-- ============================================================================
-- Rules: hosts and ports
-- ============================================================================

-- A read or evict that finds no unreserved buffer entry gets a RETRY
-- completion, which leaves the host as it was, so it is not modelled.
ruleset h : host_id; l : line_id do

  rule "read shared"
    host[h][l].phase = IDLE & host[h][l].state = CACHE_I
    & BUFFER_COUNT - buffer_used(h) > RESERVED_COUNT
  ==>
  begin
    host[h][l].class := RDS;
    host[h][l].phase := BUFFERED;
  end;

  rule "read own"
    host[h][l].phase = IDLE & host[h][l].state = CACHE_I
    & BUFFER_COUNT - buffer_used(h) > RESERVED_COUNT
  ==>
  begin
    host[h][l].class := RDX;
    host[h][l].phase := BUFFERED;
  end;

  -- The host drops the line when it sends the evict.
  rule "evict"
    host[h][l].phase = IDLE
    & (host[h][l].state = CACHE_S | host[h][l].state = CACHE_E)
    & BUFFER_COUNT - buffer_used(h) > RESERVED_COUNT
  ==>
  begin
    host[h][l].class := EVICT;
    host[h][l].phase := BUFFERED;
    host[h][l].state := CACHE_I;
    undefine host[h][l].data;
  end;

  rule "writeback"
    host[h][l].phase = IDLE & host[h][l].state = CACHE_M
    & buffer_used(h) < BUFFER_COUNT
  ==>
  begin
    cover "writeback takes the reserved entry"
      buffer_used(h) = BUFFER_COUNT - RESERVED_COUNT;
    host[h][l].class := WRITEBACK;
    host[h][l].phase := BUFFERED;
    host[h][l].write_data := host[h][l].data;
    host[h][l].state := CACHE_E;
  end;

  -- A store to a modified line shows nothing that the first store does not.
  rule "store"
    host[h][l].state = CACHE_E & host[h][l].snoop = SNP_NONE
  ==>
  var old : value;
  begin
    old := host[h][l].data;
    for v : value do
      if v != old then
        host[h][l].data := v;
      end;
    end;
    host[h][l].state := CACHE_M;
    latest[l] := host[h][l].data;
  end;

  rule "filter lookup"
    host[h][l].phase = BUFFERED
  ==>
  begin
    lookup(h, l);
  end;

  rule "memory"
    host[h][l].phase = TRANSIT
  ==>
  begin
    alias line : host[h][l] do
    cover "snoop waits for a writeback" line.class = WRITEBACK & line.snoop != SNP_NONE;
    cover "snoop waits for read data" line.class != WRITEBACK & line.snoop != SNP_NONE;
    if line.class = WRITEBACK then
      memory[l] := line.write_data;
      undefine line.write_data;
    else
      assert line.state = CACHE_I "read data for a line already held";
      assert memory[l] = latest[l] "read returned stale data";
      line.data := memory[l];
      if line.class = RDS then
        line.state := CACHE_S;
      else
        line.state := CACHE_E;
      end;
    end;
    line.phase := IDLE;
    undefine line.class;
    try_answer(h, l);
    end;
  end;

end;

-- ============================================================================
-- Rules: snoops
-- ============================================================================

-- The host may leave a snoop on its channel for any time. On BISnpData it
-- may keep a shared copy or drop the line.
ruleset h : host_id; e : entry_id; keep : boolean do

  rule "host snoop"
    tracker[e].live & tracker[e].to_snoop[h]
    & (keep -> tracker[e].snoop = SNP_DATA)
  ==>
  var l : line_id;
  begin
    l := tracker[e].line;
    tracker[e].to_snoop[h] := false;
    alias line : host[h][l] do
    assert line.snoop = SNP_NONE "second snoop for one line";
    assert tracker[e].snoop = SNP_INV | line.state != CACHE_S
      "BISnpData to a shared copy";
    assert holds(h, l) | line.phase != IDLE "snoop for a line never held";
    cover "modified line snooped" line.state = CACHE_M;
    cover "snoop overtaken by an evict" line.phase != IDLE & line.class = EVICT;
    line.snoop := tracker[e].snoop;
    line.snoop_keep := keep;
    line.snoop_entry := e;
    end;
    try_answer(h, l);
  end;

end;

ruleset h : host_id; e : entry_id do

  rule "filter response"
    birsp[h][e].full
  ==>
  begin
    assert tracker[e].live & tracker[e].awaited[h] & tracker[e].line = birsp[h][e].line
      "BIRsp without a snoop";
    tracker[e].awaited[h] := false;
    if !birsp[h][e].shared then
      tracker[e].dropped[h] := true;
    end;
    if !(exists o : host_id do tracker[e].awaited[o] | tracker[e].to_snoop[o] end) then
      complete_entry(e);
    end;
    undefine birsp[h][e];
    birsp[h][e].full := false;
  end;

end;

-- ============================================================================
-- Rules: core reset
-- ============================================================================

-- Hosts finish their requests and write back first. At the reset they drop
-- their lines, abandon snoops and withdraw BIRsp not yet transferred.
rule "core reset"
  resets > 0
  & forall h : host_id do forall l : line_id do
      host[h][l].phase = IDLE & host[h][l].state != CACHE_M
    end end
==>
begin
  cover "core reset with snoops outstanding" exists e : entry_id do tracker[e].live end;
  resets := resets - 1;
  clear_way();
  for e : entry_id do
    clear_entry(e);
  end;
  for h : host_id do
    for e : entry_id do
      undefine birsp[h][e];
      birsp[h][e].full := false;
    end;
    for l : line_id do
      undefine host[h][l];
      host[h][l].state := CACHE_I;
      host[h][l].phase := IDLE;
      host[h][l].snoop := SNP_NONE;
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "idle"
begin
  undefine host;
  undefine tracker;
  undefine birsp;
  for h : host_id do
    for l : line_id do
      host[h][l].state := CACHE_I;
      host[h][l].phase := IDLE;
      host[h][l].snoop := SNP_NONE;
    end;
    for e : entry_id do
      birsp[h][e].full := false;
    end;
  end;
  clear_way();
  for e : entry_id do
    tracker[e].live := false;
  end;
  for l : line_id do
    for v : value do
      memory[l] := v;
      latest[l] := v;
    end;
  end;
  resets := RESET_COUNT;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "single writer"
  forall l : line_id do forall h : host_id do forall o : host_id do
    (h != o & (host[h][l].state = CACHE_E | host[h][l].state = CACHE_M))
    -> host[o][l].state = CACHE_I
  end end end;

invariant "copies hold the last written value"
  forall l : line_id do forall h : host_id do
    holds(h, l) -> host[h][l].data = latest[l]
  end end;

invariant "filter presence covers every holder"
  forall l : line_id do forall h : host_id do
    (holds(h, l) | (host[h][l].phase = TRANSIT & read_outstanding(h, l)))
    -> filter_knows(h, l)
  end end;

invariant "one live entry per line"
  forall e : entry_id do forall f : entry_id do
    (e != f & tracker[e].live & tracker[f].live) -> tracker[e].line != tracker[f].line
  end end;

liveness "every request completes"
  forall h : host_id do forall l : line_id do
    host[h][l].phase = IDLE & host[h][l].snoop = SNP_NONE
  end end
  & forall e : entry_id do !tracker[e].live end;
