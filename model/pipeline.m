-- Bank pipeline, cycle by cycle, for one set of two ways
--
-- One rule is one clock cycle: a request may arrive, the read stage finishes
-- the request issued in the cycle before, and the SRAM port either reads for a
-- newly issued request or writes the update register. Beside the pipeline we
-- keep a reference copy of the set that takes each request whole, in the order
-- the read stage finishes them, and every request must see exactly that copy.

const
  WAY_COUNT: 2;
  REGION_COUNT: 3;
  COUNT_LIMIT: 2;

type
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

  victim_t: record
    live: boolean;
    created: boolean;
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
  sram: set_t;
  plru: way_t;
  update: update_t;
  access: access_t;
  victim: victim_t;
  snoop_queue: request_t;
  local_queue: request_t;
  local_in_flight: boolean;
  reference: set_t;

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

-- one request taken whole against a view of the set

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

-- the set as the pipeline holds it, SRAM under the update register

function pipeline_matches(): boolean;
var
  words: set_t;
begin
  words := sram;
  if update.valid then
    words[update.way] := update.word;
  endif;
  return same_set(words, reference);
end;

function victim_in_set(): boolean;
var
  words: set_t;
begin
  words := sram;
  if update.valid then
    words[update.way] := update.word;
  endif;
  return in_set(words, victim.region);
end;

procedure clear_word(var word: word_t);
begin
  word.state := REGION_I;
  undefine word.region;
  undefine word.count;
end;

-- one clock cycle

procedure clock(snoop_first: boolean; victim_ends: boolean);
var
  view: set_t;
  stage: result_t;
  expected: result_t;
  now_hit: boolean;
  victim_clean: boolean;
  issue_snoop: boolean;
  issue_local: boolean;
  local_blocked: boolean;
  hold: boolean;
  next_access: access_t;
begin

  -- read stage: forward the update register over the SRAM data, which
  -- still holds what was read last cycle because a cycle with a read has
  -- no write
  if access.valid then
    view := sram;
    if update.valid then
      view[update.way] := update.word;
    endif;
    assert same_set(view, reference) "read stage sees an old word";
    if !is_snoop(access.request.kind) then
      assert local_queue.valid & local_queue.serial = access.request.serial
        "local operation issued twice";
    endif;

    -- victim compare in the read stage, for a victim made at the last edge
    now_hit := victim.live & victim.region = access.request.region;
    if access.victim_hit then
      victim_clean := access.victim_clean;
    elsif now_hit then
      victim_clean := victim.clean;
    else
      undefine victim_clean;
    endif;
    stage := process(access.request, view, access.plru,
                     access.victim_hit | (victim.created & now_hit), victim_clean);
    expected := process(access.request, reference, plru,
                        access.victim_hit | now_hit, victim_clean);
    assert stage.cancel = expected.cancel "victim compare differs";
    assert stage.response = expected.response "region response differs";
    assert stage.broadcast = expected.broadcast "decision differs";
    assert same_update(stage, expected) "update differs";

    -- reference copy takes the request whole
    if expected.writes then
      reference[expected.way] := expected.word;
    endif;
  else
    undefine stage;
  endif;

  -- issue, with the stalls of the specification
  hold := update.valid & update.pending & access.valid;
  local_blocked := local_queue.valid
                 & (local_in_flight
                    | (victim.live & victim.region = local_queue.region)
                    | (is_lookup(local_queue.kind) & victim.live));
  issue_snoop := false;
  issue_local := false;
  if !hold then
    if snoop_queue.valid & (snoop_first | !local_queue.valid | local_blocked) then
      issue_snoop := true;
    elsif local_queue.valid & !local_blocked then
      issue_local := true;
    endif;
  endif;

  -- SRAM port: a read for the issued request, else the pending write
  next_access.valid := issue_snoop | issue_local;
  if issue_snoop then
    next_access.request := snoop_queue;
  elsif issue_local then
    next_access.request := local_queue;
  endif;
  if next_access.valid then
    next_access.victim_hit := victim.live & victim.region = next_access.request.region;
    if next_access.victim_hit then
      next_access.victim_clean := victim.clean;
    else
      undefine next_access.victim_clean;
    endif;
    next_access.plru := plru;
  else
    undefine next_access;
    next_access.valid := false;
    -- a written word would forward the SRAM's own value, so it is dropped
    if update.valid & update.pending then
      sram[update.way] := update.word;
      undefine update;
      update.valid := false;
      update.pending := false;
    endif;
  endif;

  -- edge: update register
  if access.valid then
    if !stage.cancel & stage.writes then
      assert !(update.valid & update.pending) "a second write would wait";
      update.valid := true;
      update.pending := true;
      update.way := stage.way;
      update.word := stage.word;
    endif;
    if stage.touch & !stage.cancel then
      if stage.way = 0 then
        plru := 1;
      else
        plru := 0;
      endif;
    endif;
  endif;

  -- edge: victim buffer
  victim.created := false;
  if victim_ends then
    victim.live := false;
    undefine victim.region;
    undefine victim.clean;
  endif;
  if access.valid then
    if !stage.cancel & stage.victim then
      assert !victim.live "victim buffer overflow";
      victim.live := true;
      victim.created := true;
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
  access := next_access;

end;

ruleset snoop_first: boolean; victim_ends: boolean do

  rule "cycle"
    victim_ends -> victim.live
  ==>
    clock(snoop_first, victim_ends);
  endrule;

  ruleset kind: request_kind_t; region: region_t do
    rule "cycle with a snoop arriving"
      is_snoop(kind) & !snoop_queue.valid & (victim_ends -> victim.live)
    ==>
      clock(snoop_first, victim_ends);
      snoop_queue.valid := true;
      snoop_queue.kind := kind;
      snoop_queue.region := region;
    endrule;

    ruleset fill_region: response_t do
      rule "cycle with a local operation arriving"
        !is_snoop(kind) & !local_queue.valid & (victim_ends -> victim.live)
        & (kind != LOCAL_FILL -> fill_region = 0)
      ==>
        clock(snoop_first, victim_ends);
        local_queue.valid := true;
        local_queue.kind := kind;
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
      endrule;
    endruleset;
  endruleset;

endruleset;

startstate
begin
  for w: way_t do
    clear_word(sram[w]);
    clear_word(reference[w]);
  endfor;
  plru := 0;
  undefine update;
  update.valid := false;
  update.pending := false;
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
end;

-- count and state exact: the SRAM under the update register is the reference

invariant "pipeline holds the newest words"
  pipeline_matches();

invariant "victim region absent from the set"
  victim.live
    -> !victim_in_set();
