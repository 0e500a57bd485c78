-- Elsinore-GPC check slice pipeline, one rule firing a clock edge

const
  PENDING: 2;
  LINES: 2;
  QUEUE: 2;
  WALKS: 2;
  INVALIDATIONS: 1;
  CHECKS_IN_ALL: 2;
  OTHER_WALKS: 1;

type
  pending_t: 0 .. PENDING - 1;
  entry_t: 0 .. LINES - 1;
  queue_t: 0 .. QUEUE - 1;
  walk_t: 0 .. WALKS - 1;
  desc_t: 0 .. 1;
  time_t: 0 .. INVALIDATIONS;
  range_t: enum { RANGE_DESC0, RANGE_LINE };
  op_t: enum { OP_EMPTY, OP_LOOKUP, OP_VERDICT, OP_TAG_READ, OP_INSTALL_WRITE };

  -- A check carries its table data version and what the ordering rules
  -- ask of it.
  check_r: record
    desc: desc_t;
    acked: time_t;
    older: boolean;
    must_retire: boolean;
    resolved: boolean;
    time: time_t;
    failed: boolean;
  end;

  stage_r: record
    op: op_t;
    check: check_r;
    pending: pending_t;
    install_desc: desc_t;
    install_time: time_t;
    install_seen: 0 .. INVALIDATIONS;
  end;

  pending_r: record
    valid: boolean;
    entry: entry_t;
    issued: boolean;
    check: check_r;
  end;

  entry_r: record
    valid: boolean;
    stale: boolean;
    mask: array [desc_t] of boolean;
    request: boolean;
  end;

  cache_r: record
    valid: boolean;
    time: time_t;
  end;

  install_r: record
    valid: boolean;
    desc: desc_t;
    time: time_t;
  end;

  verdict_r: record
    valid: boolean;
    check: check_r;
  end;

  walk_r: record
    valid: boolean;
    stale: boolean;
    uniform: boolean;
    sent: array [desc_t] of boolean;
    time: time_t;
  end;

  bcast_kind_t: enum { BCAST_NONE, BCAST_INV, BCAST_BEAT };

  bcast_r: record
    kind: bcast_kind_t;
    desc: desc_t;
    all: boolean;
    stale: boolean;
    failed: boolean;
    time: time_t;
    inv_range: range_t;
    inv_seq: boolean;
  end;

var
  -- Slice
  req_ready: boolean;
  stage: array [0 .. 2] of stage_r;
  s1_hit: boolean;
  s1_hit_time: time_t;
  s3: verdict_r;
  queue: array [queue_t] of verdict_r;
  pending: array [pending_t] of pending_r;
  entry: array [entry_t] of entry_r;
  cache: array [desc_t] of cache_r;
  install: install_r;
  miss_valid: boolean;
  beat: bcast_r;
  inv_busy: boolean;
  inv_seq: boolean;
  inv_done: boolean;
  commands_seen: 0 .. INVALIDATIONS;

  -- Walker and top
  walk: array [walk_t] of walk_r;
  other_walks: 0 .. OTHER_WALKS;
  engine_busy: boolean;
  engine_sent: boolean;
  engine_seq: boolean;
  engine_range: range_t;
  history: array [1 .. INVALIDATIONS] of range_t;
  invalidations: 0 .. INVALIDATIONS;
  acked: time_t;
  accepted: 0 .. CHECKS_IN_ALL;
  quiet_toggle: boolean;

function in_range(r: range_t; d: desc_t): boolean;
begin
  return r = RANGE_LINE | d = 0;
end;

function outdated(d: desc_t; t: time_t; a: time_t): boolean;
begin
  for k: 1 .. INVALIDATIONS do
    if k > t & k <= a then
      if in_range(history[k], d) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure empty_stage(var x: stage_r);
begin
  undefine x;
  x.op := OP_EMPTY;
end;

procedure empty_verdict(var x: verdict_r);
begin
  undefine x;
  x.valid := false;
end;

procedure retire(c: check_r);
begin
  if !c.failed then
    assert !outdated(c.desc, c.time, c.acked) "check used table data older than an acknowledged invalidation";
  end;
end;

function checks_in_flight(): 0 .. 4;
var n: 0 .. 4;
begin
  n := 0;
  for i: 0 .. 2 do
    if stage[i].op = OP_LOOKUP | stage[i].op = OP_VERDICT then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Start state

startstate
begin
  req_ready := false;
  for i: 0 .. 2 do
    empty_stage(stage[i]);
  end;
  s1_hit := false;
  undefine s1_hit_time;
  empty_verdict(s3);
  for q: queue_t do
    empty_verdict(queue[q]);
  end;
  for p: pending_t do
    undefine pending[p];
    pending[p].valid := false;
  end;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for d: desc_t do
    undefine cache[d];
    cache[d].valid := false;
  end;
  undefine install;
  install.valid := false;
  miss_valid := false;
  undefine beat;
  beat.kind := BCAST_NONE;
  inv_busy := false;
  undefine inv_seq;
  inv_done := false;
  commands_seen := 0;

  for w: walk_t do
    undefine walk[w];
    walk[w].valid := false;
  end;
  other_walks := 0;
  engine_busy := false;
  engine_sent := false;
  engine_seq := false;
  undefine engine_range;
  undefine history;
  invalidations := 0;
  acked := 0;
  accepted := 0;
  quiet_toggle := false;
end;

-- Walker: start a walk for the slice's request or another slice's

function mergeable(): boolean;
begin
  return exists w: walk_t do
    walk[w].valid & !walk[w].stale & !walk[w].sent[0] & !walk[w].sent[1]
  end;
end;

procedure start_walk(uniform: boolean);
var started: boolean;
begin
  started := false;
  for w: walk_t do
    if !started & !walk[w].valid then
      started := true;
      walk[w].valid := true;
      walk[w].stale := false;
      walk[w].uniform := uniform;
      walk[w].sent[0] := false;
      walk[w].sent[1] := false;
      -- Reads sample the table when they are issued
      walk[w].time := invalidations;
    end;
  end;
  assert started "walk started with no free walk";
end;

ruleset uniform: boolean do
  rule "another slice starts a walk of the line"
    other_walks < OTHER_WALKS & exists w: walk_t do !walk[w].valid end & !mergeable()
  ==>
  begin
    other_walks := other_walks + 1;
    start_walk(uniform);
  end;
end;

-- Software changes the table and invalidates

ruleset r: range_t do
  rule "invalidation accepted"
    !engine_busy & invalidations < INVALIDATIONS
  ==>
  begin
    invalidations := invalidations + 1;
    history[invalidations] := r;
    engine_busy := true;
    engine_sent := false;
    engine_seq := !engine_seq;
    engine_range := r;

    -- Ghost marks for the ordering check
    for i: 0 .. 2 do
      if stage[i].op = OP_LOOKUP then
        if in_range(r, stage[i].check.desc) then
          stage[i].check.must_retire := true;
        end;
      end;
    end;
    for p: pending_t do
      if pending[p].valid & in_range(r, pending[p].check.desc) then
        pending[p].check.must_retire := true;
      end;
    end;
    for q: queue_t do
      if queue[q].valid & in_range(r, queue[q].check.desc) then
        queue[q].check.must_retire := true;
      end;
    end;
    if s3.valid & in_range(r, s3.check.desc) then
      s3.check.must_retire := true;
    end;
  end;
end;

rule "acknowledge"
  engine_busy & engine_sent & inv_done = engine_seq
  & forall w: walk_t do !walk[w].valid | !walk[w].stale end
==>
begin
  for i: 0 .. 2 do
    if stage[i].op = OP_LOOKUP then
      assert !stage[i].check.must_retire "older check in range still live at the acknowledgement";
    end;
  end;
  for p: pending_t do
    assert !pending[p].valid | !pending[p].check.must_retire "older check in range still live at the acknowledgement";
  end;
  for q: queue_t do
    assert !queue[q].valid | !queue[q].check.must_retire "older check in range still live at the acknowledgement";
  end;
  assert !s3.valid | !s3.check.must_retire "older check in range still live at the acknowledgement";
  acked := invalidations;
  engine_busy := false;
  undefine engine_range;
end;

-- One clock edge of the slice. The inputs of the cycle are the check
-- port, the verdict ready and the next broadcast item.

ruleset port: 0 .. 2; vrd_ready: boolean; source: 0 .. WALKS + 1; failed: boolean; uniform: boolean do
  rule "clock"
    (port = 0 | (req_ready & accepted < CHECKS_IN_ALL))
    & (source = 0 | (source = WALKS + 1 & engine_busy & !engine_sent)
       | (source >= 1 & source <= WALKS & walk[source - 1].valid))
    & (!failed | (source >= 1 & source <= WALKS))
    & (!uniform | miss_valid)
  ==>
  var old_s0: stage_r;
  var next_s0: stage_r;
  var next_beat: bcast_r;
  var leaving: check_r;
  var leaving_valid: boolean;
  var by_beat: array [0 .. 2] of boolean;
  var joined: boolean;
  var allocated: boolean;
  var placed: boolean;
  var new_entry: entry_t;
  var new_pending: pending_t;
  var found: boolean;
  var d: desc_t;
  var n: 0 .. 4;
  var free_pending: 0 .. PENDING;
  var free_entries: 0 .. LINES;
  var free_queue: 0 .. QUEUE + 1;
  var is_inv: boolean;
  var is_beat: boolean;
  begin
    is_inv := beat.kind = BCAST_INV;
    is_beat := beat.kind = BCAST_BEAT;

    -- Verdict port handshake
    if s3.valid & vrd_ready then
      retire(s3.check);
      empty_verdict(s3);
    end;

    -- Beat compare in S0 to S2, where a cache hit in S1 wins
    for i: 0 .. 2 do
      by_beat[i] := false;
      if is_beat & !beat.stale & stage[i].op = OP_LOOKUP & !stage[i].check.resolved
         & !(i = 1 & s1_hit) & (beat.all | beat.desc = stage[i].check.desc) then
        stage[i].check.resolved := true;
        stage[i].check.time := beat.time;
        stage[i].check.failed := beat.failed;
        by_beat[i] := true;
      end;
    end;

    -- Cache hit in S1
    if stage[1].op = OP_LOOKUP & s1_hit & !stage[1].check.resolved then
      stage[1].check.resolved := true;
      stage[1].check.time := s1_hit_time;
      stage[1].check.failed := false;
    end;

    -- S2 result
    leaving_valid := false;
    undefine leaving;
    if stage[2].op = OP_VERDICT then
      leaving := pending[stage[2].pending].check;
      leaving_valid := true;
      undefine pending[stage[2].pending];
      pending[stage[2].pending].valid := false;
    elsif stage[2].op = OP_LOOKUP & stage[2].check.resolved then
      leaving := stage[2].check;
      leaving_valid := true;
    elsif stage[2].op = OP_LOOKUP then
      -- Coalescing loop: join a fresh entry with no beat received
      joined := false;
      undefine new_entry;
      for e: entry_t do
        if !joined & entry[e].valid & !entry[e].stale & !entry[e].mask[0] & !entry[e].mask[1] then
          joined := true;
          new_entry := e;
        end;
      end;
      allocated := false;
      if !joined then
        for e: entry_t do
          if !allocated & !entry[e].valid then
            allocated := true;
            new_entry := e;
            entry[e].valid := true;
            entry[e].stale := false;
            entry[e].mask[0] := false;
            entry[e].mask[1] := false;
            entry[e].request := true;
          end;
        end;
      end;
      assert joined | allocated "miss found no line entry";
      found := false;
      undefine new_pending;
      for p: pending_t do
        if !found & !pending[p].valid then
          found := true;
          new_pending := p;
        end;
      end;
      assert found "miss found no pending entry";
      pending[new_pending].valid := true;
      pending[new_pending].entry := new_entry;
      pending[new_pending].issued := false;
      pending[new_pending].check := stage[2].check;
    end;

    -- Verdict queue and S3, with a bypass past the empty queue
    if !s3.valid then
      if queue[0].valid then
        s3 := queue[0];
        for q: queue_t do
          if q < QUEUE - 1 then
            queue[q] := queue[q + 1];
          end;
        end;
        empty_verdict(queue[QUEUE - 1]);
      elsif leaving_valid then
        s3.valid := true;
        s3.check := leaving;
        leaving_valid := false;
      end;
    end;
    if leaving_valid then
      placed := false;
      for q: queue_t do
        if !placed & !queue[q].valid then
          placed := true;
          queue[q].valid := true;
          queue[q].check := leaving;
        end;
      end;
      assert placed "verdict found no queue slot";
    end;

    -- Fill beat in the line entries and pending entries
    if is_beat then
      for e: entry_t do
        if entry[e].valid & (entry[e].stale | !beat.stale) then
          for p: pending_t do
            if pending[p].valid & pending[p].entry = e & !pending[p].check.resolved
               & (beat.all | beat.desc = pending[p].check.desc) then
              pending[p].check.resolved := true;
              pending[p].check.time := beat.time;
              pending[p].check.failed := beat.failed;
              -- Install what resolved a check if there is room
              if !beat.stale & !beat.failed & !install.valid then
                install.valid := true;
                install.desc := pending[p].check.desc;
                install.time := beat.time;
              end;
            end;
          end;
          for x: desc_t do
            if beat.all | beat.desc = x then
              entry[e].mask[x] := true;
            end;
          end;
          if entry[e].mask[0] & entry[e].mask[1] then
            for p: pending_t do
              if pending[p].valid & pending[p].entry = e & !pending[p].check.resolved then
                error "line entry freed with a check still waiting";
              end;
            end;
            undefine entry[e];
            entry[e].valid := false;
          end;
        end;
      end;
      for i: 0 .. 2 do
        if by_beat[i] & !beat.failed & !install.valid then
          install.valid := true;
          install.desc := stage[i].check.desc;
          install.time := beat.time;
        end;
      end;
    end;

    -- SRAM and valid bits read at the end of S0, before this edge writes them
    if stage[0].op = OP_LOOKUP then
      s1_hit := cache[stage[0].check.desc].valid;
      if s1_hit then
        s1_hit_time := cache[stage[0].check.desc].time;
      else
        undefine s1_hit_time;
      end;
    else
      s1_hit := false;
      undefine s1_hit_time;
    end;

    -- Install write, unless an invalidation came after its tag read
    if stage[0].op = OP_INSTALL_WRITE & !is_inv then
      assert stage[0].install_seen = commands_seen "install writes after an invalidation that followed its tag read";
      cache[stage[0].install_desc].valid := true;
      cache[stage[0].install_desc].time := stage[0].install_time;
    end;

    -- Invalidation command
    if is_inv then
      assert !inv_busy "invalidation command while the previous one is open";
      inv_busy := true;
      inv_seq := beat.inv_seq;
      commands_seen := commands_seen + 1;
      for x: desc_t do
        if in_range(beat.inv_range, x) then
          undefine cache[x];
          cache[x].valid := false;
        end;
      end;
      undefine install;
      install.valid := false;
      for e: entry_t do
        if entry[e].valid then
          entry[e].stale := true;
        end;
      end;
      for i: 0 .. 2 do
        if stage[i].op = OP_LOOKUP then
          stage[i].check.older := true;
        elsif stage[i].op = OP_VERDICT then
          pending[stage[i].pending].check.older := true;
        end;
      end;
      for p: pending_t do
        if pending[p].valid & in_range(beat.inv_range, pending[p].check.desc) then
          pending[p].check.older := true;
        end;
      end;
      for q: queue_t do
        if queue[q].valid then
          queue[q].check.older := true;
        end;
      end;
      if s3.valid then
        s3.check.older := true;
      end;
    end;

    -- Pipeline advance
    old_s0 := stage[0];
    stage[2] := stage[1];
    stage[1] := stage[0];
    empty_stage(stage[0]);
    for i: 1 .. 2 do
      if stage[i].op = OP_TAG_READ | stage[i].op = OP_INSTALL_WRITE then
        empty_stage(stage[i]);
      end;
    end;

    free_pending := 0;
    for p: pending_t do
      if !pending[p].valid then
        free_pending := free_pending + 1;
      end;
    end;
    free_entries := 0;
    for e: entry_t do
      if !entry[e].valid then
        free_entries := free_entries + 1;
      end;
    end;
    free_queue := 0;
    for q: queue_t do
      if !queue[q].valid then
        free_queue := free_queue + 1;
      end;
    end;
    if !s3.valid then
      free_queue := free_queue + 1;
    end;

    -- Next S0 from the port, or an internal op when ready was low
    undefine next_s0;
    next_s0.op := OP_EMPTY;
    if req_ready & port != 0 then
      accepted := accepted + 1;
      next_s0.op := OP_LOOKUP;
      next_s0.check.desc := port - 1;
      next_s0.check.acked := acked;
      next_s0.check.older := false;
      next_s0.check.must_retire := false;
      next_s0.check.resolved := false;
    elsif !req_ready then
      if old_s0.op = OP_TAG_READ then
        if !is_inv then
          next_s0.op := OP_INSTALL_WRITE;
          next_s0.install_desc := old_s0.install_desc;
          next_s0.install_time := old_s0.install_time;
          next_s0.install_seen := old_s0.install_seen;
        end;
      else
        found := false;
        if free_queue > checks_in_flight() then
          for p: pending_t do
            if !found & pending[p].valid & pending[p].check.resolved & !pending[p].issued then
              found := true;
              pending[p].issued := true;
              next_s0.op := OP_VERDICT;
              next_s0.pending := p;
            end;
          end;
        end;
        if !found & install.valid & old_s0.op != OP_INSTALL_WRITE then
          next_s0.op := OP_TAG_READ;
          next_s0.install_desc := install.desc;
          next_s0.install_time := install.time;
          next_s0.install_seen := commands_seen;
          undefine install;
          install.valid := false;
        end;
      end;
    end;
    stage[0] := next_s0;

    -- Registered ready from credits and internal demand
    n := checks_in_flight();
    req_ready := free_pending > n & free_entries > n & free_queue > n
                 & stage[0].op != OP_TAG_READ
                 & !(exists p: pending_t do
                       pending[p].valid & pending[p].check.resolved & !pending[p].issued
                     end)
                 & !(install.valid & stage[0].op != OP_INSTALL_WRITE);

    -- Done flag
    if inv_busy
       & !(exists i: 0 .. 2 do stage[i].op = OP_LOOKUP & stage[i].check.older end)
       & !(exists p: pending_t do pending[p].valid & pending[p].check.older end)
       & !(exists q: queue_t do queue[q].valid & queue[q].check.older end)
       & !(s3.valid & s3.check.older) then
      inv_done := inv_seq;
      inv_busy := false;
      undefine inv_seq;
    end;

    -- Miss port, one request at a time
    if miss_valid then
      if mergeable() then
        miss_valid := false;
      elsif exists w: walk_t do !walk[w].valid end then
        miss_valid := false;
        start_walk(uniform);
      end;
    end;
    if !miss_valid then
      for e: entry_t do
        if !miss_valid & entry[e].valid & entry[e].request then
          entry[e].request := false;
          miss_valid := true;
        end;
      end;
    end;

    -- Next broadcast item from the walker's fill stream
    undefine next_beat;
    next_beat.kind := BCAST_NONE;
    if source = WALKS + 1 then
      -- The walker marks its walks as the command enters the stream
      for w: walk_t do
        if walk[w].valid then
          walk[w].stale := true;
        end;
      end;
      next_beat.kind := BCAST_INV;
      next_beat.inv_range := engine_range;
      next_beat.inv_seq := engine_seq;
      engine_sent := true;
    elsif source >= 1 then
      alias k: walk[source - 1] do
        next_beat.kind := BCAST_BEAT;
        next_beat.stale := k.stale;
        next_beat.failed := failed;
        next_beat.time := k.time;
        if k.uniform then
          next_beat.all := true;
          next_beat.desc := 0;
          undefine k;
          k.valid := false;
        else
          next_beat.all := false;
          if !k.sent[0] then
            d := 0;
          else
            d := 1;
          end;
          next_beat.desc := d;
          k.sent[d] := true;
          if k.sent[0] & k.sent[1] then
            undefine k;
            k.valid := false;
          end;
        end;
      end;
    end;
    beat := next_beat;
  end;
end;

-- Properties

invariant "no outdated descriptor cached"
  forall x: desc_t do !cache[x].valid | !outdated(x, cache[x].time, acked) end;

-- Every run ends in a state that no clock input changes. The verifier
-- flags such a state as a deadlock, and this rule keeps the quiet end
-- state from being flagged, so a check that never gets its verdict or an
-- invalidation never acknowledged is reported.
rule "quiet"
  !engine_busy & accepted = CHECKS_IN_ALL & invalidations = INVALIDATIONS
  & forall i: 0 .. 2 do stage[i].op = OP_EMPTY end
  & forall p: pending_t do !pending[p].valid end
  & forall q: queue_t do !queue[q].valid end
  & !s3.valid
  & forall w: walk_t do !walk[w].valid end
==>
begin
  quiet_toggle := !quiet_toggle;
end;
