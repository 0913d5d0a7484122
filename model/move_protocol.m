-- Range moves between the engine and the lower MACs, one message at a time

-- Tags, range length and queue are scaled down from 255, 2048 and 9. The pass has one move, whose entry holds
-- the move-in request until it takes T, so the request buffer has one place. One client and one
-- TID send sequence numbers 0 to MSDUS - 1 in order, so ranges split only on a link change or the length limit.
const
  LINKS: 3;
  MSDUS: 4;
  TAGS: 3;
  RANGE_LIMIT: 2;
  QUEUE_DEPTH: 3;
  MOVEIN_DEPTH: 1;
  MAC_DEPTH: MSDUS + 1;
  CPL_DEPTH: MSDUS + 1;
  EFFECT_DEPTH: 2 * MSDUS;

type
  link_t: 0..LINKS-1;
  seq_t: 0..MSDUS-1;
  count_t: 0..MSDUS;
  tag_t: 0..TAGS;
  ring_t: 0..TAGS-1;
  live_t: 0..TAGS;

  kind_t: enum { ASSIGN, MOVE_OUT, MOVE_IN };
  record_t: record
    kind: kind_t;
    first: seq_t;
    count: count_t;
    link: link_t;
    tag: tag_t;
  end;
  stream_t: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of record_t;
  end;

  status_t: enum { DELIVERED, FAILED, MOVED, MOVE_END };
  completion_t: record
    status: status_t;
    seq: seq_t;
    count: count_t;
    dest: link_t;
    tag: tag_t;
  end;
  completion_stream_t: record
    count: 0..CPL_DEPTH;
    slot: array [0..CPL_DEPTH-1] of completion_t;
  end;

  entry_kind_t: enum { MSDU, GIVE_UP };
  mac_entry_t: record
    kind: entry_kind_t;
    seq: seq_t;
    count: count_t;
    sent: count_t;
    started: boolean;
    dest: link_t;
    tag: tag_t;
  end;
  mac_t: record
    count: 0..MAC_DEPTH;
    entry: array [0..MAC_DEPTH-1] of mac_entry_t;
  end;

  range_t: record
    first: seq_t;
    count: count_t;
    tag: tag_t;
  end;

  effect_kind_t: enum { DRAIN, MOVE };
  effect_t: record
    kind: effect_kind_t;
    link: link_t;
    dest: link_t;
  end;

  request_t: record
    dest: link_t;
    first: seq_t;
    count: count_t;
  end;
  request_buffer_t: record
    count: 0..MOVEIN_DEPTH;
    slot: array [0..MOVEIN_DEPTH-1] of request_t;
  end;

  where_t: enum { AT_HOST, ON_LINK, HANDED_OVER, DONE };
  msdu_t: record
    where: where_t;
    link: link_t;
    sent_on: link_t;
    moved: boolean;
  end;

  pass_t: enum { WAITING, ACTIVE, LOADED, FINISHED };

var
  -- ghost state of every MSDU
  next_seq: 0..MSDUS;
  msdus: array [seq_t] of msdu_t;

  -- streams
  asg: array [link_t] of stream_t;
  cpl: array [link_t] of completion_stream_t;
  mac: array [link_t] of mac_t;

  -- loop and completion effects
  in_flight: array [link_t] of count_t;
  backlog: array [link_t] of count_t;
  effect_count: 0..EFFECT_DEPTH;
  effects: array [0..EFFECT_DEPTH-1] of effect_t;

  -- range tracking
  open: array [link_t] of range_t;
  memory: array [link_t] of array [ring_t] of range_t;
  oldest: array [link_t] of ring_t;
  live: array [link_t] of live_t;

  -- moves
  degraded: array [link_t] of boolean;
  pass: pass_t;
  pass_link: link_t;
  entry: range_t;
  moving: array [link_t] of boolean;
  moving_dest: array [link_t] of link_t;
  moved_count: array [link_t] of count_t;
  requests: array [link_t] of request_buffer_t;

-- stream helpers

procedure push_record(k: link_t; r: record_t);
begin
  assert asg[k].count < QUEUE_DEPTH "output queue overflow";
  asg[k].slot[asg[k].count] := r;
  asg[k].count := asg[k].count + 1;
end;

procedure pop_record(k: link_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < asg[k].count then
      asg[k].slot[i] := asg[k].slot[i + 1];
    end;
  end;
  asg[k].count := asg[k].count - 1;
  undefine asg[k].slot[asg[k].count];
end;

procedure push_completion(k: link_t; c: completion_t);
begin
  assert cpl[k].count < CPL_DEPTH "completion stream overflow";
  cpl[k].slot[cpl[k].count] := c;
  cpl[k].count := cpl[k].count + 1;
end;

procedure pop_completion(k: link_t);
begin
  for i := 0 to CPL_DEPTH - 2 do
    if i + 1 < cpl[k].count then
      cpl[k].slot[i] := cpl[k].slot[i + 1];
    end;
  end;
  cpl[k].count := cpl[k].count - 1;
  undefine cpl[k].slot[cpl[k].count];
end;

procedure remove_entry(k: link_t; position: 0..MAC_DEPTH-1);
begin
  for i := 0 to MAC_DEPTH - 2 do
    if i >= position & i + 1 < mac[k].count then
      mac[k].entry[i] := mac[k].entry[i + 1];
    end;
  end;
  mac[k].count := mac[k].count - 1;
  undefine mac[k].entry[mac[k].count];
end;

procedure push_effect(kind: effect_kind_t; k: link_t; d: link_t);
begin
  assert effect_count < EFFECT_DEPTH "effect queue overflow";
  effects[effect_count].kind := kind;
  effects[effect_count].link := k;
  if kind = MOVE then
    effects[effect_count].dest := d;
  end;
  effect_count := effect_count + 1;
end;

-- range tracking

function allocate(k: link_t): tag_t;
var tag: tag_t;
begin
  if live[k] = TAGS then
    return TAGS;
  end;
  tag := (oldest[k] + live[k]) % TAGS;
  live[k] := live[k] + 1;
  return tag;
end;

procedure close_open(k: link_t);
begin
  if open[k].count > 0 & open[k].tag != TAGS then
    assert isundefined(memory[k][open[k].tag].count) "live range record overwritten";
    memory[k][open[k].tag] := open[k];
  end;
end;

procedure retire(k: link_t; tag: tag_t);
var distance: 0..TAGS;
begin
  if tag != TAGS & live[k] > 0 then
    distance := (tag + TAGS - oldest[k]) % TAGS;
    if distance > 0 & distance < live[k] then
      for i := 0 to TAGS - 1 do
        if i < distance then
          undefine memory[k][(oldest[k] + i) % TAGS];
        end;
      end;
      oldest[k] := tag;
      live[k] := live[k] - distance;
    end;
  end;
end;

function base(k: link_t): count_t;
begin
  if in_flight[k] = 0 then
    return 0;
  end;
  return backlog[k];
end;

function on_link(k: link_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: seq_t do
    if msdus[s].where = ON_LINK | msdus[s].where = HANDED_OVER then
      if msdus[s].link = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return effect_count = 0
       & forall k: link_t do
           asg[k].count = 0 & cpl[k].count = 0 & requests[k].count = 0
         endforall;
end;

startstate "reset"
begin
  next_seq := 0;
  for s: seq_t do
    msdus[s].where := AT_HOST;
    msdus[s].moved := false;
    undefine msdus[s].link;
    undefine msdus[s].sent_on;
  end;
  for k: link_t do
    undefine asg[k];
    asg[k].count := 0;
    undefine cpl[k];
    cpl[k].count := 0;
    undefine mac[k];
    mac[k].count := 0;
    in_flight[k] := 0;
    backlog[k] := 0;
    undefine open[k];
    open[k].count := 0;
    undefine memory[k];
    oldest[k] := 0;
    live[k] := 0;
    degraded[k] := false;
    moving[k] := false;
    undefine moving_dest[k];
    undefine moved_count[k];
    undefine requests[k];
    requests[k].count := 0;
  end;
  effect_count := 0;
  undefine effects;
  pass := WAITING;
  undefine pass_link;
  undefine entry;
end;

-- host descriptor through S5 and S6

ruleset j: link_t do
  rule "assign"
    next_seq < MSDUS & asg[j].count < QUEUE_DEPTH - 1
  ==>
  var r: record_t;
  begin
    backlog[j] := base(j) + 1;
    in_flight[j] := in_flight[j] + 1;

    if open[j].count > 0 & open[j].first + open[j].count = next_seq & open[j].count < RANGE_LIMIT then
      open[j].count := open[j].count + 1;
    else
      close_open(j);
      open[j].first := next_seq;
      open[j].count := 1;
      open[j].tag := allocate(j);
    end;

    r.kind := ASSIGN;
    r.first := next_seq;
    r.tag := open[j].tag;
    push_record(j, r);

    msdus[next_seq].where := ON_LINK;
    msdus[next_seq].link := j;
    next_seq := next_seq + 1;
  end;
end;

-- rebalancer

ruleset k: link_t do
  rule "degrade"
    !degraded[k]
  ==>
  begin
    degraded[k] := true;
    if pass = WAITING then
      pass := ACTIVE;
      pass_link := k;
    end;
  end;
end;

rule "load"
  pass = ACTIVE
==>
var tag: ring_t;
begin
  tag := oldest[pass_link];
  if live[pass_link] = 0 | (open[pass_link].count > 0 & open[pass_link].tag = tag) then
    pass := FINISHED;
    undefine pass_link;
  else
    assert !isundefined(memory[pass_link][tag].count) "live tag without a record";
    entry := memory[pass_link][tag];
    pass := LOADED;
  end;
end;

rule "move-out"
  pass = LOADED & asg[pass_link].count < QUEUE_DEPTH
==>
var dest: link_t; found: boolean; r: record_t;
begin
  found := false;
  for k: link_t do
    if k != pass_link & !degraded[k] then
      if !found then
        dest := k;
        found := true;
      elsif base(k) < base(dest) then
        dest := k;
      end;
    end;
  end;

  if found then
    assert !moving[pass_link] "second move-out on one link";
    r.kind := MOVE_OUT;
    r.first := entry.first;
    r.count := entry.count;
    r.link := dest;
    r.tag := entry.tag;
    push_record(pass_link, r);
    moving[pass_link] := true;
    moving_dest[pass_link] := dest;
    moved_count[pass_link] := 0;
  end;

  pass := FINISHED;
  undefine pass_link;
  undefine entry;
end;

-- move-in slot, lowest source first

ruleset s: link_t do
  rule "move-in"
    requests[s].count > 0
    & (forall l: link_t do l < s -> requests[l].count = 0 endforall)
    & asg[requests[s].slot[0].dest].count < QUEUE_DEPTH
  ==>
  var request: request_t; r: record_t; i: 0..MOVEIN_DEPTH;
  begin
    request := requests[s].slot[0];
    i := 0;
    while i + 1 < requests[s].count do
      requests[s].slot[i] := requests[s].slot[i + 1];
      i := i + 1;
    end;
    requests[s].count := requests[s].count - 1;
    undefine requests[s].slot[requests[s].count];

    alias d: request.dest do
      close_open(d);
      open[d].first := request.first;
      open[d].count := request.count;
      open[d].tag := allocate(d);

      r.kind := MOVE_IN;
      r.first := request.first;
      r.count := request.count;
      r.link := s;
      r.tag := open[d].tag;
      push_record(d, r);

      for q: seq_t do
        if q >= request.first & q < request.first + request.count then
          if msdus[q].where != HANDED_OVER | msdus[q].link != d then
            error "move-in for an MSDU that was not handed over";
          end;
          msdus[q].where := ON_LINK;
        end;
      end;
    end;
  end;
end;

-- lower MACs

ruleset k: link_t do
  rule "mac takes record"
    asg[k].count > 0
  ==>
  var r: record_t; given: count_t; first: seq_t; e: mac_entry_t; i: 0..MAC_DEPTH;
  begin
    r := asg[k].slot[0];
    pop_record(k);

    switch r.kind
    case ASSIGN:
      if msdus[r.first].where != ON_LINK | msdus[r.first].link != k then
        error "assignment for an MSDU not on this link";
      end;
      assert mac[k].count < MAC_DEPTH "MAC queue overflow";
      e.kind := MSDU;
      e.seq := r.first;
      e.started := false;
      e.tag := r.tag;
      mac[k].entry[mac[k].count] := e;
      mac[k].count := mac[k].count + 1;

    case MOVE_IN:
      for q: seq_t do
        if q >= r.first & q < r.first + r.count then
          if !msdus[q].moved then
            error "moved MSDU reached its destination before the source reported it";
          end;
          if msdus[q].where != ON_LINK | msdus[q].link != k then
            error "move-in for an MSDU not on this link";
          end;
          assert mac[k].count < MAC_DEPTH "MAC queue overflow";
          e.kind := MSDU;
          e.seq := q;
          e.started := false;
          e.tag := r.tag;
          mac[k].entry[mac[k].count] := e;
          mac[k].count := mac[k].count + 1;
        end;
      end;

    case MOVE_OUT:
      -- give up unstarted MSDUs of the range, which must be its tail
      given := 0;
      i := 0;
      while i < mac[k].count do
        if mac[k].entry[i].kind = MSDU
           & !mac[k].entry[i].started
           & mac[k].entry[i].seq >= r.first
           & mac[k].entry[i].seq < r.first + r.count then
          if given = 0 then
            first := mac[k].entry[i].seq;
          elsif mac[k].entry[i].seq != first + given then
            error "given-up MSDUs are not consecutive";
          end;
          if mac[k].entry[i].tag != r.tag then
            error "given-up MSDU carries another tag";
          end;
          given := given + 1;
          remove_entry(k, i);
        else
          i := i + 1;
        end;
      end;
      if given > 0 & first + given != r.first + r.count then
        error "given-up MSDUs are not the last ones of the range";
      end;

      assert mac[k].count < MAC_DEPTH "MAC queue overflow";
      e.kind := GIVE_UP;
      if given > 0 then
        e.seq := first;
      end;
      e.count := given;
      e.sent := 0;
      e.dest := r.link;
      e.tag := r.tag;
      mac[k].entry[mac[k].count] := e;
      mac[k].count := mac[k].count + 1;
    end;
  end;

  rule "mac starts sending"
    exists i: 0..MAC_DEPTH-1 do
      i < mac[k].count & mac[k].entry[i].kind = MSDU & !mac[k].entry[i].started
    endexists
  ==>
  var done: boolean;
  begin
    done := false;
    for i := 0 to MAC_DEPTH - 1 do
      if !done & i < mac[k].count then
        if mac[k].entry[i].kind = MSDU & !mac[k].entry[i].started then
          alias m: msdus[mac[k].entry[i].seq] do
            if !isundefined(m.sent_on) & m.sent_on != k then
              error "MSDU transmitted by two MACs";
            end;
            m.sent_on := k;
          end;
          mac[k].entry[i].started := true;
          done := true;
        end;
      end;
    end;
  end;

  ruleset status: status_t do
    rule "mac completes"
      (status = DELIVERED | status = FAILED)
      & mac[k].count > 0 & mac[k].entry[0].kind = MSDU & mac[k].entry[0].started
    ==>
    var c: completion_t;
    begin
      c.status := status;
      c.seq := mac[k].entry[0].seq;
      c.tag := mac[k].entry[0].tag;
      push_completion(k, c);
      remove_entry(k, 0);
    end;
  end;

  rule "mac reports moved"
    mac[k].count > 0 & mac[k].entry[0].kind = GIVE_UP
  ==>
  var c: completion_t;
  begin
    alias e: mac[k].entry[0] do
      if e.sent < e.count then
        c.status := MOVED;
        c.seq := e.seq + e.sent;
        c.dest := e.dest;
        c.tag := e.tag;
        push_completion(k, c);
        e.sent := e.sent + 1;
      else
        c.status := MOVE_END;
        if e.count > 0 then
          c.seq := e.seq;
        end;
        c.count := e.count;
        c.dest := e.dest;
        c.tag := e.tag;
        push_completion(k, c);
        remove_entry(k, 0);
      end;
    end;
  end;
end;

-- completions taken by the engine

ruleset k: link_t do
  rule "engine takes completion"
    cpl[k].count > 0 & requests[k].count < MOVEIN_DEPTH
  ==>
  var c: completion_t;
  begin
    c := cpl[k].slot[0];
    pop_completion(k);

    switch c.status
    case DELIVERED, FAILED:
      alias m: msdus[c.seq] do
        if m.where != ON_LINK | m.link != k then
          error "completion for an MSDU not outstanding on this link";
        end;
        m.where := DONE;
        m.moved := false;
        undefine m.link;
        undefine m.sent_on;
      end;
      retire(k, c.tag);
      push_effect(DRAIN, k, k);

    case MOVED:
      if !moving[k] then
        error "moved completion without a move-out";
      end;
      if c.dest != moving_dest[k] then
        error "moved completion names another destination";
      end;
      alias m: msdus[c.seq] do
        if m.where != ON_LINK | m.link != k then
          error "moved completion for an MSDU not outstanding on this link";
        end;
        if m.moved then
          error "MSDU moved twice";
        end;
        m.where := HANDED_OVER;
        m.link := c.dest;
        m.moved := true;
      end;
      moved_count[k] := moved_count[k] + 1;
      retire(k, c.tag);
      push_effect(MOVE, k, c.dest);

    case MOVE_END:
      if !moving[k] then
        error "move-end without a move-out";
      end;
      if c.count != moved_count[k] then
        error "move-end count differs from the moved completions";
      end;
      if c.count > 0 then
        requests[k].slot[requests[k].count].dest := c.dest;
        requests[k].slot[requests[k].count].first := c.seq;
        requests[k].slot[requests[k].count].count := c.count;
        requests[k].count := requests[k].count + 1;
      end;
      moving[k] := false;
      undefine moving_dest[k];
      undefine moved_count[k];
    end;
  end;
end;

-- drains and in-flight changes, in the order the completions were taken

rule "loop applies completion"
  effect_count > 0
==>
var e: effect_t; base_link: count_t; base_dest: count_t;
begin
  e := effects[0];
  for i := 0 to EFFECT_DEPTH - 2 do
    if i + 1 < effect_count then
      effects[i] := effects[i + 1];
    end;
  end;
  effect_count := effect_count - 1;
  undefine effects[effect_count];

  if in_flight[e.link] = 0 then
    error "IN_FLIGHT underflow";
  end;
  base_link := base(e.link);
  if base_link > 0 then
    backlog[e.link] := base_link - 1;
  else
    backlog[e.link] := 0;
  end;
  in_flight[e.link] := in_flight[e.link] - 1;

  if e.kind = MOVE then
    base_dest := base(e.dest);
    backlog[e.dest] := base_dest + 1;
    in_flight[e.dest] := in_flight[e.dest] + 1;
  end;
end;

-- properties

invariant "backlog counts the MSDUs in flight"
  forall k: link_t do backlog[k] = in_flight[k] endforall;

-- A moved MSDU counts on its destination from the moved completion on, as the loop counts it.
invariant "IN_FLIGHT matches the outstanding MSDUs when no completion is pending"
  effect_count = 0 -> forall k: link_t do in_flight[k] = on_link(k) endforall;

liveness "every MSDU completes"
  quiet() & forall s: seq_t do msdus[s].where = DONE endforall;
