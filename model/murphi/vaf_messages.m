-- Maritsa-VAF miss handling, message level

const
  WAY_COUNT: 2;
  SECTOR_COUNT: 2;
  TAG_COUNT: 3;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  SEQ_COUNT: 4;

  -- power-up contents of the two tag ways, each one of the tags or none
  TAG_CHOICE: TAG_COUNT + 1;
  POWER_UP_COUNT: TAG_CHOICE * TAG_CHOICE;

  -- 0 as designed, 1 invalidate waits for the queue only, 2 error sector
  -- retried at once, 3 pending sector requested again, 4 victim chosen
  -- without the pending check, 5 probe requests an error sector, 6 error
  -- sector waited on like a pending one, 7 any matching way taken
  MUTATION: 0;

type
  -- ways are numbered, because the lowest matching way is taken
  way_t: 0..WAY_COUNT-1;
  sector_t: scalarset(SECTOR_COUNT);
  tag_t: scalarset(TAG_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;

  sector_state_t: enum { INVALID, PENDING, VALID, ERRORED };
  sector_mask_t: array [sector_t] of boolean;

  line_t: record
    tag: tag_t;
    parity_bad: boolean;
    sector: array [sector_t] of sector_state_t;
    last_use: seq_t;
  end;

  -- a read is at L2 from the request to its R beat
  miss_entry_t: record
    valid: boolean;
    way: way_t;
    tag: tag_t;
    read: sector_mask_t;
  end;

  lookup_t: record
    tag: tag_t;
    need: sector_mask_t;
    way: way_t;
    seq: seq_t;
  end;

var
  line: array [way_t] of line_t;
  miss: array [entry_t] of miss_entry_t;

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

-- A way matches on its tag and good parity alone, empty or not. An
-- undefined tag is a power-up word that no lookup matches.
function matches(w: way_t; t: tag_t): boolean;
begin
  return !isundefined(line[w].tag) & !line[w].parity_bad & line[w].tag = t;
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

-- lowest matching way, WAY_COUNT when the line misses
function hit_way(t: tag_t): 0..WAY_COUNT;
var found: 0..WAY_COUNT;
begin
  found := WAY_COUNT;
  for w: way_t do
    if matches(w, t) then
      if found = WAY_COUNT then
        found := w;
      else
        assert !occupied(w) "line held in a matching way that was not taken";
      endif;
    endif;
  endfor;
  return found;
end;

-- miss table

function has_entry(w: way_t): boolean;
begin
  return exists e: entry_t do miss[e].valid & miss[e].way = w endexists;
end;

function entry_free(): boolean;
begin
  return exists e: entry_t do !miss[e].valid endexists;
end;

function drained(): boolean;
begin
  if MUTATION = 1 then
    return !compare_valid & queue_empty();
  endif;
  return !compare_valid & queue_empty()
         & forall e: entry_t do !miss[e].valid endforall;
end;

function one_sector(one: sector_t): sector_mask_t;
var need: sector_mask_t;
begin
  for s: sector_t do
    need[s] := s = one;
  endfor;
  return need;
end;

-- what a lookup with sector mask need requests from way w
function requests(w: way_t; need: sector_mask_t; s: sector_t): boolean;
begin
  if !need[s] then
    return false;
  endif;
  if MUTATION = 3 then
    return line[w].sector[s] != VALID;
  endif;
  return line[w].sector[s] = INVALID | line[w].sector[s] = ERRORED;
end;

function requests_any(w: way_t; need: sector_mask_t): boolean;
begin
  return exists s: sector_t do requests(w, need, s) endexists;
end;

function needs_error(w: way_t; need: sector_mask_t): boolean;
begin
  return exists s: sector_t do need[s] & line[w].sector[s] = ERRORED endexists;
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
    return !any_eligible() | !entry_free();
  endif;
  if (MUTATION = 6 | (MUTATION != 2 & line_live(w))) & needs_error(w, compare.need) then
    return true;
  endif;
  return requests_any(w, compare.need) & !has_entry(w) & !entry_free();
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

procedure request_sectors(w: way_t; need: sector_mask_t);
var found: boolean;
    e: entry_t;
begin
  found := false;
  for f: entry_t do
    if miss[f].valid & miss[f].way = w then
      e := f;
      found := true;
    endif;
  endfor;
  if !found then
    for f: entry_t do
      if !found & !miss[f].valid then
        e := f;
        found := true;
      endif;
    endfor;
    assert found "no free miss entry";
    miss[e].valid := true;
    miss[e].way := w;
    miss[e].tag := line[w].tag;
    for s: sector_t do
      miss[e].read[s] := false;
    endfor;
  endif;
  assert miss[e].tag = line[w].tag "miss entry of another line";

  for s: sector_t do
    if requests(w, need, s) then
      if line[w].sector[s] = ERRORED then
        assert !waited_on(w, s) "error sector requested again while a lookup waits on its failed read";
      endif;
      assert !miss[e].read[s] "second read of one sector";
      miss[e].read[s] := true;
      line[w].sector[s] := PENDING;
    endif;
  endfor;
end;

procedure allocate(w: way_t; t: tag_t);
begin
  assert !has_entry(w) "victim still has a miss entry";
  line[w].tag := t;
  line[w].parity_bad := false;
  for s: sector_t do
    line[w].sector[s] := INVALID;
  endfor;
end;

-- The tag macros are not reset. Each way powers up with one of the tags or
-- with a word that no lookup matches (undefined).
procedure power_up_tag(w: way_t; choice: 0..TAG_CHOICE-1);
var index: 0..TAG_CHOICE;
begin
  undefine line[w].tag;
  index := 0;
  for t: tag_t do
    if index = choice then
      line[w].tag := t;
    endif;
    index := index + 1;
  endfor;
end;

ruleset power_up: 0..POWER_UP_COUNT-1 do
startstate "power-up"
begin
  power_up_tag(0, power_up % TAG_CHOICE);
  power_up_tag(1, power_up / TAG_CHOICE);
  for w: way_t do
    line[w].parity_bad := false;
    for s: sector_t do
      line[w].sector[s] := INVALID;
    endfor;
    undefine line[w].last_use;
  endfor;
  for e: entry_t do
    undefine miss[e];
    miss[e].valid := false;
  endfor;
  compare_valid := false;
  undefine compare;
  undefine queue;
  next_seq := 0;
  retire_seq := 0;
  issue_order := 0;
  invalidate_pending := false;
  parity_fault := false;
end;
endruleset;

-- front end

ruleset t: tag_t; one: sector_t do
  rule "demand lookup of one sector"
    !compare_valid & !invalidate_pending
  ==>
    compare_valid := true;
    compare.tag := t;
    compare.need := one_sector(one);
    compare.seq := issue_order;
    issue_order := (issue_order + 1) % SEQ_COUNT;
  endrule;
endruleset;

ruleset t: tag_t do
  rule "demand lookup of the line"
    !compare_valid & !invalidate_pending
  ==>
    compare_valid := true;
    compare.tag := t;
    for s: sector_t do
      compare.need[s] := true;
    endfor;
    compare.seq := issue_order;
    issue_order := (issue_order + 1) % SEQ_COUNT;
  endrule;
endruleset;

-- what a probe does in way w, which it found matching
function probe_hits(w: way_t; need: sector_mask_t): boolean;
begin
  return requests_any(w, need) & (MUTATION = 5 | !needs_error(w, need));
end;

-- A probe is compared as it enters, because it never waits in the compare
-- register. It only fires when it requests a sector, since a dropped probe
-- leaves the state as it was. Probes stop when no miss entry is free, which
-- is the design's throttle scaled to two entries.
ruleset t: tag_t; one: sector_t; v: way_t do
  rule "prefetch probe"
    !compare_valid & !invalidate_pending & entry_free()
    & (hit_way(t) = WAY_COUNT
       ? eligible(v)
       : v = 0 & probe_hits(hit_way(t), one_sector(one)))
  ==>
  var w: 0..WAY_COUNT;
  begin
    w := hit_way(t);
    if w = WAY_COUNT then
      w := v;
      allocate(w, t);
    endif;
    request_sectors(w, one_sector(one));
  endrule;
endruleset;

-- demand compare, victim v among the eligible ways

ruleset v: way_t do
  rule "demand compare"
    compare_valid & !compare_stalls()
    & (hit_way(compare.tag) = WAY_COUNT
       ? eligible(v)
       : v = 0 | (MUTATION = 7 & matches(v, compare.tag)))
  ==>
  var w: 0..WAY_COUNT;
  begin
    assert compare.seq = next_seq "lookups reordered before the queue";
    w := hit_way(compare.tag);
    if MUTATION = 7 & matches(v, compare.tag) then
      w := v;
    endif;
    if w = WAY_COUNT then
      w := v;
      allocate(w, compare.tag);
    endif;
    if requests_any(w, compare.need) then
      request_sectors(w, compare.need);
    endif;
    line[w].last_use := next_seq;
    compare.way := w;
    queue[next_seq % SLOT_COUNT] := compare;
    next_seq := (next_seq + 1) % SEQ_COUNT;
    compare_valid := false;
    undefine compare;
  endrule;
endruleset;

-- L2 answers any outstanding read, in any order, with OKAY or an error
ruleset e: entry_t; s: sector_t; failed: boolean do
  rule "R beat and fill"
    miss[e].valid & miss[e].read[s]
  ==>
  var w: way_t;
  begin
    w := miss[e].way;
    assert line[w].sector[s] = PENDING "fill of a sector that is not pending";
    assert line[w].tag = miss[e].tag "fill into a reallocated way";
    line[w].sector[s] := failed ? ERRORED : VALID;

    miss[e].read[s] := false;
    if forall r: sector_t do !miss[e].read[r] endforall then
      undefine miss[e];
      miss[e].valid := false;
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

-- one tag parity fault a run, on any way that holds a tag

ruleset w: way_t do
  rule "tag parity flip"
    !parity_fault & !isundefined(line[w].tag)
  ==>
    line[w].parity_bad := true;
    parity_fault := true;
  endrule;
endruleset;

-- Invalidate clears the sector states and leaves the tags and their parity,
-- so an empty way still matches its old line afterwards.

rule "invalidate command"
  !invalidate_pending
==>
  invalidate_pending := true;
endrule;

rule "invalidate"
  invalidate_pending & drained()
==>
  for w: way_t do
    for s: sector_t do
      line[w].sector[s] := INVALID;
    endfor;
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
    -> exists e: entry_t do miss[e].valid & miss[e].way = w & miss[e].read[s] endexists
  endforall endforall;
