-- Elsinore-GPC line requests, fills and invalidations between slices, top and walker

const
  SLICES: 2;
  CHECKS: 1;
  ENTRIES: 1;
  WALKS: 2;
  BEATS: 2;
  INVALIDATIONS: 2;
  CHECKS_IN_ALL: 3;

type
  slice_t: scalarset(SLICES);
  check_t: scalarset(CHECKS);
  entry_t: scalarset(ENTRIES);
  walk_t: scalarset(WALKS);
  line_t: enum { LINE_A, LINE_B };
  beat_t: 0 .. BEATS - 1;
  count_t: 0 .. BEATS;
  time_t: 0 .. INVALIDATIONS;
  range_t: enum { RANGE_A, RANGE_AB };
  level0_t: enum { L0_BLOCK, L0_TABLE };

  -- Table contents are versions. Every copy of table data keeps the number
  -- of invalidations accepted when it was read, and the ranges of those
  -- invalidations are kept in order, so the copy's version of any line can
  -- be told from the number alone.
  level0_r: record
    kind: level0_t;
    time: time_t;
  end;

  data_t: record
    time: time_t;
    failed: boolean;
  end;

  check_state_t: enum { CHECK_FREE, CHECK_WAIT, CHECK_DONE };

  check_r: record
    state: check_state_t;
    line: line_t;
    beat: beat_t;
    entry: entry_t;
    older: boolean;
    acked: time_t;
    must_retire: boolean;
    data: data_t;
  end;

  entry_r: record
    valid: boolean;
    line: line_t;
    stale: boolean;
    mask: array [beat_t] of boolean;
    request: boolean;
  end;

  cache_r: record
    valid: boolean;
    time: time_t;
  end;

  slice_r: record
    check: array [check_t] of check_r;
    entry: array [entry_t] of entry_r;
    cache: array [line_t] of array [beat_t] of cache_r;
    inv_busy: boolean;
    inv_seq: boolean;
    inv_done: boolean;
  end;

  walk_state_t: enum { WALK_IDLE, WALK_LEVEL0, WALK_LEVEL1, WALK_UNIFORM };

  walk_r: record
    state: walk_state_t;
    line: line_t;
    stale: boolean;
    no_install: boolean;
    forwarded: boolean;
    sent: count_t;
    level0: level0_r;
    data_time: time_t;
    failed: boolean;
  end;

  bcast_r: record
    valid: boolean;
    inv: boolean;
    line: line_t;
    beat: beat_t;
    all: boolean;
    stale: boolean;
    data: data_t;
    inv_range: range_t;
    inv_seq: boolean;
  end;

  engine_state_t: enum { ENGINE_IDLE, ENGINE_COMMAND, ENGINE_WAIT };

var
  -- Table
  table_level0: level0_t;
  history: array [1 .. INVALIDATIONS] of range_t;
  acked: time_t;

  -- Slices
  slice: array [slice_t] of slice_r;

  -- Arbiter to walker
  walk_request_valid: boolean;
  walk_request_line: line_t;

  -- Walker
  walk: array [walk_t] of walk_r;
  walk_cache_valid: boolean;
  walk_cache: level0_r;
  walker_busy: boolean;
  walker_seq: boolean;
  walker_done: boolean;

  -- Broadcast register
  bcast: bcast_r;

  -- Invalidation engine
  engine: engine_state_t;
  engine_seq: boolean;
  engine_range: range_t;
  invalidations: 0 .. INVALIDATIONS;
  accepted: 0 .. CHECKS_IN_ALL;

function in_range(r: range_t; l: line_t): boolean;
begin
  return r = RANGE_AB | l = LINE_A;
end;

function min_time(a: time_t; b: time_t): time_t;
begin
  if a < b then return a; else return b; end;
end;

-- Data read at time t is outdated for line l once an invalidation of l
-- accepted after t has been acknowledged.
function outdated(l: line_t; t: time_t; a: time_t): boolean;
begin
  for k: 1 .. INVALIDATIONS do
    if k > t & k <= a then
      if in_range(history[k], l) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_walk(w: walk_t);
begin
  undefine walk[w];
  walk[w].state := WALK_IDLE;
end;

procedure clear_entry(s: slice_t; e: entry_t);
begin
  undefine slice[s].entry[e];
  slice[s].entry[e].valid := false;
end;

procedure clear_check(s: slice_t; c: check_t);
begin
  undefine slice[s].check[c];
  slice[s].check[c].state := CHECK_FREE;
end;

procedure clear_bcast();
begin
  undefine bcast;
  bcast.valid := false;
end;

-- Start state

startstate
begin
  table_level0 := L0_BLOCK;
  undefine history;
  acked := 0;

  for s: slice_t do
    for c: check_t do
      clear_check(s, c);
    end;
    for e: entry_t do
      clear_entry(s, e);
    end;
    for l: line_t do
      for b: beat_t do
        undefine slice[s].cache[l][b];
        slice[s].cache[l][b].valid := false;
      end;
    end;
    slice[s].inv_busy := false;
    undefine slice[s].inv_seq;
    slice[s].inv_done := false;
  end;

  walk_request_valid := false;
  undefine walk_request_line;
  for w: walk_t do
    clear_walk(w);
  end;
  walk_cache_valid := false;
  undefine walk_cache;
  walker_busy := false;
  undefine walker_seq;
  walker_done := false;

  clear_bcast();

  engine := ENGINE_IDLE;
  engine_seq := false;
  undefine engine_range;
  invalidations := 0;
  accepted := 0;
end;

-- Check acceptance

ruleset s: slice_t; c: check_t; l: line_t; b: beat_t do
  rule "accept check"
    slice[s].check[c].state = CHECK_FREE & accepted < CHECKS_IN_ALL
  ==>
  var joined: boolean;
  var allocated: boolean;
  begin
    alias k: slice[s].check[c] do
      k.line := l;
      k.beat := b;
      k.older := false;
      k.must_retire := false;
      k.acked := acked;

      if slice[s].cache[l][b].valid then
        k.state := CHECK_DONE;
        k.data.time := slice[s].cache[l][b].time;
        k.data.failed := false;
      else
        -- Join only a fresh entry that has seen no beat
        joined := false;
        for e: entry_t do
          alias n: slice[s].entry[e] do
            if !joined & n.valid & n.line = l & !n.stale
               & forall i: beat_t do !n.mask[i] end then
              k.entry := e;
              joined := true;
            end;
          end;
        end;

        allocated := false;
        if !joined then
          for e: entry_t do
            alias n: slice[s].entry[e] do
              if !allocated & !n.valid then
                n.valid := true;
                n.line := l;
                n.stale := false;
                for i: beat_t do
                  n.mask[i] := false;
                end;
                n.request := true;
                k.entry := e;
                allocated := true;
              end;
            end;
          end;
        end;

        -- Credits hold back a check that finds no line entry
        if !joined & !allocated then
          clear_check(s, c);
        else
          k.state := CHECK_WAIT;
        end;
      end;
      if k.state != CHECK_FREE then
        accepted := accepted + 1;
      end;
    end;
  end;
end;

-- Verdict handshake

ruleset s: slice_t; c: check_t do
  rule "retire check"
    slice[s].check[c].state = CHECK_DONE
  ==>
  begin
    alias k: slice[s].check[c] do
      if !k.data.failed then
        assert !outdated(k.line, k.data.time, k.acked) "check used table data older than an acknowledged invalidation";
      end;
    end;
    clear_check(s, c);
  end;
end;

-- Miss request to the arbiter and walker

ruleset s: slice_t; e: entry_t do
  rule "send line request"
    slice[s].entry[e].valid & slice[s].entry[e].request & !walk_request_valid
  ==>
  begin
    walk_request_valid := true;
    walk_request_line := slice[s].entry[e].line;
    slice[s].entry[e].request := false;
  end;
end;

-- Slice done flag

ruleset s: slice_t do
  rule "slice invalidation done"
    slice[s].inv_busy
    & forall c: check_t do slice[s].check[c].state = CHECK_FREE | !slice[s].check[c].older end
  ==>
  begin
    slice[s].inv_done := slice[s].inv_seq;
    slice[s].inv_busy := false;
  end;
end;

-- Walker intake, merge and walk-cache lookup

rule "walker takes line request"
  walk_request_valid
  & (exists w: walk_t do walk[w].state = WALK_IDLE end
     | exists w: walk_t do
         walk[w].state != WALK_IDLE & walk[w].line = walk_request_line
         & !walk[w].stale & !walk[w].forwarded
       end)
==>
var merged: boolean;
var started: boolean;
begin
  merged := false;
  for w: walk_t do
    if !merged & walk[w].state != WALK_IDLE & walk[w].line = walk_request_line
       & !walk[w].stale & !walk[w].forwarded then
      merged := true;
    end;
  end;

  started := false;
  if !merged then
    for w: walk_t do
      if !started & walk[w].state = WALK_IDLE then
        started := true;
        alias k: walk[w] do
          k.line := walk_request_line;
          k.stale := false;
          k.no_install := false;
          k.forwarded := false;
          k.sent := 0;
          k.failed := false;
          if walk_cache_valid then
            if walk_cache.kind = L0_BLOCK then
              k.state := WALK_UNIFORM;
              k.data_time := walk_cache.time;
            else
              k.state := WALK_LEVEL1;
              k.data_time := min_time(walk_cache.time, invalidations);
            end;
          else
            -- Level-0 read samples the table when it is issued
            k.state := WALK_LEVEL0;
            k.level0.kind := table_level0;
            k.level0.time := invalidations;
          end;
        end;
      end;
    end;
  end;

  walk_request_valid := false;
  undefine walk_request_line;
end;

-- Level-0 read returns

ruleset w: walk_t; fail: boolean do
  rule "level-0 beat returns"
    walk[w].state = WALK_LEVEL0
  ==>
  begin
    alias k: walk[w] do
      if fail then
        k.failed := true;
        k.state := WALK_UNIFORM;
        k.data_time := k.level0.time;
        undefine k.level0;
      else
        -- Walk-cache install at once, since its queue is cleared with the cache
        if !k.no_install then
          walk_cache_valid := true;
          walk_cache := k.level0;
        end;
        if k.level0.kind = L0_BLOCK then
          k.state := WALK_UNIFORM;
          k.data_time := k.level0.time;
        else
          k.state := WALK_LEVEL1;
          k.data_time := min_time(k.level0.time, invalidations);
        end;
        undefine k.level0;
      end;
    end;
  end;
end;

-- Fill stream

ruleset w: walk_t do
  rule "uniform fill beat"
    walk[w].state = WALK_UNIFORM & !bcast.valid
  ==>
  begin
    alias k: walk[w] do
      bcast.valid := true;
      bcast.inv := false;
      bcast.line := k.line;
      bcast.beat := 0;
      bcast.all := true;
      bcast.stale := k.stale;
      bcast.data.time := k.data_time;
      bcast.data.failed := k.failed;
    end;
    clear_walk(w);
  end;
end;

ruleset w: walk_t do
  rule "level-1 fill beat"
    walk[w].state = WALK_LEVEL1 & !bcast.valid
  ==>
  begin
    alias k: walk[w] do
      bcast.valid := true;
      bcast.inv := false;
      bcast.line := k.line;
      bcast.beat := k.sent;
      bcast.all := false;
      bcast.stale := k.stale;
      bcast.data.time := k.data_time;
      bcast.data.failed := false;
      k.forwarded := true;
      k.sent := k.sent + 1;
      if k.sent = BEATS then
        clear_walk(w);
      end;
    end;
  end;
end;

-- Broadcast to every slice in one cycle

procedure slice_command(s: slice_t);
begin
  alias v: slice[s] do
    if v.inv_busy then
      error "invalidation command while the previous one is open";
    end;
    v.inv_busy := true;
    v.inv_seq := bcast.inv_seq;
    for l: line_t do
      if in_range(bcast.inv_range, l) then
        for b: beat_t do
          undefine v.cache[l][b];
          v.cache[l][b].valid := false;
        end;
      end;
    end;
    for e: entry_t do
      if v.entry[e].valid & in_range(bcast.inv_range, v.entry[e].line) then
        v.entry[e].stale := true;
      end;
    end;
    -- Resolved checks stand for the pipeline and verdict queue
    for c: check_t do
      alias k: v.check[c] do
        if k.state = CHECK_DONE then
          k.older := true;
        elsif k.state = CHECK_WAIT & in_range(bcast.inv_range, k.line) then
          k.older := true;
        end;
      end;
    end;
  end;
end;

procedure slice_beat(s: slice_t);
var full: boolean;
begin
  alias v: slice[s] do
    for e: entry_t do
      alias n: v.entry[e] do
        if n.valid & n.line = bcast.line & (n.stale | !bcast.stale) then
          for b: beat_t do
            if bcast.all | b = bcast.beat then
              n.mask[b] := true;
            end;
          end;
          for c: check_t do
            alias k: v.check[c] do
              if k.state = CHECK_WAIT & k.entry = e & (bcast.all | k.beat = bcast.beat) then
                k.state := CHECK_DONE;
                k.data := bcast.data;
                undefine k.entry;
                -- Install at once, since the command clears a queued install too
                if !bcast.stale & !bcast.data.failed then
                  v.cache[k.line][k.beat].valid := true;
                  v.cache[k.line][k.beat].time := bcast.data.time;
                end;
              end;
            end;
          end;
          full := forall b: beat_t do n.mask[b] end;
          if full then
            for c: check_t do
              if v.check[c].state = CHECK_WAIT & v.check[c].entry = e then
                error "line entry freed with a check still waiting";
              end;
            end;
            clear_entry(s, e);
          end;
        end;
      end;
    end;
  end;
end;

rule "broadcast"
  bcast.valid
==>
begin
  for s: slice_t do
    if bcast.inv then
      slice_command(s);
    else
      slice_beat(s);
    end;
  end;
  clear_bcast();
end;

-- Invalidation engine

ruleset r: range_t; kind: level0_t do
  rule "software changes the table and invalidates"
    engine = ENGINE_IDLE & invalidations < INVALIDATIONS
  ==>
  begin
    table_level0 := kind;
    for s: slice_t do
      for c: check_t do
        alias k: slice[s].check[c] do
          if k.state != CHECK_FREE & in_range(r, k.line) then
            k.must_retire := true;
          end;
        end;
      end;
    end;
    invalidations := invalidations + 1;
    history[invalidations] := r;
    engine_seq := !engine_seq;
    engine_range := r;
    engine := ENGINE_COMMAND;
  end;
end;

-- The walker marks its walks in the same cycle as the command enters its
-- fill stream, so no stale beat runs ahead of the command.
rule "walker takes invalidation command"
  engine = ENGINE_COMMAND & !bcast.valid
==>
begin
  if walker_busy then
    error "walker command while the previous one is open";
  end;
  for w: walk_t do
    alias k: walk[w] do
      if k.state != WALK_IDLE then
        k.no_install := true;
        if in_range(engine_range, k.line) then
          k.stale := true;
        end;
      end;
    end;
  end;
  walk_cache_valid := false;
  undefine walk_cache;
  walker_busy := true;
  walker_seq := engine_seq;

  bcast.valid := true;
  bcast.inv := true;
  bcast.inv_range := engine_range;
  bcast.inv_seq := engine_seq;
  engine := ENGINE_WAIT;
end;

rule "walker invalidation done"
  walker_busy
  & forall w: walk_t do walk[w].state = WALK_IDLE | !walk[w].stale end
==>
begin
  walker_done := walker_seq;
  walker_busy := false;
end;

rule "acknowledge"
  engine = ENGINE_WAIT
  & walker_done = engine_seq
  & forall s: slice_t do slice[s].inv_done = engine_seq end
==>
begin
  for s: slice_t do
    for c: check_t do
      if slice[s].check[c].state != CHECK_FREE & slice[s].check[c].must_retire then
        error "older check in range still live at the acknowledgement";
      end;
    end;
  end;
  acked := invalidations;
  undefine engine_range;
  engine := ENGINE_IDLE;
end;

-- Properties

invariant "no done flag before the command"
  engine != ENGINE_COMMAND
  | (walker_done != engine_seq & forall s: slice_t do slice[s].inv_done != engine_seq end);

invariant "no outdated descriptor cached"
  forall s: slice_t do forall l: line_t do forall b: beat_t do
    !slice[s].cache[l][b].valid | !outdated(l, slice[s].cache[l][b].time, acked)
  end end end;

-- Checks and invalidations are bounded and no rule undoes progress, so
-- every run ends. The verifier flags a state with no enabled rule, and
-- this rule keeps only the quiet end states from being flagged.
rule "quiet"
  engine = ENGINE_IDLE
  & forall s: slice_t do forall c: check_t do slice[s].check[c].state = CHECK_FREE end end
==>
begin
end;
