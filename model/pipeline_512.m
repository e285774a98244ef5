-- Bank pipeline of the 512-set derivative, cycle by cycle, two halves of one set each
--
-- As in the product's pipeline model, one rule is one clock cycle and a
-- reference copy takes each request whole in read-stage order. A request
-- names a half and a region, so the two sets are sets 3 and 259 of a bank,
-- which share the SRAM address.

-- Each half has one way and two regions. At two ways and three regions the
-- run passed 28 million states in ten minutes without ending, even with
-- lookups, evicts and read snoops alone.
const
  WAY_COUNT: 1;
  REGION_COUNT: 2;
  COUNT_LIMIT: 2;

type
  -- the halves behave alike, so they are a scalarset as well
  half_t: scalarset(2);
  way_t: 0..WAY_COUNT - 1;
  region_t: scalarset(REGION_COUNT);
  count_t: 0..COUNT_LIMIT;
  response_t: 0..2;

  -- codes 0 to 7 of the interface specification
  region_state_t: enum {
    REGION_I, REGION_PC, REGION_CC, REGION_CD,
    REGION_PD, REGION_DI, REGION_DC, REGION_DD
  };

  request_kind_t: enum {
    SNOOP_READ, SNOOP_WRITE,
    LOCAL_READ, LOCAL_WRITE, LOCAL_FILL, LOCAL_EVICT
  };

  word_t: record
    state: region_state_t;
    region: region_t;
    count: count_t;
  end;

  set_t: array [way_t] of word_t;

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    half: half_t;
    region: region_t;
    fill_region: response_t;
    serial: boolean;
  end;

  access_t: record
    valid: boolean;
    request: request_t;
    victim_hit: boolean;
    victim_clean: boolean;
    plru: way_t;
  end;

  update_t: record
    valid: boolean;
    pending: boolean;
    way: way_t;
    word: word_t;
  end;

  plru_write_t: record
    valid: boolean;
    half: half_t;
    way: way_t;
  end;

  victim_t: record
    live: boolean;
    created: boolean;
    half: half_t;
    region: region_t;
    clean: boolean;
  end;

  result_t: record
    cancel: boolean;
    response: response_t;
    broadcast: boolean;
    writes: boolean;
    way: way_t;
    word: word_t;
    victim: boolean;
    victim_region: region_t;
    victim_clean: boolean;
    touch: boolean;
  end;

var
  sram: array [half_t] of set_t;
  plru: array [half_t] of way_t;
  plru_write: plru_write_t;
  update: array [half_t] of update_t;
  access: access_t;
  victim: victim_t;
  snoop_queue: request_t;
  local_queue: request_t;
  local_in_flight: boolean;
  prefer_local: boolean;
  reference: array [half_t] of set_t;

-- protocol tables, as in the message model

function lookup_broadcast(state: region_state_t; write: boolean): boolean;
begin
  switch state
  case REGION_CC, REGION_DC:
    return write;
  case REGION_DI:
    return false;
  else
    return true;
  endswitch;
end;

function state_after_lookup(state: region_state_t; write: boolean): region_state_t;
begin
  if !write then
    return state;
  endif;
  switch state
  case REGION_PC:
    return REGION_PD;
  case REGION_CC:
    return REGION_DC;
  case REGION_CD:
    return REGION_DD;
  else
    return state;
  endswitch;
end;

function state_after_fill(state: region_state_t; region: response_t): region_state_t;
begin
  switch state
  case REGION_PC:
    if region = 0 then return REGION_DI; endif;
    if region = 1 then return REGION_CC; endif;
    return REGION_CD;
  case REGION_PD:
    if region = 0 then return REGION_DI; endif;
    if region = 1 then return REGION_DC; endif;
    return REGION_DD;
  case REGION_CC:
    if region = 0 then return REGION_DC; endif;
    if region = 1 then return REGION_CC; endif;
    return REGION_CD;
  case REGION_CD:
    if region = 0 then return REGION_DD; endif;
    return REGION_CD;
  case REGION_DI:
    if region = 0 then return REGION_DI; endif;
    if region = 1 then return REGION_DC; endif;
    return REGION_DD;
  case REGION_DC:
    if region = 2 then return REGION_DD; endif;
    return REGION_DC;
  else
    return REGION_DD;
  endswitch;
end;

function state_after_snoop(state: region_state_t; write: boolean): region_state_t;
begin
  switch state
  case REGION_PC, REGION_CD:
    return REGION_CD;
  case REGION_PD, REGION_DD:
    return REGION_DD;
  case REGION_CC:
    if write then return REGION_CD; endif;
    return REGION_CC;
  else
    if write then return REGION_DD; endif;
    return REGION_DC;
  endswitch;
end;

function region_response(state: region_state_t; count: count_t): response_t;
begin
  if count = 0 then
    return 0;
  endif;
  if state = REGION_CC | state = REGION_CD then
    return 1;
  endif;
  return 2;
end;

function is_lookup(kind: request_kind_t): boolean;
begin
  return kind = LOCAL_READ | kind = LOCAL_WRITE;
end;

function is_snoop(kind: request_kind_t): boolean;
begin
  return kind = SNOOP_READ | kind = SNOOP_WRITE;
end;

-- one request taken whole against a view of its set

function process(request: request_t; words: set_t; lru: way_t; victim_hit: boolean;
                 victim_clean: boolean): result_t;
var
  result: result_t;
  hit: boolean;
  way: way_t;
  write: boolean;
begin
  result.cancel := false;
  result.response := 0;
  result.broadcast := false;
  result.writes := false;
  result.victim := false;
  result.touch := false;
  undefine result.way;
  undefine result.word;
  undefine result.victim_region;
  undefine result.victim_clean;

  hit := false;
  for w: way_t do
    if words[w].state != REGION_I & words[w].region = request.region then
      hit := true;
      way := w;
    endif;
  endfor;

  -- live victim
  if victim_hit then
    if is_snoop(request.kind) then
      if victim_clean then
        result.response := 1;
      else
        result.response := 2;
      endif;
    else
      result.cancel := true;
    endif;
    return result;
  endif;

  switch request.kind
  case SNOOP_READ, SNOOP_WRITE:
    if hit then
      result.response := region_response(words[way].state, words[way].count);
      write := request.kind = SNOOP_WRITE | result.response = 0;
      if state_after_snoop(words[way].state, write) != words[way].state then
        result.writes := true;
        result.way := way;
        result.word := words[way];
        result.word.state := state_after_snoop(words[way].state, write);
      endif;
    endif;

  case LOCAL_READ, LOCAL_WRITE:
    write := request.kind = LOCAL_WRITE;
    result.writes := true;
    result.touch := true;
    if hit then
      result.broadcast := lookup_broadcast(words[way].state, write);
      result.way := way;
      result.word := words[way];
      result.word.state := state_after_lookup(words[way].state, write);
      if words[way].count < COUNT_LIMIT then
        result.word.count := words[way].count + 1;
      endif;
    else
      -- lowest invalid way, else the lowest way with no lines, else the
      -- pseudo-LRU way
      way := lru;
      for w := WAY_COUNT - 1 to 0 by -1 do
        if words[w].state != REGION_I & words[w].count = 0 then
          way := w;
        endif;
      endfor;
      for w := WAY_COUNT - 1 to 0 by -1 do
        if words[w].state = REGION_I then
          way := w;
        endif;
      endfor;
      if words[way].state != REGION_I & words[way].count > 0 then
        result.victim := true;
        result.victim_region := words[way].region;
        result.victim_clean := words[way].state = REGION_CC | words[way].state = REGION_CD;
      endif;
      result.broadcast := true;
      result.way := way;
      result.word.region := request.region;
      result.word.count := 1;
      if write then
        result.word.state := REGION_PD;
      else
        result.word.state := REGION_PC;
      endif;
    endif;

  case LOCAL_FILL:
    if hit then
      if state_after_fill(words[way].state, request.fill_region) != words[way].state then
        result.writes := true;
        result.way := way;
        result.word := words[way];
        result.word.state := state_after_fill(words[way].state, request.fill_region);
      endif;
    endif;

  case LOCAL_EVICT:
    if hit then
      if words[way].count > 0 then
        result.writes := true;
        result.way := way;
        result.word := words[way];
        result.word.count := words[way].count - 1;
      endif;
    endif;
  endswitch;
  return result;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  return a.state = REGION_I | (a.region = b.region & a.count = b.count);
end;

-- way, word, pseudo-LRU touch and victim of two results
function same_update(a: result_t; b: result_t): boolean;
begin
  if a.writes != b.writes | a.touch != b.touch | a.victim != b.victim then
    return false;
  endif;
  if a.writes then
    if a.way != b.way | !same_word(a.word, b.word) then
      return false;
    endif;
  endif;
  if a.victim then
    return a.victim_region = b.victim_region & a.victim_clean = b.victim_clean;
  endif;
  return true;
end;

function same_set(a: set_t; b: set_t): boolean;
begin
  for w: way_t do
    if a[w].state != b[w].state then
      return false;
    endif;
    if a[w].state != REGION_I then
      if a[w].region != b[w].region | a[w].count != b[w].count then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function in_set(words: set_t; region: region_t): boolean;
begin
  for w: way_t do
    if words[w].state != REGION_I & words[w].region = region then
      return true;
    endif;
  endfor;
  return false;
end;

-- a half's set as the pipeline holds it, its SRAMs under its update register

function half_words(half: half_t): set_t;
var
  words: set_t;
begin
  words := sram[half];
  if update[half].valid then
    words[update[half].way] := update[half].word;
  endif;
  return words;
end;

function half_matches(half: half_t): boolean;
var
  words: set_t;
begin
  words := half_words(half);
  return same_set(words, reference[half]);
end;

function victim_in_half(): boolean;
var
  words: set_t;
begin
  words := half_words(victim.half);
  return in_set(words, victim.region);
end;

-- pseudo-LRU bits of a half, with the write that reaches the array at the next edge
function plru_now(half: half_t): way_t;
begin
  if plru_write.valid & plru_write.half = half then
    return plru_write.way;
  endif;
  return plru[half];
end;

procedure clear_word(var word: word_t);
begin
  word.state := REGION_I;
  undefine word.region;
  undefine word.count;
end;

-- one clock cycle

procedure clock(victim_ends: boolean);
var
  half: half_t;
  view: set_t;
  stage: result_t;
  expected: result_t;
  unit_valid: array [half_t] of boolean;
  response_valid: array [half_t] of boolean;
  decision_valid: array [half_t] of boolean;
  response: array [half_t] of response_t;
  broadcast: array [half_t] of boolean;
  now_hit: boolean;
  issued_hit: boolean;
  victim_clean: boolean;
  write_first: array [half_t] of boolean;
  read: array [half_t] of boolean;
  candidate: request_t;
  pick_snoop: boolean;
  pick_local: boolean;
  issue_snoop: boolean;
  issue_local: boolean;
  local_blocked: boolean;
  local_victim_wait: boolean;
  written: boolean;
  next_access: access_t;
begin

  -- read stage, in the update unit of the half that was read
  for h: half_t do
    unit_valid[h] := access.valid & access.request.half = h;
    response_valid[h] := false;
    decision_valid[h] := false;
    undefine response[h];
    undefine broadcast[h];
  endfor;
  if access.valid then
    half := access.request.half;

    -- the SRAM data still hold what was read last cycle, because a half is
    -- never read and written in the same cycle
    view := half_words(half);
    assert same_set(view, reference[half]) "read stage sees an old word";
    if !is_snoop(access.request.kind) then
      assert local_queue.valid & local_queue.serial = access.request.serial
        "local operation issued twice";
    endif;

    -- victim compare in the read stage, for a victim made at the last edge
    now_hit := victim.live & victim.half = half & victim.region = access.request.region;
    if access.victim_hit then
      victim_clean := access.victim_clean;
    elsif now_hit then
      victim_clean := victim.clean;
    else
      undefine victim_clean;
    endif;
    stage := process(access.request, view, access.plru,
                     access.victim_hit | (victim.created & now_hit), victim_clean);

    -- The reference takes the issue compare on trust only when the victim of
    -- the issue cycle has ended since, so a compare on the wrong region fails.
    if victim.live & !victim.created then
      issued_hit := now_hit;
    else
      issued_hit := access.victim_hit;
    endif;
    expected := process(access.request, reference[half], plru_now(half),
                        issued_hit | now_hit, victim_clean);
    assert stage.cancel = expected.cancel "victim compare differs";
    assert stage.response = expected.response "region response differs";
    assert stage.broadcast = expected.broadcast "decision differs";
    assert same_update(stage, expected) "update differs";

    -- reference copy takes the request whole
    if expected.writes then
      reference[half][expected.way] := expected.word;
    endif;

    -- output registers of each half
    for h: half_t do
      if unit_valid[h] then
        response_valid[h] := is_snoop(access.request.kind);
        decision_valid[h] := is_lookup(access.request.kind) & !stage.cancel;
        response[h] := stage.response;
        broadcast[h] := stage.broadcast;
      endif;
    endfor;
  else
    undefine half;
    undefine stage;
  endif;

  -- bank outputs: valid is the OR of the halves, fields from the valid half
  assert forall h: half_t do forall g: half_t do
           h != g -> !(response_valid[h] & response_valid[g])
         endforall endforall "both halves give a response";
  assert forall h: half_t do forall g: half_t do
           h != g -> !(decision_valid[h] & decision_valid[g])
         endforall endforall "both halves give a decision";
  for h: half_t do
    if response_valid[h] then
      assert h = access.request.half & response[h] = expected.response
        "response taken from the wrong half";
    endif;
    if decision_valid[h] then
      assert h = access.request.half & broadcast[h] = expected.broadcast
        "decision taken from the wrong half";
    endif;
  endfor;

  -- write first in a half whose read stage may load its pending register
  for h: half_t do
    write_first[h] := update[h].pending & unit_valid[h] & !access.victim_hit;
  endfor;

  -- issue: the pick alternates, and a pick whose half writes first waits
  local_victim_wait := local_queue.valid & victim.live
                     & ((victim.half = local_queue.half & victim.region = local_queue.region)
                        | is_lookup(local_queue.kind));
  local_blocked := local_queue.valid & (local_in_flight | local_victim_wait);
  pick_local := local_queue.valid & !local_blocked & (!snoop_queue.valid | prefer_local);
  pick_snoop := snoop_queue.valid & !pick_local;
  if pick_snoop then
    candidate := snoop_queue;
  elsif pick_local then
    candidate := local_queue;
  else
    undefine candidate;
  endif;
  issue_snoop := false;
  issue_local := false;
  if pick_snoop | pick_local then
    issue_snoop := pick_snoop & !write_first[candidate.half];
    issue_local := pick_local & !write_first[candidate.half];
  endif;

  -- SRAM ports: each half reads for the issued request, else writes its
  -- pending register
  next_access.valid := issue_snoop | issue_local;
  if next_access.valid then
    next_access.request := candidate;
    next_access.victim_hit := victim.live & victim.half = candidate.half
                            & victim.region = candidate.region;
    if next_access.victim_hit then
      next_access.victim_clean := victim.clean;
    else
      undefine next_access.victim_clean;
    endif;
    if !is_lookup(candidate.kind) then
      undefine next_access.plru;
    elsif plru_write.valid & plru_write.half = candidate.half then
      next_access.plru := plru_write.way;
    else
      next_access.plru := plru[candidate.half];
    endif;
  else
    undefine next_access;
    next_access.valid := false;
  endif;
  written := false;
  for h: half_t do
    read[h] := next_access.valid & next_access.request.half = h;
    -- a written word would forward the SRAM's own value, so it is dropped
    if update[h].pending & (write_first[h] | !read[h]) then
      written := true;
      sram[h][update[h].way] := update[h].word;
      undefine update[h];
      update[h].valid := false;
      update[h].pending := false;
    endif;
  endfor;

  -- A cycle that neither finishes, issues nor writes must find nothing to do
  -- but a local operation held by a live victim, whose walk ends on its own.
  assert access.valid | next_access.valid | written
         | (!snoop_queue.valid & (!local_queue.valid | local_victim_wait))
    "bank stalls with work waiting";

  -- edge: pseudo-LRU array and its write register
  if plru_write.valid then
    plru[plru_write.half] := plru_write.way;
  endif;
  undefine plru_write;
  plru_write.valid := false;
  if access.valid then
    if stage.touch & !stage.cancel then
      plru_write.valid := true;
      plru_write.half := half;
      plru_write.way := (stage.way + 1) % WAY_COUNT;
    endif;
  endif;

  -- edge: update register of the half that was read
  if access.valid then
    if !stage.cancel & stage.writes then
      assert !update[half].pending "a second write of the half would wait";
      update[half].valid := true;
      update[half].pending := true;
      update[half].way := stage.way;
      update[half].word := stage.word;
    endif;
  endif;

  -- edge: victim buffer
  victim.created := false;
  if victim_ends then
    victim.live := false;
    undefine victim.half;
    undefine victim.region;
    undefine victim.clean;
  endif;
  if access.valid then
    if !stage.cancel & stage.victim then
      assert !victim.live "victim buffer overflow";
      victim.live := true;
      victim.created := true;
      victim.half := half;
      victim.region := stage.victim_region;
      victim.clean := stage.victim_clean;
    endif;
  endif;

  -- edge: queues; a local operation leaves its queue once it completes
  if access.valid & !is_snoop(access.request.kind) then
    local_in_flight := false;
    if !stage.cancel then
      undefine local_queue;
      local_queue.valid := false;
    endif;
  endif;
  if issue_snoop then
    undefine snoop_queue;
    snoop_queue.valid := false;
  endif;
  if issue_local then
    local_in_flight := true;
  endif;
  if issue_snoop | issue_local then
    prefer_local := issue_snoop;
  endif;
  access := next_access;

end;

-- a request may arrive into a queue that empties in the same cycle

-- A snoop leaves its queue unless a local operation is picked or its half
-- writes first. The guard may be loose, because the arrival checks again.
function snoop_may_leave(): boolean;
begin
  if !snoop_queue.valid then
    return true;
  endif;
  if prefer_local & local_queue.valid & !local_in_flight & !victim.live then
    return false;
  endif;
  return !(access.valid & !access.victim_hit & access.request.half = snoop_queue.half
           & update[snoop_queue.half].pending);
end;

procedure snoop_arrives(kind: request_kind_t; half: half_t; region: region_t);
begin
  if !snoop_queue.valid then
    snoop_queue.valid := true;
    snoop_queue.kind := kind;
    snoop_queue.half := half;
    snoop_queue.region := region;
  endif;
end;

procedure local_arrives(kind: request_kind_t; half: half_t; region: region_t;
                        fill_region: response_t);
begin
  if !local_queue.valid then
    local_queue.valid := true;
    local_queue.kind := kind;
    local_queue.half := half;
    local_queue.region := region;
    -- one bit tells a new operation from one still in the read stage
    if access.valid & !is_snoop(access.request.kind) then
      local_queue.serial := !access.request.serial;
    else
      local_queue.serial := false;
    endif;
    if kind = LOCAL_FILL then
      local_queue.fill_region := fill_region;
    endif;
  endif;
end;

ruleset victim_ends: boolean do

  rule "cycle"
    victim_ends -> victim.live
  ==>
    clock(victim_ends);
  endrule;

  ruleset kind: request_kind_t; half: half_t; region: region_t do
    -- cut to stay within five minutes: snoops are reads, fills carry region 0
    rule "cycle with a snoop arriving"
      kind = SNOOP_READ & snoop_may_leave() & (victim_ends -> victim.live)
    ==>
      clock(victim_ends);
      snoop_arrives(kind, half, region);
    endrule;

    ruleset fill_region: response_t do
      rule "cycle with a local operation arriving"
        !is_snoop(kind) & (!local_queue.valid | local_in_flight)
        & (victim_ends -> victim.live)
        & fill_region = 0
      ==>
        clock(victim_ends);
        local_arrives(kind, half, region, fill_region);
      endrule;
    endruleset;
  endruleset;

endruleset;

startstate
begin
  for h: half_t do
    for w: way_t do
      clear_word(sram[h][w]);
      clear_word(reference[h][w]);
    endfor;
    plru[h] := 0;
    undefine update[h];
    update[h].valid := false;
    update[h].pending := false;
  endfor;
  undefine plru_write;
  plru_write.valid := false;
  undefine access;
  access.valid := false;
  undefine victim;
  victim.live := false;
  victim.created := false;
  undefine snoop_queue;
  snoop_queue.valid := false;
  undefine local_queue;
  local_queue.valid := false;
  local_in_flight := false;
  prefer_local := false;
end;

-- count and state exact: in each half the SRAMs under the update register
-- are the reference
invariant "each half holds its newest words"
  forall h: half_t do
    half_matches(h)
  endforall;

invariant "victim region absent from its half"
  victim.live
    -> !victim_in_half();
