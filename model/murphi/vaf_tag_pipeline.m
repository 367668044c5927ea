-- Maritsa-VAF tag pipeline and its tables, one set, cycle by cycle

const
  WAY_COUNT: 2;
  SECTOR_COUNT: 2;
  TAG_COUNT: 3;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  -- a multiple of SLOT_COUNT, so that turning the numbers turns the slots
  SEQ_COUNT: 4;
  FILL_DEPTH: 1;

  -- power-up contents of the two tag ways, each one of the tags or none
  TAG_CHOICE: TAG_COUNT + 1;
  POWER_UP_COUNT: TAG_CHOICE * TAG_CHOICE;

  -- 0 as designed, 1 no forwarding of the allocation, 2 retire pointer
  -- advanced at the queue read, 3 held lookup takes its number on entry,
  -- 4 drain ignores a probe in the miss-table update, 5 the LRU way taken
  -- first among the matches, 6 line state read with the tags
  MUTATION: 0;

type
  -- ways are numbered, because the lowest matching way is taken
  way_t: 0..WAY_COUNT-1;
  tag_t: scalarset(TAG_COUNT);
  sector_t: scalarset(SECTOR_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  seq_t: 0..SEQ_COUNT-1;
  fill_index_t: 0..FILL_DEPTH-1;
  wait_t: 0..2;

  sector_state_t: enum { INVALID, PENDING, VALID, ERRORED };
  sector_mask_t: array [sector_t] of boolean;
  line_state_t: array [way_t] of array [sector_t] of sector_state_t;

  lookup_t: record
    prefetch: boolean;
    tag: tag_t;
    need: sector_mask_t;
    seq: seq_t;
  end;

  -- cycle 6
  compare_t: record
    valid: boolean;
    lookup: lookup_t;
    match: array [way_t] of boolean;
    seen: line_state_t;
  end;

  -- cycle 7
  update_t: record
    valid: boolean;
    way: way_t;
    request: sector_mask_t;
    queued: boolean;
    lookup: lookup_t;
  end;

  -- cycle 9, and the queue slots
  waiting_t: record
    valid: boolean;
    way: way_t;
    lookup: lookup_t;
  end;

  miss_entry_t: record
    valid: boolean;
    way: way_t;
    tag: tag_t;
    read: sector_mask_t;
  end;

  fill_beat_t: record
    valid: boolean;
    entry: entry_t;
    sector: sector_t;
    failed: boolean;
  end;

var
  tag: array [way_t] of tag_t;
  sector: line_state_t;
  last_use: array [way_t] of seq_t;
  lru: way_t;

  compare: compare_t;
  tag_write: boolean;
  update: update_t;

  miss: array [entry_t] of miss_entry_t;
  outstanding: array [entry_t] of sector_mask_t;
  fill: array [fill_index_t] of fill_beat_t;
  fill_wait: wait_t;

  queue: array [slot_t] of waiting_t;
  next_seq: seq_t;
  read_seq: seq_t;
  retire_seq: seq_t;
  head: waiting_t;

  maintenance: boolean;

-- sequence window

function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + SEQ_COUNT - start) % SEQ_COUNT;
end;

function live(number: seq_t): boolean;
begin
  return distance(retire_seq, number) < distance(retire_seq, next_seq);
end;

-- The model forgets a last-use number when it retires. The design keeps
-- it, and a stale number that comes back into the window after the wrap
-- can only delay an eviction or a retry.
function line_live(w: way_t): boolean;
begin
  return !isundefined(last_use[w]) & live(last_use[w]);
end;

procedure forget(number: seq_t);
begin
  for w: way_t do
    if !isundefined(last_use[w]) & last_use[w] = number then
      undefine last_use[w];
    endif;
  endfor;
end;

-- line state as the compare stage sees it

function seen(w: way_t; s: sector_t): sector_state_t;
begin
  if MUTATION = 6 then
    return compare.seen[w][s];
  endif;
  return sector[w][s];
end;

function occupied(w: way_t): boolean;
begin
  return exists s: sector_t do seen(w, s) != INVALID endexists;
end;

function eligible(w: way_t): boolean;
begin
  return !line_live(w) & !exists s: sector_t do seen(w, s) = PENDING endexists;
end;

-- miss table

function has_entry(w: way_t): boolean;
begin
  return exists e: entry_t do miss[e].valid & miss[e].way = w endexists;
end;

function requests_any(mask: sector_mask_t): boolean;
begin
  return exists s: sector_t do mask[s] endexists;
end;

-- Entries are counted for the compare stage against the one update ahead of
-- it, which allocates at the end of this cycle.
function entry_coming(w: way_t): boolean;
begin
  return has_entry(w)
         | (update.valid & update.way = w & requests_any(update.request));
end;

function entry_available(): boolean;
var free: 0..ENTRY_COUNT;
begin
  free := 0;
  for e: entry_t do
    if !miss[e].valid then
      free := free + 1;
    endif;
  endfor;
  if update.valid & requests_any(update.request) & !has_entry(update.way) then
    return free >= 2;
  endif;
  return free >= 1;
end;

-- lookups that took a sequence number and have not returned

function waiting_for(w: way_t; s: sector_t): boolean;
begin
  if update.valid & update.queued & update.way = w & update.lookup.need[s] then
    return true;
  endif;
  if head.valid & head.way = w & head.lookup.need[s] then
    return true;
  endif;
  return exists q: slot_t do
    queue[q].valid & queue[q].way = w & queue[q].lookup.need[s]
  endexists;
end;

-- A probe counts as in the tag pipe until its miss-table update is done.
function drained(): boolean;
var demand_in_flight: boolean;
    probe_in_pipe: boolean;
begin
  demand_in_flight := (compare.valid & !compare.lookup.prefetch)
                      | (update.valid & update.queued)
                      | head.valid
                      | next_seq != retire_seq;
  probe_in_pipe := (compare.valid & compare.lookup.prefetch)
                   | (update.valid & !update.queued & MUTATION != 4);
  return !demand_in_flight & !probe_in_pipe
         & forall e: entry_t do
             !miss[e].valid & forall s: sector_t do !outstanding[e][s] endforall
           endforall;
end;

-- The tag macros are not reset. Each way powers up with one of the tags or
-- with a word that no lookup matches (undefined).
procedure power_up_tag(w: way_t; choice: 0..TAG_CHOICE-1);
var index: 0..TAG_CHOICE;
begin
  undefine tag[w];
  index := 0;
  for t: tag_t do
    if index = choice then
      tag[w] := t;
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
    for s: sector_t do
      sector[w][s] := INVALID;
    endfor;
    undefine last_use[w];
  endfor;
  undefine lru;
  undefine compare;
  compare.valid := false;
  tag_write := false;
  undefine update;
  update.valid := false;
  for e: entry_t do
    undefine miss[e];
    miss[e].valid := false;
    for s: sector_t do
      outstanding[e][s] := false;
    endfor;
  endfor;
  for i: fill_index_t do
    undefine fill[i];
    fill[i].valid := false;
  endfor;
  fill_wait := 0;
  for q: slot_t do
    undefine queue[q];
    queue[q].valid := false;
  endfor;
  next_seq := 0;
  read_seq := 0;
  retire_seq := 0;
  undefine head;
  head.valid := false;
  maintenance := false;
end;
endruleset;

-- Every use of a sequence number is a distance from the retire pointer, so
-- the model turns all numbers to put the retire pointer at zero, and states
-- that differ only by a turn of the numbers are stored once. The wrap
-- itself is covered in the message-level model.
procedure rotate();
var turned: array [slot_t] of waiting_t;
    r: seq_t;
begin
  r := retire_seq;
  if r = 0 then
    return;
  endif;
  for w: way_t do
    if !isundefined(last_use[w]) then
      last_use[w] := (last_use[w] + SEQ_COUNT - r) % SEQ_COUNT;
    endif;
  endfor;
  if compare.valid & !isundefined(compare.lookup.seq) then
    compare.lookup.seq := (compare.lookup.seq + SEQ_COUNT - r) % SEQ_COUNT;
  endif;
  if update.valid & update.queued then
    update.lookup.seq := (update.lookup.seq + SEQ_COUNT - r) % SEQ_COUNT;
  endif;
  if head.valid then
    head.lookup.seq := (head.lookup.seq + SEQ_COUNT - r) % SEQ_COUNT;
  endif;
  for q: slot_t do
    turned[(q + SEQ_COUNT - r) % SLOT_COUNT] := queue[q];
    if queue[q].valid then
      turned[(q + SEQ_COUNT - r) % SLOT_COUNT].lookup.seq := (queue[q].lookup.seq + SEQ_COUNT - r) % SEQ_COUNT;
    endif;
  endfor;
  queue := turned;
  next_seq := (next_seq + SEQ_COUNT - r) % SEQ_COUNT;
  read_seq := (read_seq + SEQ_COUNT - r) % SEQ_COUNT;
  retire_seq := 0;
end;

-- one clock cycle

procedure cycle(present: boolean; request: lookup_t; credit: boolean);
var
  fill_ready: boolean;
  fill_entry: entry_t;
  fill_sector: sector_t;
  fill_way: way_t;
  fill_go: boolean;
  head_go: boolean;
  ready: boolean;
  conflict: boolean;
  bypass: sector_mask_t;

  found: boolean;
  way: way_t;
  allocate: boolean;
  drop: boolean;
  held: boolean;
  stall: boolean;
  request_mask: sector_mask_t;
  leaves: boolean;
  next_update: update_t;

  readable: boolean;
  read_go: boolean;
  accept: boolean;
  next_compare: compare_t;
  entry_found: boolean;
  e: entry_t;
begin
  -- fill write and head check
  fill_ready := fill[0].valid;
  if fill_ready then
    fill_entry := fill[0].entry;
    fill_sector := fill[0].sector;
    assert miss[fill_entry].valid & miss[fill_entry].read[fill_sector] "fill beat that no entry expects";
    fill_way := miss[fill_entry].way;
  endif;

  head_go := false;
  conflict := false;
  if head.valid then
    ready := true;
    for s: sector_t do
      bypass[s] := false;
      if head.lookup.need[s] then
        switch sector[head.way][s]
        case PENDING:
          bypass[s] := fill_ready & fill_way = head.way & fill_sector = s;
          ready := ready & bypass[s];
        case VALID:
          conflict := conflict | (fill_ready & fill_sector = s);
        else
        endswitch;
      endif;
    endfor;
    head_go := ready & credit & !(conflict & fill_wait = 2);
  endif;
  fill_go := fill_ready & !(head_go & conflict);

  -- tag compare
  allocate := false;
  held := false;
  stall := false;
  if compare.valid then
    -- A way matches on its tag alone, empty or not, and the lowest match
    -- wins. After MBIST every way holds the same tag.
    found := false;
    for w: way_t do
      if !found & compare.match[w] then
        way := w;
        found := true;
      endif;
    endfor;
    if MUTATION = 5 & !isundefined(lru) & compare.match[lru] then
      way := lru;
    endif;
    for w: way_t do
      assert !found | w = way | !compare.match[w] | !occupied(w)
        "line held in a matching way that was not taken";
    endfor;

    if found then
      for s: sector_t do
        request_mask[s] := compare.lookup.need[s]
                           & (seen(way, s) = INVALID | seen(way, s) = ERRORED);
      endfor;
      held := line_live(way)
              & exists s: sector_t do compare.lookup.need[s] & seen(way, s) = ERRORED endexists;
      stall := requests_any(request_mask) & !entry_coming(way) & !entry_available();
    else
      if !isundefined(lru) & eligible(lru) then
        way := lru;
        found := true;
      else
        for w: way_t do
          if !found & eligible(w) then
            way := w;
            found := true;
          endif;
        endfor;
      endif;
      allocate := found;
      request_mask := compare.lookup.need;
      stall := !found | !entry_available();
    endif;

    if compare.lookup.prefetch then
      -- probes are dropped rather than held
      drop := stall | (!allocate & exists s: sector_t do
                         compare.lookup.need[s] & seen(way, s) = ERRORED endexists);
      if drop then
        allocate := false;
        for s: sector_t do
          request_mask[s] := false;
        endfor;
      endif;
      held := false;
      stall := false;
    elsif isundefined(compare.lookup.seq) & distance(retire_seq, next_seq) = SLOT_COUNT then
      stall := true;
    endif;
    leaves := !stall & !held;
  else
    leaves := false;
  endif;

  -- queue read
  readable := queue[read_seq % SLOT_COUNT].valid;
  read_go := readable & (!head.valid | head_go);

  -- Front end. The lookup that reads the tags in the cycle of an
  -- allocation compares against the allocation too, and no lookup reads
  -- the tags in the cycle of the tag write.
  accept := present & !maintenance & !tag_write & (!compare.valid | leaves);
  if accept then
    next_compare.valid := true;
    next_compare.lookup := request;
    for w: way_t do
      next_compare.match[w] := !isundefined(tag[w]) & tag[w] = request.tag;
    endfor;
    if allocate & leaves & MUTATION != 1 then
      next_compare.match[way] := compare.lookup.tag = request.tag;
    endif;
    if MUTATION = 6 then
      next_compare.seen := sector;
    else
      undefine next_compare.seen;
    endif;
  endif;

  -- Head bank read. The retire pointer moves here, not at the queue read,
  -- so that a lookup waiting for a return credit still protects its way.
  if head_go then
    if MUTATION != 2 then
      assert head.lookup.seq = retire_seq "beat out of request order";
    endif;
    for s: sector_t do
      if head.lookup.need[s] then
        if bypass[s] then
          assert miss[fill_entry].tag = head.lookup.tag "bypass data of another line";
        else
          assert sector[head.way][s] != INVALID "head found its sector invalid";
          assert tag[head.way] = head.lookup.tag "way reallocated under a waiting lookup";
        endif;
      endif;
    endfor;
    if MUTATION != 2 then
      forget(retire_seq);
      retire_seq := (retire_seq + 1) % SEQ_COUNT;
    endif;
    undefine head;
    head.valid := false;
  endif;

  -- line state update in the compare stage
  undefine next_update;
  next_update.valid := false;
  if leaves then
    if allocate then
      assert !has_entry(way) "victim still has a miss entry";
      tag[way] := compare.lookup.tag;
      for s: sector_t do
        sector[way][s] := INVALID;
      endfor;
    endif;
    for s: sector_t do
      if request_mask[s] then
        if sector[way][s] = ERRORED & !compare.lookup.prefetch then
          assert !waiting_for(way, s) "error sector requested again while a lookup waits on its failed read";
        endif;
        assert sector[way][s] != PENDING "pending sector requested again";
        sector[way][s] := PENDING;
      endif;
    endfor;
    if !compare.lookup.prefetch | allocate then
      for w: way_t do
        if w != way then
          lru := w;
        endif;
      endfor;
    endif;
    if !compare.lookup.prefetch then
      if isundefined(compare.lookup.seq) then
        compare.lookup.seq := next_seq;
        next_seq := (next_seq + 1) % SEQ_COUNT;
      endif;
      last_use[way] := compare.lookup.seq;
      next_update.valid := true;
      next_update.way := way;
      next_update.request := request_mask;
      next_update.queued := true;
      next_update.lookup := compare.lookup;
    elsif requests_any(request_mask) then
      next_update.valid := true;
      next_update.way := way;
      next_update.request := request_mask;
      next_update.queued := false;
    endif;
  elsif held & MUTATION = 3 & isundefined(compare.lookup.seq) then
    compare.lookup.seq := next_seq;
    next_seq := (next_seq + 1) % SEQ_COUNT;
    last_use[way] := compare.lookup.seq;
  endif;

  -- miss table update and queue write
  if update.valid then
    for s: sector_t do
      assert !update.request[s] | sector[update.way][s] = PENDING "read of a sector that is not pending";
    endfor;
    if requests_any(update.request) then
      entry_found := false;
      for f: entry_t do
        if miss[f].valid & miss[f].way = update.way then
          e := f;
          entry_found := true;
        endif;
      endfor;
      if !entry_found then
        for f: entry_t do
          if !entry_found & !miss[f].valid then
            e := f;
            entry_found := true;
          endif;
        endfor;
        assert entry_found "no free miss entry";
        miss[e].valid := true;
        miss[e].way := update.way;
        miss[e].tag := tag[update.way];
        for s: sector_t do
          miss[e].read[s] := false;
        endfor;
      endif;
      assert miss[e].tag = tag[update.way] "miss entry of another line";
      for s: sector_t do
        if update.request[s] then
          assert !miss[e].read[s] "second read of one sector";
          assert !outstanding[e][s] "two reads with one ID";
          miss[e].read[s] := true;
          outstanding[e][s] := true;
        endif;
      endfor;
    endif;
    if update.queued then
      assert !queue[update.lookup.seq % SLOT_COUNT].valid "queue slot overwritten";
      queue[update.lookup.seq % SLOT_COUNT].valid := true;
      queue[update.lookup.seq % SLOT_COUNT].way := update.way;
      queue[update.lookup.seq % SLOT_COUNT].lookup := update.lookup;
    endif;
  endif;
  update := next_update;

  -- bank write of the oldest fill beat
  if fill_go then
    assert sector[fill_way][fill_sector] = PENDING "fill of a sector that is not pending";
    assert tag[fill_way] = miss[fill_entry].tag "fill into a reallocated way";
    sector[fill_way][fill_sector] := fill[0].failed ? ERRORED : VALID;
    miss[fill_entry].read[fill_sector] := false;
    for i: fill_index_t do
      if i < FILL_DEPTH - 1 then
        fill[i] := fill[i + 1];
      endif;
    endfor;
    undefine fill[FILL_DEPTH - 1];
    fill[FILL_DEPTH - 1].valid := false;
    fill_wait := 0;
  elsif fill_ready & fill_wait < 2 then
    fill_wait := fill_wait + 1;
  endif;

  -- queue read into the head stage
  if read_go then
    head := queue[read_seq % SLOT_COUNT];
    assert head.valid & head.lookup.seq = read_seq "queue read out of order";
    undefine queue[read_seq % SLOT_COUNT];
    queue[read_seq % SLOT_COUNT].valid := false;
    if MUTATION = 2 then
      forget(retire_seq);
      retire_seq := (retire_seq + 1) % SEQ_COUNT;
    endif;
    read_seq := (read_seq + 1) % SEQ_COUNT;
  endif;

  -- an entry is freed after the bank write of its last read
  for f: entry_t do
    if miss[f].valid & !requests_any(miss[f].read) then
      undefine miss[f];
      miss[f].valid := false;
    endif;
  endfor;

  tag_write := allocate & leaves;
  if accept then
    compare := next_compare;
  elsif leaves then
    undefine compare;
    compare.valid := false;
  endif;

  rotate();
end;

-- environment choices for one cycle

function no_lookup(): lookup_t;
var request: lookup_t;
begin
  undefine request;
  return request;
end;

function sector_lookup(t: tag_t; one: sector_t): lookup_t;
var request: lookup_t;
begin
  undefine request;
  request.prefetch := false;
  request.tag := t;
  for s: sector_t do
    request.need[s] := s = one;
  endfor;
  return request;
end;

function line_lookup(prefetch: boolean; t: tag_t): lookup_t;
var request: lookup_t;
begin
  undefine request;
  request.prefetch := prefetch;
  request.tag := t;
  for s: sector_t do
    request.need[s] := true;
  endfor;
  return request;
end;

-- The return credit is only chosen while a lookup is in the head stage. A
-- lookup is only offered when the front end is not held.
function offered(): boolean;
begin
  return !maintenance & !tag_write;
end;

ruleset credit: boolean do
  rule "cycle"
    credit | head.valid
  ==>
    cycle(false, no_lookup(), credit);
  endrule;

  ruleset t: tag_t; one: sector_t do
    rule "cycle, lookup of one sector"
      (credit | head.valid) & offered()
    ==>
      cycle(true, sector_lookup(t, one), credit);
    endrule;
  endruleset;

  -- a probe asks for the whole line
  ruleset t: tag_t; prefetch: boolean do
    rule "cycle, lookup of the line"
      (credit | head.valid) & offered()
    ==>
      cycle(true, line_lookup(prefetch, t), credit);
    endrule;
  endruleset;
endruleset;

-- L2 answers any outstanding read, in any order. The beat goes into the
-- fill buffer and is written in the next cycle at the earliest.
ruleset e: entry_t; s: sector_t; failed: boolean do
  rule "R beat"
    outstanding[e][s] & !fill[FILL_DEPTH - 1].valid
  ==>
  var i: fill_index_t;
  begin
    i := 0;
    while fill[i].valid do
      i := i + 1;
    endwhile;
    fill[i].valid := true;
    fill[i].entry := e;
    fill[i].sector := s;
    fill[i].failed := failed;
    outstanding[e][s] := false;
  endrule;
endruleset;

-- Invalidate and MBIST entry both hold the front end and drain first. The
-- tags stay as they are.

rule "invalidate command or MBIST request"
  !maintenance
==>
  maintenance := true;
endrule;

procedure clear_line_state();
begin
  for w: way_t do
    for s: sector_t do
      sector[w][s] := INVALID;
    endfor;
    undefine last_use[w];
  endfor;
  undefine lru;
end;

rule "invalidate"
  maintenance & drained()
==>
  clear_line_state();
  maintenance := false;
endrule;

-- March C- leaves every tag word zero with good parity
ruleset z: tag_t do
  rule "MBIST run and exit"
    maintenance & drained()
  ==>
    for w: way_t do
      tag[w] := z;
    endfor;
    clear_line_state();
    maintenance := false;
  endrule;
endruleset;

-- ownership

invariant "one miss entry per way"
  forall e: entry_t do forall f: entry_t do
    (e != f & miss[e].valid & miss[f].valid) -> miss[e].way != miss[f].way
  endforall endforall;

invariant "one miss entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & miss[e].valid & miss[f].valid) -> miss[e].tag != miss[f].tag
  endforall endforall;

invariant "pending sector has exactly one read"
  forall w: way_t do forall s: sector_t do
    sector[w][s] = PENDING
    -> ((exists e: entry_t do miss[e].valid & miss[e].way = w & miss[e].read[s] endexists)
        | (update.valid & update.way = w & update.request[s]))
  endforall endforall;
