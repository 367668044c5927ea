-- Maritsa-VAF miss handling, message level

const
  WAY_COUNT: 2;
  SECTOR_COUNT: 2;
  TAG_COUNT: 3;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  SEQ_COUNT: 4;

  -- 0 as designed, 1 invalidate waits for the queue only, 2 error sector
  -- retried at once, 3 pending sector requested again, 4 victim chosen
  -- without the pending check, 5 probe requests an error sector, 6 error
  -- sector waited on like a pending one
  MUTATION: 0;

type
  way_t: 0..WAY_COUNT-1;
  sector_t: 0..SECTOR_COUNT-1;
  tag_t: scalarset(TAG_COUNT);
  entry_t: 0..ENTRY_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;

  sector_state_t: enum { INVALID, PENDING, VALID, ERRORED };
  read_state_t: enum { IDLE, QUEUED, ISSUED };

  line_t: record
    tag: tag_t;
    parity_bad: boolean;
    sector: array [sector_t] of sector_state_t;
    last_use: seq_t;
  end;

  miss_entry_t: record
    valid: boolean;
    way: way_t;
    tag: tag_t;
    read: array [sector_t] of read_state_t;
  end;

  axi_read_t: record
    busy: boolean;
    tag: tag_t;
  end;

  lookup_t: record
    prefetch: boolean;
    tag: tag_t;
    need: array [sector_t] of boolean;
    way: way_t;
    seq: seq_t;
  end;

var
  line: array [way_t] of line_t;
  miss: array [entry_t] of miss_entry_t;
  axi: array [entry_t] of array [sector_t] of axi_read_t;

  compare_valid: boolean;
  compare: lookup_t;

  queue: array [slot_t] of lookup_t;
  next_seq: seq_t;
  retire_seq: seq_t;
  issue_order: seq_t;

  invalidate_pending: boolean;
  parity_fault: boolean;

-- sequence window

function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_COUNT - start) % SEQ_COUNT;
end;

function live(number: seq_t): boolean;
begin
  return distance(retire_seq, number) < distance(retire_seq, next_seq);
end;

function queue_full(): boolean;
begin
  return distance(retire_seq, next_seq) = SLOT_COUNT;
end;

function queue_empty(): boolean;
begin
  return retire_seq = next_seq;
end;

-- line state

function occupied(w: way_t): boolean;
begin
  return exists s: sector_t do line[w].sector[s] != INVALID endexists;
end;

function matches(w: way_t; t: tag_t): boolean;
begin
  return occupied(w) & !line[w].parity_bad & line[w].tag = t;
end;

-- The model forgets a last-use number when it retires. The design keeps
-- it, and a stale number that comes back into the window after the wrap
-- can only delay an eviction or a retry.
function line_live(w: way_t): boolean;
begin
  return !isundefined(line[w].last_use) & live(line[w].last_use);
end;

function eligible(w: way_t): boolean;
begin
  if MUTATION = 4 then
    return !line_live(w);
  endif;
  return !line_live(w)
         & !exists s: sector_t do line[w].sector[s] = PENDING endexists;
end;

function any_eligible(): boolean;
begin
  return exists w: way_t do eligible(w) endexists;
end;

-- WAY_COUNT when the line misses
function hit_way(t: tag_t): 0..WAY_COUNT;
var found: 0..WAY_COUNT;
begin
  found := WAY_COUNT;
  for w: way_t do
    if matches(w, t) then
      assert found = WAY_COUNT "two ways match one line";
      found := w;
    endif;
  endfor;
  return found;
end;

-- miss table

function entry_of(w: way_t): 0..ENTRY_COUNT;
begin
  for e: entry_t do
    if miss[e].valid & miss[e].way = w then
      return e;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function free_entry(): 0..ENTRY_COUNT;
begin
  for e: entry_t do
    if !miss[e].valid then
      return e;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function drained(): boolean;
begin
  if MUTATION = 1 then
    return !compare_valid & queue_empty();
  endif;
  return !compare_valid & queue_empty()
         & forall e: entry_t do !miss[e].valid endforall
         & forall e: entry_t do forall s: sector_t do !axi[e][s].busy endforall endforall;
end;

-- what the lookup in compare requests from way w
function requests(w: way_t; s: sector_t): boolean;
begin
  if !compare.need[s] then
    return false;
  endif;
  if MUTATION = 3 then
    return line[w].sector[s] != VALID;
  endif;
  return line[w].sector[s] = INVALID | line[w].sector[s] = ERRORED;
end;

function requests_any(w: way_t): boolean;
begin
  return exists s: sector_t do requests(w, s) endexists;
end;

function needs_entry(w: way_t): boolean;
begin
  return requests_any(w) & entry_of(w) = ENTRY_COUNT;
end;

-- A retry of an error sector waits until every older lookup of the line has
-- retired, so that those lookups still see the error of their own read.
function compare_stalls(): boolean;
var w: 0..WAY_COUNT;
begin
  if queue_full() then
    return true;
  endif;
  w := hit_way(compare.tag);
  if w = WAY_COUNT then
    return !any_eligible() | free_entry() = ENTRY_COUNT;
  endif;
  if (MUTATION = 6 | (MUTATION != 2 & line_live(w)))
     & exists s: sector_t do compare.need[s] & line[w].sector[s] = ERRORED endexists then
    return true;
  endif;
  return needs_entry(w) & free_entry() = ENTRY_COUNT;
end;

-- Every lookup still in the queue that needs the sector found it pending or
-- requested it, since a valid sector cannot turn into an error sector under
-- a live lookup.
function waited_on(w: way_t; s: sector_t): boolean;
var q: slot_t;
begin
  for i: slot_t do
    if i < distance(retire_seq, next_seq) then
      q := (retire_seq + i) % SLOT_COUNT;
      if queue[q].way = w & queue[q].need[s] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure request_sectors(w: way_t);
var e: 0..ENTRY_COUNT;
begin
  e := entry_of(w);
  if e = ENTRY_COUNT then
    e := free_entry();
    assert e != ENTRY_COUNT "no free miss entry";
    miss[e].valid := true;
    miss[e].way := w;
    miss[e].tag := line[w].tag;
    for s: sector_t do
      miss[e].read[s] := IDLE;
    endfor;
  endif;
  assert miss[e].tag = line[w].tag "miss entry of another line";

  for s: sector_t do
    if requests(w, s) then
      if line[w].sector[s] = ERRORED then
        assert !waited_on(w, s) "error sector requested again while a lookup waits on its failed read";
      endif;
      assert miss[e].read[s] = IDLE "second read of one sector";
      miss[e].read[s] := QUEUED;
      line[w].sector[s] := PENDING;
    endif;
  endfor;
end;

procedure allocate(w: way_t; t: tag_t);
begin
  assert entry_of(w) = ENTRY_COUNT "victim still has a miss entry";
  line[w].tag := t;
  line[w].parity_bad := false;
  for s: sector_t do
    line[w].sector[s] := INVALID;
  endfor;
end;

startstate
begin
  for w: way_t do
    undefine line[w].tag;
    line[w].parity_bad := false;
    for s: sector_t do
      line[w].sector[s] := INVALID;
    endfor;
    undefine line[w].last_use;
  endfor;
  for e: entry_t do
    miss[e].valid := false;
    for s: sector_t do
      axi[e][s].busy := false;
    endfor;
  endfor;
  compare_valid := false;
  next_seq := 0;
  retire_seq := 0;
  issue_order := 0;
  invalidate_pending := false;
  parity_fault := false;
end;

-- front end

ruleset t: tag_t; first: sector_t; last: sector_t do
  rule "demand lookup"
    !compare_valid & !invalidate_pending & first <= last
  ==>
    compare_valid := true;
    compare.prefetch := false;
    compare.tag := t;
    for s: sector_t do
      compare.need[s] := s >= first & s <= last;
    endfor;
    compare.seq := issue_order;
    issue_order := (issue_order + 1) % SEQ_COUNT;
  endrule;
endruleset;

-- Probes stop when no miss entry is free, which is the design's throttle
-- scaled to two entries.
ruleset t: tag_t; s: sector_t do
  rule "prefetch probe"
    !compare_valid & !invalidate_pending & free_entry() != ENTRY_COUNT
  ==>
    compare_valid := true;
    compare.prefetch := true;
    compare.tag := t;
    for r: sector_t do
      compare.need[r] := r = s;
    endfor;
  endrule;
endruleset;

-- tag compare and line update, victim v among the eligible ways

ruleset v: way_t do
  rule "probe compare"
    compare_valid & compare.prefetch
    & (v = 0 | (hit_way(compare.tag) = WAY_COUNT & eligible(v)))
  ==>
  var w: 0..WAY_COUNT;
  begin
    w := hit_way(compare.tag);
    if w = WAY_COUNT then
      if eligible(v) & free_entry() != ENTRY_COUNT then
        allocate(v, compare.tag);
        request_sectors(v);
      endif;
    elsif requests_any(w)
          & (MUTATION = 5
             | !exists s: sector_t do compare.need[s] & line[w].sector[s] = ERRORED endexists)
          & (!needs_entry(w) | free_entry() != ENTRY_COUNT) then
      request_sectors(w);
    endif;
    compare_valid := false;
    undefine compare;
  endrule;

  rule "demand compare"
    compare_valid & !compare.prefetch & !compare_stalls()
    & (hit_way(compare.tag) = WAY_COUNT ? eligible(v) : v = 0)
  ==>
  var w: 0..WAY_COUNT;
  begin
    assert compare.seq = next_seq "lookups reordered before the queue";
    w := hit_way(compare.tag);
    if w = WAY_COUNT then
      w := v;
      allocate(w, compare.tag);
    endif;
    if requests_any(w) then
      request_sectors(w);
    endif;
    line[w].last_use := next_seq;
    compare.way := w;
    queue[next_seq % SLOT_COUNT] := compare;
    next_seq := (next_seq + 1) % SEQ_COUNT;
    compare_valid := false;
    undefine compare;
  endrule;
endruleset;

-- L2 read port

ruleset e: entry_t; s: sector_t do
  rule "AR issue"
    miss[e].valid & miss[e].read[s] = QUEUED
  ==>
    assert !axi[e][s].busy "two reads with one ID";
    assert line[miss[e].way].sector[s] = PENDING "read of a sector that is not pending";
    axi[e][s].busy := true;
    axi[e][s].tag := miss[e].tag;
    miss[e].read[s] := ISSUED;
  endrule;
endruleset;

-- R beats in any order, OKAY or an error response
ruleset e: entry_t; s: sector_t; failed: boolean do
  rule "R beat and fill"
    axi[e][s].busy
  ==>
  var w: way_t;
  begin
    assert miss[e].valid & miss[e].read[s] = ISSUED "R beat that no entry expects";
    w := miss[e].way;
    assert line[w].sector[s] = PENDING "fill of a sector that is not pending";
    assert line[w].tag = axi[e][s].tag "fill into a reallocated way";
    line[w].sector[s] := failed ? ERRORED : VALID;

    axi[e][s].busy := false;
    undefine axi[e][s].tag;
    miss[e].read[s] := IDLE;
    if forall r: sector_t do miss[e].read[r] = IDLE endforall then
      miss[e].valid := false;
      undefine miss[e].way;
      undefine miss[e].tag;
      undefine miss[e].read;
    endif;
  endrule;
endruleset;

-- in-order return

rule "head retire"
  !queue_empty()
  & !exists s: sector_t do
      queue[retire_seq % SLOT_COUNT].need[s]
      & line[queue[retire_seq % SLOT_COUNT].way].sector[s] = PENDING
    endexists
==>
var q: slot_t;
    w: way_t;
begin
  q := retire_seq % SLOT_COUNT;
  w := queue[q].way;
  assert queue[q].seq = retire_seq "beat out of request order";
  assert occupied(w) & line[w].tag = queue[q].tag "way reallocated under a waiting lookup";
  for s: sector_t do
    if queue[q].need[s] & line[w].sector[s] = INVALID then
      error "head found its sector invalid";
    endif;
  endfor;

  for v: way_t do
    if !isundefined(line[v].last_use) & line[v].last_use = retire_seq then
      undefine line[v].last_use;
    endif;
  endfor;
  undefine queue[q];
  retire_seq := (retire_seq + 1) % SEQ_COUNT;
endrule;

-- one tag parity fault a run

ruleset w: way_t do
  rule "tag parity flip"
    !parity_fault & occupied(w)
  ==>
    line[w].parity_bad := true;
    parity_fault := true;
  endrule;
endruleset;

-- invalidate

rule "invalidate command"
  !invalidate_pending
==>
  invalidate_pending := true;
endrule;

-- Tags and parity of empty ways are don't-care, since an empty way never
-- matches and an allocation rewrites both.
rule "invalidate"
  invalidate_pending & drained()
==>
  for w: way_t do
    for s: sector_t do
      line[w].sector[s] := INVALID;
    endfor;
    undefine line[w].tag;
    line[w].parity_bad := false;
  endfor;
  invalidate_pending := false;
endrule;

-- ownership

invariant "one miss entry per way"
  forall e: entry_t do forall f: entry_t do
    (e != f & miss[e].valid & miss[f].valid) -> miss[e].way != miss[f].way
  endforall endforall;

invariant "one miss entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & miss[e].valid & miss[f].valid & miss[e].tag = miss[f].tag)
    -> (line[miss[e].way].parity_bad | line[miss[f].way].parity_bad)
  endforall endforall;

invariant "pending sector has exactly one read"
  forall w: way_t do forall s: sector_t do
    line[w].sector[s] = PENDING
    -> (entry_of(w) != ENTRY_COUNT & miss[entry_of(w)].read[s] != IDLE)
  endforall endforall;
