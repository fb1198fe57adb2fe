-- ============================================================================
-- filter_lane.m : snoop filter lane pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  HOST_COUNT    : 2;
  LINE_COUNT    : 3;
  WAY_COUNT     : 2;
  TRACKER_COUNT : 2;
  REQUEST_LIMIT : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  host_id  : scalarset(HOST_COUNT);
  line_id  : scalarset(LINE_COUNT);
  way_id   : 0..WAY_COUNT-1;
  entry_id : 0..TRACKER_COUNT-1;

  request_class : enum { RDS, RDX, EVICT, WRITEBACK };
  snoop_type    : enum { SNP_INV, SNP_DATA };
  request_phase : enum { IDLE, IN_LANE, PARKED };
  outcome       : enum { GRANT, RETRY, PARK };

  -- corrupt marks a stored word with a single-bit error
  filter_word : record
    valid     : boolean;
    tag       : line_id;
    presence  : array [host_id] of boolean;
    exclusive : boolean;
    corrupt   : boolean;
  end;

  way_words   : array [way_id] of filter_word;
  way_flags   : array [way_id] of boolean;
  entry_flags : array [entry_id] of boolean;
  host_flags  : array [host_id] of boolean;

  -- A replay of the entry's allocator carries the entry's snoop results.
  operation : record
    valid      : boolean;
    correction : boolean;
    host       : host_id;
    line       : line_id;
    class      : request_class;
    replay     : boolean;
    entry      : entry_id;
    apply      : boolean;
    dropped    : host_flags;
    downgrade  : boolean;
  end;

  stage_f1 : record
    op    : operation;
    read  : way_words;
    match : entry_flags;
  end;

  victim_choice : record
    found : boolean;
    way   : way_id;
  end;

  stage_f2 : record
    op      : operation;
    view    : way_words;
    match   : entry_flags;
    victim  : victim_choice;
    correct : way_id;
  end;

  last_write : record
    valid : boolean;
    way   : way_id;
    word  : filter_word;
  end;

  tracker_entry : record
    live          : boolean;
    line          : line_id;
    victim        : boolean;
    snoop         : snoop_type;
    awaited       : host_flags;
    dropped       : host_flags;
    has_allocator : boolean;
    allocator     : host_id;
    parked        : host_flags;
  end;

  decision : record
    action       : outcome;
    park_entry   : entry_id;
    write        : boolean;
    write_way    : way_id;
    write_word   : filter_word;
    alloc        : boolean;
    alloc_entry  : entry_id;
    alloc_line   : line_id;
    alloc_victim : boolean;
    alloc_snoop  : snoop_type;
    alloc_hosts  : host_flags;
    evict        : boolean;
    pointer      : way_id;
  end;

  -- holds: the host has the line, as the host rules see it
  host_line : record
    phase : request_phase;
    class : request_class;
    holds : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  sram      : way_words;
  lastwrite : last_write;
  f1        : stage_f1;
  f2        : stage_f2;
  tracker   : array [entry_id] of tracker_entry;
  pointer   : way_id;
  host      : array [host_id] of array [line_id] of host_line;
  reference : way_words;

-- ============================================================================
-- Word and tracker helpers
-- ============================================================================

function same_content(a : filter_word; b : filter_word) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.exclusive = b.exclusive
       & forall h : host_id do a.presence[h] = b.presence[h] end;
end;

function empty_word() : filter_word;
var w : filter_word;
begin
  undefine w;
  w.valid := false;
  w.corrupt := false;
  return w;
end;

function hits(w : filter_word; l : line_id) : boolean;
begin
  return w.valid & w.tag = l;
end;

function line_tracked(l : line_id) : boolean;
begin
  return exists e : entry_id do tracker[e].live & tracker[e].line = l end;
end;

function complete(e : entry_id) : boolean;
begin
  return tracker[e].live & !(exists h : host_id do tracker[e].awaited[h] end);
end;

function outstanding() : 0..HOST_COUNT*LINE_COUNT;
var count : 0..HOST_COUNT*LINE_COUNT;
begin
  count := 0;
  for h : host_id do
    for l : line_id do
      if host[h][l].phase != IDLE then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function has_parked(e : entry_id) : boolean;
begin
  return exists h : host_id do tracker[e].parked[h] end;
end;

function empty_operation() : operation;
var op : operation;
begin
  undefine op;
  op.valid := false;
  return op;
end;

-- ============================================================================
-- Victim choice and action
-- ============================================================================

-- Among valid ways only, from the pointer onward, skipping busy ways. An
-- invalid way is preferred in F2.
function choose_victim(words : way_words; busy : way_flags;
                       start : way_id) : victim_choice;
var choice : victim_choice; w : way_id;
begin
  undefine choice;
  choice.found := false;
  for i : 0..WAY_COUNT-1 do
    w := (start + i) % WAY_COUNT;
    if !choice.found & words[w].valid & !busy[w] then
      choice.found := true;
      choice.way := w;
    end;
  end;
  return choice;
end;

function first_free() : entry_id;
begin
  for e : entry_id do
    if !tracker[e].live then
      return e;
    end;
  end;
  error "no free tracker entry";
end;

procedure write_word(var result : decision; w : way_id; word : filter_word);
begin
  result.write := true;
  result.write_way := w;
  result.write_word := word;
  result.write_word.corrupt := false;
end;

procedure open_snoop(var result : decision; l : line_id; victim : boolean;
                     snoop : snoop_type; hosts : host_flags);
begin
  result.alloc := true;
  result.alloc_entry := first_free();
  result.alloc_line := l;
  result.alloc_victim := victim;
  result.alloc_snoop := snoop;
  result.alloc_hosts := hosts;
end;

procedure decide(op : operation; view : way_words; match : entry_flags;
                 victim : victim_choice; var result : decision);
var words : way_words; hit : boolean; hit_way : way_id; word : filter_word;
    others : host_flags; any_other : boolean; snoop : boolean;
    target : way_id; target_found : boolean; free : boolean;
    emptied : boolean;
begin
  words := view;
  emptied := false;
  undefine result;
  result.write := false;
  result.alloc := false;
  result.evict := false;
  result.pointer := pointer;
  free := exists e : entry_id do !tracker[e].live end;

  hit := false;
  for w : way_id do
    if hits(words[w], op.line) then
      hit := true;
      hit_way := w;
    end;
  end;

  -- Snoop results
  if op.apply & hit then
    word := words[hit_way];
    for h : host_id do
      if op.dropped[h] then
        word.presence[h] := false;
      end;
    end;
    if op.downgrade then
      word.exclusive := false;
    end;
    if !(exists h : host_id do word.presence[h] end) then
      word := empty_word();
      hit := false;
      emptied := true;
    end;
    words[hit_way] := word;
    write_word(result, hit_way, word);
  end;

  -- Parking
  if op.class != WRITEBACK then
    for e : entry_id do
      if match[e] then
        result.action := PARK;
        result.park_entry := e;
        return;
      end;
    end;
  end;

  any_other := false;
  snoop := false;
  if hit then
    word := words[hit_way];
    for h : host_id do
      others[h] := h != op.host & word.presence[h];
    end;
    any_other := exists h : host_id do others[h] end;
    if op.class = RDX then
      snoop := any_other;
    elsif op.class = RDS then
      snoop := any_other & word.exclusive;
    end;
  end;

  switch op.class
  case WRITEBACK:
    result.action := GRANT;

  case EVICT:
    result.action := GRANT;
    if hit then
      word.presence[op.host] := false;
      if !(exists h : host_id do word.presence[h] end) then
        word := empty_word();
      end;
      write_word(result, hit_way, word);
    end;

  case RDS, RDX:
    if snoop then
      if !free then
        result.action := RETRY;
        return;
      end;
      if op.class = RDX then
        open_snoop(result, op.line, false, SNP_INV, others);
      else
        open_snoop(result, op.line, false, SNP_DATA, others);
      end;
      result.action := PARK;
      result.park_entry := result.alloc_entry;

    elsif hit then
      word.presence[op.host] := true;
      word.exclusive := (op.class = RDX);
      write_word(result, hit_way, word);
      result.action := GRANT;

    else
      -- A lookup writes one way, so a line that its own snoop results left
      -- without holders is allocated again in the way that it had.
      target_found := emptied;
      if emptied then
        target := hit_way;
      end;
      for w : way_id do
        if !target_found & !words[w].valid then
          target_found := true;
          target := w;
        end;
      end;
      if !target_found then
        if !victim.found | !free then
          result.action := RETRY;
          return;
        end;
        target := victim.way;
        open_snoop(result, words[target].tag, true, SNP_INV, words[target].presence);
        result.evict := true;
        result.pointer := (target + 1) % WAY_COUNT;
      end;
      undefine word;
      word.valid := true;
      word.tag := op.line;
      for h : host_id do
        word.presence[h] := (h = op.host);
      end;
      word.exclusive := (op.class = RDX);
      write_word(result, target, word);
      result.action := GRANT;
    end;
  end;
end;

function same_decision(a : decision; b : decision) : boolean;
begin
  if a.action != b.action | a.write != b.write | a.alloc != b.alloc
   | a.evict != b.evict | a.pointer != b.pointer then
    return false;
  end;
  if a.action = PARK & a.park_entry != b.park_entry then
    return false;
  end;
  if a.write & (a.write_way != b.write_way
                | !same_content(a.write_word, b.write_word)) then
    return false;
  end;
  if a.alloc & (a.alloc_entry != b.alloc_entry | a.alloc_line != b.alloc_line
              | a.alloc_victim != b.alloc_victim | a.alloc_snoop != b.alloc_snoop
              | !(forall h : host_id do a.alloc_hosts[h] = b.alloc_hosts[h] end)) then
    return false;
  end;
  return true;
end;

-- ============================================================================
-- Atomic reference
-- ============================================================================

-- Each lookup sees every earlier update and the tracker as it stands.
procedure reference_decision(op : operation; var result : decision);
var match : entry_flags; busy : way_flags;
begin
  for e : entry_id do
    match[e] := tracker[e].live & tracker[e].line = op.line
              & !(op.replay & op.entry = e);
  end;
  for w : way_id do
    busy[w] := reference[w].valid & line_tracked(reference[w].tag);
  end;
  decide(op, reference, match, choose_victim(reference, busy, pointer), result);
end;

-- ============================================================================
-- Replay sequencer
-- ============================================================================

-- The entry's allocator goes first, then the other parked hosts in order.
function replay_ready() : boolean;
begin
  return exists e : entry_id do complete(e) & has_parked(e) end;
end;

procedure next_replay(var op : operation);
var chosen : boolean; e : entry_id; h : host_id;
begin
  chosen := false;
  for i : entry_id do
    if !chosen & complete(i) & has_parked(i) then
      chosen := true;
      e := i;
    end;
  end;

  chosen := false;
  if tracker[e].has_allocator then
    if tracker[e].parked[tracker[e].allocator] then
      chosen := true;
      h := tracker[e].allocator;
    end;
  end;
  for o : host_id do
    if !chosen & tracker[e].parked[o] then
      chosen := true;
      h := o;
    end;
  end;

  undefine op;
  op.valid := true;
  op.correction := false;
  op.host := h;
  op.line := tracker[e].line;
  op.class := host[h][tracker[e].line].class;
  op.replay := true;
  op.entry := e;
  op.apply := tracker[e].has_allocator & !tracker[e].victim;
  if op.apply then
    op.apply := (h = tracker[e].allocator);
  end;
  if op.apply then
    op.dropped := tracker[e].dropped;
    op.downgrade := (tracker[e].snoop = SNP_DATA);
  end;
  tracker[e].parked[h] := false;
  host[h][op.line].phase := IN_LANE;
end;

-- ============================================================================
-- Clock
-- ============================================================================

procedure clock(request : operation);
var result : decision; expected : decision; op0 : operation; write : last_write;
    view : way_words; busy : way_flags; match0 : entry_flags; match1 : entry_flags;
    stall : boolean; corrupt_way : way_id; forward : way_id;
    victim1 : victim_choice; read0 : way_words;
begin
  undefine write;
  write.valid := false;
  undefine result;
  result.alloc := false;

  -- F2: action and write
  if f2.op.valid then
    if f2.op.correction then
      write.valid := true;
      write.way := f2.correct;
      write.word := f2.view[f2.correct];
      write.word.corrupt := false;
      assert same_content(write.word, reference[f2.correct])
        "correction differs from the table";
    else
      for e : entry_id do
        f2.match[e] := f2.match[e] & tracker[e].live;
      end;
      assert !(exists w : way_id do f2.view[w].corrupt end)
        "action on a word with an error";
      decide(f2.op, f2.view, f2.match, f2.victim, result);
      reference_decision(f2.op, expected);
      assert same_decision(result, expected) "lookup differs from the atomic filter";
      cover "victim snooped" result.evict;
      cover "retry with the tracker full"
        result.action = RETRY & !(exists e : entry_id do !tracker[e].live end);
      cover "replay parked again" f2.op.replay & result.action = PARK;
      cover "park on an entry in replay"
        result.action = PARK & complete(result.park_entry);
      if result.write then
        write.valid := true;
        write.way := result.write_way;
        write.word := result.write_word;
      end;
    end;
  end;

  -- F1: bypass, check bits, busy ways and victim
  stall := false;
  if f1.op.valid then
    for w : way_id do
      if write.valid & write.way = w then
        cover "F2 update bypassed" !same_content(write.word, f1.read[w]);
        cover "error hidden by a bypass" f1.read[w].corrupt;
        view[w] := write.word;
      elsif lastwrite.valid & lastwrite.way = w then
        cover "same-edge write bypassed" !same_content(lastwrite.word, f1.read[w]);
        view[w] := lastwrite.word;
      else
        view[w] := f1.read[w];
        if f1.read[w].corrupt then
          stall := true;
          corrupt_way := w;
        end;
      end;
    end;
    cover "check-bit stall" stall;
    for e : entry_id do
      match1[e] := (f1.match[e] & tracker[e].live)
                 | (result.alloc & result.alloc_entry = e
                    & result.alloc_line = f1.op.line);
      cover "F1 compare takes the F2 allocation"
        result.alloc & result.alloc_entry = e & result.alloc_line = f1.op.line;
    end;
    for w : way_id do
      busy[w] := view[w].valid
               & (line_tracked(view[w].tag)
                  | (result.alloc & result.alloc_line = view[w].tag));
    end;
    if f2.op.valid & !f2.op.correction then
      forward := result.pointer;
    else
      forward := pointer;
    end;
    victim1 := choose_victim(view, busy, forward);
  end;

  -- F0: arbitration and tracker compare
  op0 := empty_operation();
  if !stall then
    if replay_ready() then
      next_replay(op0);
    elsif request.valid then
      op0 := request;
      host[op0.host][op0.line].phase := IN_LANE;
      host[op0.host][op0.line].class := op0.class;
      if op0.class = EVICT then
        host[op0.host][op0.line].holds := false;
      end;
    end;
  end;
  if op0.valid then
    for e : entry_id do
      match0[e] := (tracker[e].live & tracker[e].line = op0.line
                    & !(op0.replay & op0.entry = e))
                 | (result.alloc & result.alloc_entry = e
                    & result.alloc_line = op0.line);
      cover "F0 compare takes the F2 allocation"
        result.alloc & result.alloc_entry = e & result.alloc_line = op0.line;
    end;
  end;

  -- Edge: SRAM read before write, then write
  read0 := sram;
  if write.valid then
    sram[write.way] := write.word;
    reference[write.way] := write.word;
  end;

  -- The last-write register matters only to a read taken at this edge.
  if stall | op0.valid then
    lastwrite := write;
  else
    undefine lastwrite;
    lastwrite.valid := false;
  end;

  -- Edge: tracker and hosts
  if f2.op.valid & !f2.op.correction then
    alias op2 : f2.op do
    if result.alloc then
      alias opened : tracker[result.alloc_entry] do
      undefine opened;
      opened.live := true;
      opened.line := result.alloc_line;
      opened.victim := result.alloc_victim;
      opened.snoop := result.alloc_snoop;
      opened.awaited := result.alloc_hosts;
      for x : host_id do
        opened.dropped[x] := false;
        opened.parked[x] := false;
      end;
      opened.has_allocator := !result.alloc_victim;
      if !result.alloc_victim then
        opened.allocator := op2.host;
      end;
      end;
    end;
    pointer := result.pointer;
    switch result.action
    case GRANT, RETRY:
      if result.action = GRANT & (op2.class = RDS | op2.class = RDX) then
        host[op2.host][op2.line].holds := true;
      end;
      host[op2.host][op2.line].phase := IDLE;
      undefine host[op2.host][op2.line].class;
    case PARK:
      assert !tracker[result.park_entry].parked[op2.host]
        "second request parked by one host";
      tracker[result.park_entry].parked[op2.host] := true;
      host[op2.host][op2.line].phase := PARKED;
    end;
    end;
  end;

  -- Edge: stages advance, or F1 looks up again behind a correction
  if stall then
    undefine f2;
    f2.op := empty_operation();
    f2.op.valid := true;
    f2.op.correction := true;
    f2.correct := corrupt_way;
    f2.view[corrupt_way] := f1.read[corrupt_way];
    f2.view[corrupt_way].corrupt := false;
    f1.read := read0;
    f1.match := match1;
  else
    undefine f2;
    f2.op := f1.op;
    if f1.op.valid then
      f2.view := view;
      f2.match := match1;
      f2.victim := victim1;
    end;
    undefine f1;
    f1.op := op0;
    if op0.valid then
      f1.read := read0;
      f1.match := match0;
    end;
  end;

  -- Edge: an entry is freed once its last replay has left F1
  for e : entry_id do
    if complete(e) & !has_parked(e)
     & !(f1.op.valid & f1.op.replay & f1.op.entry = e) then
      undefine tracker[e];
      tracker[e].live := false;
    end;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- Hosts follow their rules: a host reads a line that it does not have, and
-- evicts or writes back one that it has.
ruleset h : host_id; l : line_id; c : request_class do
  rule "clock with a new request"
    host[h][l].phase = IDLE & !replay_ready() & outstanding() < REQUEST_LIMIT
    & (host[h][l].holds = (c = EVICT | c = WRITEBACK))
  ==>
  var op : operation;
  begin
    undefine op;
    op.valid := true;
    op.correction := false;
    op.host := h;
    op.line := l;
    op.class := c;
    op.replay := false;
    op.apply := false;
    clock(op);
  end;
end;

rule "clock"
  true
==>
begin
  clock(empty_operation());
end;

-- Hosts answer BISnpInv with I and BISnpData with S or I.
ruleset h : host_id; e : entry_id; keep : boolean do
  rule "snoop response"
    tracker[e].live & tracker[e].awaited[h]
    & (keep -> tracker[e].snoop = SNP_DATA & host[h][tracker[e].line].holds)
  ==>
  begin
    if !keep then
      host[h][tracker[e].line].holds := false;
    end;
    tracker[e].awaited[h] := false;
    if !tracker[e].victim then
      tracker[e].dropped[h] := !keep;
    end;
  end;
end;

-- A single-bit error in a stored word is first seen by the next read of it,
-- so it is injected into a word as F1 holds it from the table. One error is
-- in the lane at a time.
ruleset w : way_id do
  rule "check-bit error"
    f1.op.valid & !(lastwrite.valid & lastwrite.way = w)
    & !(exists x : way_id do sram[x].corrupt | f1.read[x].corrupt end)
    & !(f2.op.valid & f2.op.correction)
  ==>
  begin
    sram[w].corrupt := true;
    f1.read[w].corrupt := true;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "initialized"
begin
  for w : way_id do
    sram[w] := empty_word();
    reference[w] := empty_word();
  end;
  undefine lastwrite;
  lastwrite.valid := false;
  undefine f1;
  f1.op := empty_operation();
  undefine f2;
  f2.op := empty_operation();
  undefine tracker;
  for e : entry_id do
    tracker[e].live := false;
  end;
  pointer := 0;
  undefine host;
  for h : host_id do
    for l : line_id do
      host[h][l].phase := IDLE;
      host[h][l].holds := false;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one live entry per line"
  forall e : entry_id do forall f : entry_id do
    (e != f & tracker[e].live & tracker[f].live) -> tracker[e].line != tracker[f].line
  end end;

invariant "one way per line"
  forall v : way_id do forall w : way_id do
    (v != w & reference[v].valid & reference[w].valid)
    -> reference[v].tag != reference[w].tag
  end end;

invariant "parked requests sit on a live entry"
  forall h : host_id do forall l : line_id do
    (host[h][l].phase = PARKED)
    = (exists e : entry_id do
         tracker[e].live & tracker[e].line = l & tracker[e].parked[h]
       end)
  end end;

liveness "every request is answered"
  forall h : host_id do forall l : line_id do host[h][l].phase = IDLE end end
  & forall e : entry_id do !tracker[e].live end;
