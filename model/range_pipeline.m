-- Range tracking of one link, cycle by cycle

const
  TAGS: 3;
  RANGE_LIMIT: 2;
  MSDU_LIMIT: 2;
  MOVEIN_SIZE: 1;
  ENTRIES: 2;
  -- four in the RTL, two here because three tags only allow short bursts of S6 writes
  REFUSALS: 2;
  STAGES: 7;
  MAC_DEPTH: MSDU_LIMIT + MOVEIN_SIZE + ENTRIES;

  -- a bubble takes T in the cycle after its request unless move-ins go first, and reaches S6 six cycles later
  REFUSAL_BOUND: REFUSALS + STAGES - 1 + ENTRIES;

type
  tag_t: 0..TAGS;
  ring_t: 0..TAGS-1;
  generation_t: 0..1;
  size_t: 0..RANGE_LIMIT;

  -- a range is named by its tag and the generation of that tag, which has none when untracked
  range_t: record
    tag: tag_t;
    generation: generation_t;
  end;

  slot_kind_t: enum { HOST, MOVE_IN, BUBBLE, MOVE_OUT };
  slot_t: record
    kind: slot_kind_t;
    range: range_t;
    count: 1..MOVEIN_SIZE;
  end;

  entry_kind_t: enum { MSDU, GIVE_UP };
  mac_entry_t: record
    kind: entry_kind_t;
    range: range_t;
    started: boolean;
    given: size_t;
    sent: size_t;
    blocks: boolean;
  end;

  pass_t: enum { IDLE, LOADING, ISSUING };

var
  -- pipeline, T in stage 0 and S6 in the last stage
  pipe: array [0..STAGES-1] of slot_t;

  -- open range flops and tag allocation
  open_valid: boolean;
  open_tag: tag_t;
  open_size: size_t;
  oldest: ring_t;
  live: 0..TAGS;
  generation: array [ring_t] of generation_t;

  -- range memory, true where the record of the tag's current range has been written
  written: array [ring_t] of boolean;

  -- completion taken last cycle, retiring at the end of this one
  retire_valid: boolean;
  retire_tag: tag_t;

  -- lower MAC
  mac_count: 0..MAC_DEPTH;
  mac: array [0..MAC_DEPTH-1] of mac_entry_t;

  -- move-ins owed by an earlier pass of another link
  moveins_owed: 0..ENTRIES;
  movein_request: 0..MOVEIN_SIZE;

  -- rebalancer
  pass: pass_t;
  mark: ring_t;
  next_tag: ring_t;
  read_pending: boolean;
  read_range: range_t;
  entries: array [0..ENTRIES-1] of range_t;
  loaded: 0..ENTRIES;
  issued: 0..ENTRIES;
  refusals: 0..REFUSAL_BOUND + 1;
  bubble_request: boolean;

-- helpers

function in_window(tag: tag_t): boolean;
begin
  if tag = TAGS then
    return false;
  end;
  return (tag + TAGS - oldest) % TAGS < live;
end;

function same(a: range_t; b: range_t): boolean;
begin
  if a.tag != b.tag then
    return false;
  end;
  if a.tag = TAGS then
    return true;
  end;
  return a.generation = b.generation;
end;

function outstanding(r: range_t): 0..MAC_DEPTH * RANGE_LIMIT;
var n: 0..MAC_DEPTH * RANGE_LIMIT;
begin
  n := 0;
  for i := 0 to MAC_DEPTH - 1 do
    if i < mac_count then
      if same(mac[i].range, r) then
        if mac[i].kind = MSDU then
          n := n + 1;
        else
          n := n + mac[i].given - mac[i].sent;
        end;
      end;
    end;
  end;
  return n;
end;

function msdus_in_flight(): 0..MAC_DEPTH + (STAGES + 1) * MOVEIN_SIZE;
var n: 0..MAC_DEPTH + (STAGES + 1) * MOVEIN_SIZE;
begin
  n := movein_request;
  for i := 0 to MAC_DEPTH - 1 do
    if i < mac_count then
      if mac[i].kind = MSDU then
        n := n + 1;
      end;
    end;
  end;
  for s := 0 to STAGES - 1 do
    if pipe[s].kind = MOVE_IN then
      n := n + pipe[s].count;
    end;
  end;
  return n;
end;

function bubble_in_flight(): boolean;
begin
  return bubble_request | exists s: 0..STAGES-1 do pipe[s].kind = BUBBLE endexists;
end;

function moves_in_flight(): boolean;
begin
  return (exists s: 0..STAGES-1 do pipe[s].kind = MOVE_OUT endexists)
       | (exists i: 0..MAC_DEPTH-1 do i < mac_count & mac[i].kind = GIVE_UP endexists);
end;

function next_unstarted(): 0..MAC_DEPTH;
begin
  for i := 0 to MAC_DEPTH - 1 do
    if i < mac_count then
      if mac[i].kind = MSDU & !mac[i].started then
        return i;
      end;
    end;
  end;
  return MAC_DEPTH;
end;

function current(tag: ring_t): range_t;
var r: range_t;
begin
  r.tag := tag;
  r.generation := generation[tag];
  return r;
end;

function open_range(): range_t;
var r: range_t;
begin
  r.tag := open_tag;
  if open_tag != TAGS then
    r.generation := generation[open_tag];
  end;
  return r;
end;

procedure mac_append(e: mac_entry_t);
begin
  assert mac_count < MAC_DEPTH "MAC queue overflow";
  mac[mac_count] := e;
  mac_count := mac_count + 1;
end;

procedure mac_remove(position: 0..MAC_DEPTH-1);
begin
  for i := 0 to MAC_DEPTH - 2 do
    if i >= position & i + 1 < mac_count then
      mac[i] := mac[i + 1];
    end;
  end;
  mac_count := mac_count - 1;
  undefine mac[mac_count];
end;

procedure add_msdu(r: range_t);
var e: mac_entry_t;
begin
  undefine e;
  e.kind := MSDU;
  e.range := r;
  e.started := false;
  mac_append(e);
end;

startstate "reset"
begin
  for s := 0 to STAGES - 1 do
    undefine pipe[s];
    pipe[s].kind := HOST;
  end;
  open_valid := false;
  undefine open_tag;
  undefine open_size;
  oldest := 0;
  live := 0;
  for t: ring_t do
    generation[t] := 0;
    written[t] := false;
  end;
  retire_valid := false;
  undefine retire_tag;
  mac_count := 0;
  undefine mac;
  moveins_owed := 0;
  movein_request := 0;
  pass := IDLE;
  mark := 0;
  undefine next_tag;
  read_pending := false;
  undefine read_range;
  undefine entries;
  loaded := 0;
  undefine issued;
  refusals := 0;
  bubble_request := false;
end;

-- One rule firing is one clock cycle. Its parameters are the choices of the host, the lower MAC and the
-- other links in that cycle. A host slot reaching S6 carries no assignment for this link (host 0), one that
-- extends the open range where it can (1) or one that opens a new range (2). A move-out in S6 finds a
-- destination with host 0 and none with host 1. The MAC starts its next MSDU (action 1) or completes its
-- head record (action 2), starting it first if needed.

ruleset host: 0..2; action: 0..2; arrive: 0..MOVEIN_SIZE; start: 0..1; other: 0..1 do
  rule "cycle"
    (host = 0
     | (pipe[STAGES-1].kind = HOST & msdus_in_flight() < MSDU_LIMIT
        & (host = 1 | (open_valid & open_size < RANGE_LIMIT)))
     | (pipe[STAGES-1].kind = MOVE_OUT & host = 1))
    & (action = 0
       | (action = 1 & next_unstarted() < MAC_DEPTH)
       | (action = 2 & mac_count > 0))
    & (arrive = 0 | (moveins_owed > 0 & movein_request = 0 & msdus_in_flight() < MSDU_LIMIT))
    & (start = 0 | (pass = IDLE & !moves_in_flight()))
    & (other = 0 | (pass = IDLE & start = 0 & moveins_owed = 0))
  ==>
  var
    t_slot: slot_t;
    s6: slot_t;
    opening: boolean;
    assigning: boolean;
    write: boolean;
    accesses: 0..2;
    held: 0..ENTRIES;
    new_read: boolean;
    tag: tag_t;
    next_free: ring_t;
    full: boolean;
    distance: 0..TAGS;
    position: 0..MAC_DEPTH;
    given: size_t;
    e: mac_entry_t;
    retiring: boolean;
    retiring_tag: tag_t;
    previous: range_t;
  begin
    accesses := 0;
    new_read := false;

    -- T arbitration on registered requests
    undefine t_slot;
    if movein_request > 0 then
      t_slot.kind := MOVE_IN;
      t_slot.count := movein_request;
      movein_request := 0;
    elsif bubble_request then
      t_slot.kind := BUBBLE;
      bubble_request := false;
    elsif pass = ISSUING & issued < loaded then
      t_slot.kind := MOVE_OUT;
      t_slot.range := entries[issued];
      issued := issued + 1;
    else
      t_slot.kind := HOST;
    end;

    -- S6 range write
    s6 := pipe[STAGES-1];
    assigning := s6.kind = HOST & host > 0;
    opening := false;
    if assigning then
      opening := !(open_valid & open_size < RANGE_LIMIT & host = 1);
    elsif s6.kind = MOVE_IN then
      opening := true;
    end;
    write := opening & open_valid & open_tag != TAGS;
    if write then
      accesses := accesses + 1;
    end;

    -- rebalancer loads, on the state at the start of the cycle
    if pass = LOADING then
      -- until a read is granted, the start tag is chosen again from the window of each cycle
      if loaded = 0 & !read_pending then
        if in_window(mark) then
          next_tag := mark;
        else
          next_tag := oldest;
        end;
      end;
      held := loaded;
      if read_pending then
        held := held + 1;
      end;

      if held = ENTRIES | !in_window(next_tag) | (open_valid & open_tag = next_tag) then
        if held > 0 then
          mark := next_tag;
        end;
        pass := ISSUING;
        issued := 0;
        refusals := 0;
      elsif write then
        refusals := refusals + 1;
        if refusals = REFUSALS & !bubble_in_flight() then
          bubble_request := true;
        end;
      else
        accesses := accesses + 1;
        if !written[next_tag] then
          error "read of a tag whose record is not written";
        end;
        new_read := true;
        next_tag := (next_tag + 1) % TAGS;
        refusals := 0;
      end;
    end;
    if read_pending then
      entries[loaded] := read_range;
      loaded := loaded + 1;
    end;
    read_pending := new_read;
    if new_read then
      read_range := current((next_tag + TAGS - 1) % TAGS);
    else
      undefine read_range;
    end;
    assert accesses <= 1 "two range-memory accesses in one cycle";

    -- a pass ends with the cycle in which its last move-out takes T
    if pass = ISSUING & issued = loaded then
      pass := IDLE;
      undefine next_tag;
      undefine entries;
      undefine issued;
      loaded := 0;
      refusals := 0;
    end;

    -- lower MAC, on the records written before this cycle
    retiring := false;
    if action = 2 then
      alias head: mac[0] do
        if head.kind = MSDU then
          retiring := true;
          retiring_tag := head.range.tag;
          mac_remove(0);
        elsif head.sent < head.given then
          retiring := true;
          retiring_tag := head.range.tag;
          head.sent := head.sent + 1;
        else
          mac_remove(0);
        end;
      end;
    end;
    if action = 1 then
      mac[next_unstarted()].started := true;
    end;

    -- a move-out blocks only while the range it names is live, checked from the cycle after its S6 cycle
    for m := 0 to MAC_DEPTH - 1 do
      if m < mac_count then
        if mac[m].kind = GIVE_UP then
          if !in_window(mac[m].range.tag) then
            mac[m].blocks := false;
          elsif !same(current(mac[m].range.tag), mac[m].range) then
            mac[m].blocks := false;
          end;
        end;
      end;
    end;

    -- retirement by the completion taken last cycle
    next_free := (oldest + live) % TAGS;
    full := live = TAGS;
    if retire_valid then
      if in_window(retire_tag) & retire_tag != oldest then
        distance := (retire_tag + TAGS - oldest) % TAGS;
        -- stop at the oldest range whose move-out is written and unanswered
        for j := TAGS - 1 to 0 by -1 do
          if j < distance then
            for m := 0 to MAC_DEPTH - 1 do
              if m < mac_count then
                if mac[m].kind = GIVE_UP & mac[m].range.tag = (oldest + j) % TAGS & mac[m].blocks then
                  distance := j;
                end;
              end;
            end;
          end;
        end;
        for i := 0 to TAGS - 1 do
          if i < distance then
            if open_valid & open_tag = (oldest + i) % TAGS then
              error "retirement of the open range";
            end;
            if outstanding(current((oldest + i) % TAGS)) > 0 then
              error "range retired with MSDUs outstanding";
            end;
          end;
        end;
        oldest := (oldest + distance) % TAGS;
        live := live - distance;
      end;
    end;
    retire_valid := retiring;
    if retiring then
      retire_tag := retiring_tag;
    else
      undefine retire_tag;
    end;

    -- S6 effects at the end of the cycle
    if opening then
      if write then
        if written[open_tag] then
          error "range record written twice";
        end;
        previous.tag := open_tag;
        previous.generation := 1 - generation[open_tag];
        if outstanding(previous) > 0 then
          error "live range record overwritten";
        end;
        written[open_tag] := true;
      end;

      if full then
        open_tag := TAGS;
      else
        if outstanding(current(next_free)) > 0 then
          error "tag shared by two live ranges";
        end;
        open_tag := next_free;
        generation[next_free] := 1 - generation[next_free];
        written[next_free] := false;
        live := live + 1;
      end;
      open_valid := true;
      open_size := 0;
    end;

    if assigning then
      open_size := open_size + 1;
      add_msdu(open_range());
    elsif s6.kind = MOVE_IN then
      open_size := s6.count;
      for i := 1 to MOVEIN_SIZE do
        if i <= s6.count then
          add_msdu(open_range());
        end;
      end;
    elsif s6.kind = MOVE_OUT & host = 0 then
      if s6.range.tag = TAGS then
        error "move-out of an untracked range";
      end;
      given := 0;
      position := 0;
      while position < mac_count do
        if mac[position].kind = MSDU & same(mac[position].range, s6.range) & !mac[position].started then
          given := given + 1;
          mac_remove(position);
        else
          position := position + 1;
        end;
      end;
      undefine e;
      e.kind := GIVE_UP;
      e.range := s6.range;
      e.given := given;
      e.sent := 0;
      e.blocks := true;
      mac_append(e);
    end;

    -- requests registered at the end of the cycle
    if arrive > 0 then
      movein_request := arrive;
      moveins_owed := moveins_owed - 1;
    end;
    if other = 1 then
      moveins_owed := ENTRIES;
    end;
    if start = 1 then
      pass := LOADING;
      if in_window(mark) then
        next_tag := mark;
      else
        next_tag := oldest;
      end;
      loaded := 0;
      refusals := 0;
    end;

    -- pipeline advance
    for s := STAGES - 1 to 1 by -1 do
      pipe[s] := pipe[s - 1];
    end;
    pipe[0] := t_slot;
  end;
end;

-- properties

invariant "refused reads stay within the bubble bound"
  refusals <= REFUSAL_BOUND;

invariant "every loaded entry is tracked"
  forall i: 0..ENTRIES-1 do
    i < loaded -> entries[i].tag != TAGS
  endforall;

liveness "every load terminates"
  pass != LOADING;

cover "bubble requested while loading"
  pass = LOADING & bubble_request;

cover "bubble reaches S6 while loading"
  pass = LOADING & pipe[STAGES-1].kind = BUBBLE;

cover "move-out gives up an MSDU"
  exists i: 0..MAC_DEPTH-1 do i < mac_count & mac[i].kind = GIVE_UP & mac[i].given > 0 endexists;

cover "untracked range open"
  open_valid & open_tag = TAGS;
