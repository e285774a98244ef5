-- Region filter message protocol, two clusters sharing one region of two lines
--
-- Each cluster has an L2 and a filter that tracks the region in one way, which
-- the filter may replace whenever it likes. The ring carries one broadcast at a
-- time, and memory is not modelled beyond the rule that it is stale while an L2
-- holds the line modified. The second cluster uses line 0 only, where the two
-- collide. We check ownership, data, the count, inclusion and that every queue
-- can drain.

const
  LINE_COUNT: 2;
  LOCAL_DEPTH: 1;
  DECISION_DEPTH: 1;

type
  cluster_t: 0..1;
  line_t: 0..LINE_COUNT - 1;
  count_t: 0..LINE_COUNT;
  walk_t: 0..LINE_COUNT;
  response_t: 0..2;

  -- codes 0 to 7 of the interface specification
  region_state_t: enum {
    REGION_I, REGION_PC, REGION_CC, REGION_CD,
    REGION_PD, REGION_DI, REGION_DC, REGION_DD
  };

  operation_t: enum { OP_READ, OP_WRITE, OP_UPGRADE, OP_FILL, OP_EVICT };
  snoop_kind_t: enum { SNOOP_READ, SNOOP_WRITE, SNOOP_INVALIDATE };

  local_entry_t: record
    op: operation_t;
    line: line_t;
    region: response_t;
    stale: boolean;
  end;

  decision_entry_t: record
    line: line_t;
    broadcast: boolean;
  end;

  region_entry_t: record
    present: boolean;
    state: region_state_t;
    count: count_t;
  end;

  victim_t: record
    live: boolean;
    state: region_state_t;
    count: count_t;
    next_line: walk_t;
  end;

  backinv_t: record
    valid: boolean;
    line: line_t;
  end;

  -- a fill or evict presented at the local port and not yet accepted
  held_t: record
    valid: boolean;
    entry: local_entry_t;
  end;

  filter_t: record
    entry: region_entry_t;
    victim: victim_t;
    local_queue: array [0..LOCAL_DEPTH - 1] of local_entry_t;
    local_used: 0..LOCAL_DEPTH;
    decisions: array [0..DECISION_DEPTH - 1] of decision_entry_t;
    decisions_used: 0..DECISION_DEPTH;
    backinv: backinv_t;
    held: held_t;
  end;

  l2_state_t: enum {
    L2_INVALID,
    L2_SHARED,
    L2_MODIFIED,
    L2_LOOKUP,
    L2_BROADCAST,
    L2_CANCELLED,
    L2_UPGRADE,
    L2_UPGRADE_BROADCAST
  };

  -- MODIFIED stands for exclusive as well, since an exclusive line may be
  -- written without telling anyone
  l2_line_t: record
    state: l2_state_t;
    write: boolean;
    snooped: boolean;
    lost: boolean;
    fill_owed: boolean;
    fill_region: response_t;
    evict_owed: boolean;
  end;

  ring_phase_t: enum { RING_IDLE, RING_SNOOP, RING_L2_SNOOP, RING_RESPONSE };

  ring_t: record
    phase: ring_phase_t;
    requester: cluster_t;
    line: line_t;
    kind: snoop_kind_t;
    response: response_t;
    dirty: boolean;
  end;

var
  filters: array [cluster_t] of filter_t;
  l2: array [cluster_t] of array [line_t] of l2_line_t;
  ring: ring_t;

-- protocol tables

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

-- common functions

function other(c: cluster_t): cluster_t;
begin
  return 1 - c;
end;

-- cluster 1 uses line 0 only, which is enough to collide with cluster 0
function uses(c: cluster_t; l: line_t): boolean;
begin
  return c = 0 | l = 0;
end;

function holds_data(line: l2_line_t): boolean;
begin
  return line.state = L2_SHARED
       | line.state = L2_MODIFIED
       | ((line.state = L2_UPGRADE | line.state = L2_UPGRADE_BROADCAST) & !line.lost);
end;

function on_ring(c: cluster_t; l: line_t): boolean;
begin
  return ring.phase != RING_IDLE & ring.requester = c & ring.line = l;
end;

function lookup_queued(c: cluster_t; l: line_t): boolean;
begin
  for i: 0..LOCAL_DEPTH - 1 do
    if i < filters[c].local_used then
      if filters[c].local_queue[i].line = l
       & (filters[c].local_queue[i].op = OP_READ | filters[c].local_queue[i].op = OP_WRITE) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- lines that the filter's count must cover, from the L2 and the queues
function expected_count(c: cluster_t): 0..2 * LINE_COUNT + LOCAL_DEPTH + 1;
var
  total: 0..2 * LINE_COUNT + LOCAL_DEPTH + 1;
begin
  total := 0;
  for l: line_t do
    if holds_data(l2[c][l])
     | l2[c][l].state = L2_BROADCAST
     | (l2[c][l].state = L2_LOOKUP & !lookup_queued(c, l)) then
      total := total + 1;
    endif;
    if l2[c][l].evict_owed then
      total := total + 1;
    endif;
  endfor;
  for i: 0..LOCAL_DEPTH - 1 do
    if i < filters[c].local_used then
      if filters[c].local_queue[i].op = OP_EVICT & !filters[c].local_queue[i].stale then
        total := total + 1;
      endif;
    endif;
  endfor;
  if filters[c].held.valid then
    if filters[c].held.entry.op = OP_EVICT & !filters[c].held.entry.stale then
      total := total + 1;
    endif;
  endif;
  return total;
end;

procedure push_local(c: cluster_t; op: operation_t; l: line_t; region: response_t);
begin
  assert filters[c].local_used < LOCAL_DEPTH "local queue overflow";
  filters[c].local_queue[filters[c].local_used].op := op;
  filters[c].local_queue[filters[c].local_used].line := l;
  filters[c].local_queue[filters[c].local_used].stale := false;
  if op = OP_FILL then
    filters[c].local_queue[filters[c].local_used].region := region;
  else
    undefine filters[c].local_queue[filters[c].local_used].region;
  endif;
  filters[c].local_used := filters[c].local_used + 1;
end;

procedure pop_local(c: cluster_t);
var
  i: 0..LOCAL_DEPTH;
begin
  i := 0;
  while i + 1 < LOCAL_DEPTH do
    filters[c].local_queue[i] := filters[c].local_queue[i + 1];
    i := i + 1;
  endwhile;
  undefine filters[c].local_queue[LOCAL_DEPTH - 1];
  filters[c].local_used := filters[c].local_used - 1;
end;

procedure push_decision(c: cluster_t; l: line_t; broadcast: boolean);
begin
  assert filters[c].decisions_used < DECISION_DEPTH "decision queue overflow";
  filters[c].decisions[filters[c].decisions_used].line := l;
  filters[c].decisions[filters[c].decisions_used].broadcast := broadcast;
  filters[c].decisions_used := filters[c].decisions_used + 1;
end;

procedure pop_decision(c: cluster_t);
var
  i: 0..DECISION_DEPTH;
begin
  i := 0;
  while i + 1 < DECISION_DEPTH do
    filters[c].decisions[i] := filters[c].decisions[i + 1];
    i := i + 1;
  endwhile;
  undefine filters[c].decisions[DECISION_DEPTH - 1];
  filters[c].decisions_used := filters[c].decisions_used - 1;
end;

procedure clear_line(var line: l2_line_t; state: l2_state_t);
begin
  line.state := state;
  undefine line.write;
  undefine line.snooped;
  undefine line.lost;
end;

-- local operations leave the L2 in order, so nothing passes a held one
function port_free(c: cluster_t): boolean;
begin
  return filters[c].local_used < LOCAL_DEPTH & !filters[c].held.valid;
end;

procedure read_memory(c: cluster_t; l: line_t);
begin
  assert l2[other(c)][l].state != L2_MODIFIED "stale read from memory";
end;

ruleset c: cluster_t do

  -- L2 requests

  ruleset l: line_t do

    rule "read miss lookup"
      uses(c, l)
      & l2[c][l].state = L2_INVALID
      & !l2[c][l].fill_owed & !l2[c][l].evict_owed
      & port_free(c)
    ==>
      push_local(c, OP_READ, l, 0);
      l2[c][l].state := L2_LOOKUP;
      l2[c][l].write := false;
      l2[c][l].snooped := false;
    endrule;

    rule "write miss lookup"
      uses(c, l)
      & l2[c][l].state = L2_INVALID
      & !l2[c][l].fill_owed & !l2[c][l].evict_owed
      & port_free(c)
    ==>
      push_local(c, OP_WRITE, l, 0);
      l2[c][l].state := L2_LOOKUP;
      l2[c][l].write := true;
      l2[c][l].snooped := false;
    endrule;

    rule "upgrade lookup"
      l2[c][l].state = L2_SHARED
      & !l2[c][l].fill_owed & !l2[c][l].evict_owed
      & port_free(c)
    ==>
      push_local(c, OP_UPGRADE, l, 0);
      l2[c][l].state := L2_UPGRADE;
      l2[c][l].snooped := false;
      l2[c][l].lost := false;
    endrule;

    rule "L2 replaces a line"
      (l2[c][l].state = L2_SHARED | l2[c][l].state = L2_MODIFIED)
      & !l2[c][l].fill_owed & !l2[c][l].evict_owed
    ==>
      clear_line(l2[c][l], L2_INVALID);
      l2[c][l].evict_owed := true;
    endrule;

    rule "send fill"
      l2[c][l].fill_owed & port_free(c)
    ==>
      push_local(c, OP_FILL, l, l2[c][l].fill_region);
      l2[c][l].fill_owed := false;
      undefine l2[c][l].fill_region;
    endrule;

    rule "send evict"
      l2[c][l].evict_owed & !l2[c][l].fill_owed
      & port_free(c)
    ==>
      push_local(c, OP_EVICT, l, 0);
      l2[c][l].evict_owed := false;
    endrule;

    rule "issue broadcast"
      ring.phase = RING_IDLE
      & (l2[c][l].state = L2_BROADCAST
         | (l2[c][l].state = L2_UPGRADE_BROADCAST & !l2[c][l].lost))
    ==>
      ring.phase := RING_SNOOP;
      ring.requester := c;
      ring.line := l;
      if l2[c][l].state = L2_UPGRADE_BROADCAST then
        ring.kind := SNOOP_INVALIDATE;
      elsif l2[c][l].write then
        ring.kind := SNOOP_WRITE;
      else
        ring.kind := SNOOP_READ;
      endif;
    endrule;

  endruleset;

  rule "accept held operation"
    filters[c].held.valid & filters[c].local_used < LOCAL_DEPTH
  ==>
    filters[c].local_queue[filters[c].local_used] := filters[c].held.entry;
    filters[c].local_used := filters[c].local_used + 1;
    filters[c].held.valid := false;
    undefine filters[c].held.entry;
  endrule;

  -- L2 takes a decision

  ruleset region: response_t do
    rule "decision"
      filters[c].decisions_used > 0
      & (region = 0
         | (!filters[c].decisions[0].broadcast
            & l2[c][filters[c].decisions[0].line].state = L2_LOOKUP))
    ==>
    var
      l: line_t;
      broadcast: boolean;
    begin
      l := filters[c].decisions[0].line;
      broadcast := filters[c].decisions[0].broadcast;
      pop_decision(c);

      switch l2[c][l].state
      case L2_LOOKUP:
        if broadcast then
          l2[c][l].state := L2_BROADCAST;
          undefine l2[c][l].snooped;
        elsif l2[c][l].snooped then
          -- A snoop crossed this lookup, so the direct decision may predate
          -- it. We abandon the miss with an evict and look up again later.
          clear_line(l2[c][l], L2_INVALID);
          l2[c][l].evict_owed := true;
        else
          -- the region that a direct fill reports is left open, so every value is tried
          read_memory(c, l);
          if l2[c][l].write then
            clear_line(l2[c][l], L2_MODIFIED);
          else
            clear_line(l2[c][l], L2_SHARED);
          endif;
          l2[c][l].fill_owed := true;
          l2[c][l].fill_region := region;
        endif;
      case L2_UPGRADE:
        if l2[c][l].lost then
          clear_line(l2[c][l], L2_INVALID);
        elsif broadcast then
          l2[c][l].state := L2_UPGRADE_BROADCAST;
          undefine l2[c][l].snooped;
        elsif l2[c][l].snooped then
          -- dropped like a snooped miss
          clear_line(l2[c][l], L2_SHARED);
        else
          clear_line(l2[c][l], L2_MODIFIED);
        endif;
      else
        error "decision without a lookup";
      endswitch;
    endrule;
  endruleset;

  -- L2 takes a back-invalidate, never waiting on another port

  -- A fill or evict that the L2 owes for the line may already be presented to
  -- the full local queue, and then stays held at the port. We let that happen
  -- only here, since only a back-invalidate makes the L2 drop what it owes and
  -- presenting earlier would only add orders of the same steps. To keep the
  -- run within five minutes it happens only at the back-invalidate that ends
  -- the walk, and so only in cluster 0, the one cluster that uses line 1.
  ruleset hold: boolean do
  rule "back-invalidate"
    filters[c].backinv.valid
    & (!hold
       | (filters[c].victim.next_line = LINE_COUNT
          & (l2[c][filters[c].backinv.line].fill_owed | l2[c][filters[c].backinv.line].evict_owed)
          & filters[c].local_used = LOCAL_DEPTH & !filters[c].held.valid))
  ==>
  var
    l: line_t;
  begin
    l := filters[c].backinv.line;
    filters[c].backinv.valid := false;
    undefine filters[c].backinv.line;

    if hold then
      filters[c].held.valid := true;
      filters[c].held.entry.line := l;
      filters[c].held.entry.stale := false;
      if l2[c][l].fill_owed then
        filters[c].held.entry.op := OP_FILL;
        filters[c].held.entry.region := l2[c][l].fill_region;
      else
        filters[c].held.entry.op := OP_EVICT;
        undefine filters[c].held.entry.region;
      endif;
    endif;

    switch l2[c][l].state
    case L2_SHARED, L2_MODIFIED:
      clear_line(l2[c][l], L2_INVALID);
    case L2_UPGRADE:
      l2[c][l].lost := true;
    case L2_UPGRADE_BROADCAST:
      if on_ring(c, l) then
        l2[c][l].lost := true;
      else
        clear_line(l2[c][l], L2_INVALID);
      endif;
    case L2_BROADCAST:
      if on_ring(c, l) then
        clear_line(l2[c][l], L2_CANCELLED);
      else
        clear_line(l2[c][l], L2_INVALID);
      endif;
    else
    endswitch;

    -- Fills and evicts of this line not yet presented belong to the victim, so
    -- the L2 drops them. One held at the port stays there.
    l2[c][l].fill_owed := false;
    undefine l2[c][l].fill_region;
    l2[c][l].evict_owed := false;

    if filters[c].victim.next_line = LINE_COUNT then
      filters[c].victim.live := false;
      undefine filters[c].victim.state;
      undefine filters[c].victim.count;
      undefine filters[c].victim.next_line;

      -- Fills and evicts presented or accepted by the edge that ends the walk
      -- belong to the victim, so they are marked to be ignored.
      for i: 0..LOCAL_DEPTH - 1 do
        if i < filters[c].local_used then
          if filters[c].local_queue[i].op = OP_FILL | filters[c].local_queue[i].op = OP_EVICT then
            filters[c].local_queue[i].stale := true;
          endif;
        endif;
      endfor;
      if filters[c].held.valid then
        filters[c].held.entry.stale := true;
      endif;
    endif;
  endrule;
  endruleset;

  -- filter answers a snoop from the other cluster

  rule "filter snoop"
    ring.phase = RING_SNOOP & ring.requester != c
  ==>
  var
    response: response_t;
    write: boolean;
  begin
    write := ring.kind != SNOOP_READ;
    if filters[c].victim.live then
      if filters[c].victim.state = REGION_CC | filters[c].victim.state = REGION_CD then
        response := 1;
      else
        response := 2;
      endif;
    elsif filters[c].entry.present then
      response := region_response(filters[c].entry.state, filters[c].entry.count);
      -- The requester takes a region answered 0 as unshared and may write
      -- it directly, so a read answered 0 raises the other part to dirty.
      if response = 0 then
        write := true;
      endif;
      filters[c].entry.state := state_after_snoop(filters[c].entry.state, write);
    else
      response := 0;
    endif;

    ring.response := response;
    if response = 0 then
      assert !holds_data(l2[c][ring.line]) "snoop skipped an L2 that holds the line";
      ring.phase := RING_RESPONSE;
      ring.dirty := false;
    else
      ring.phase := RING_L2_SNOOP;
    endif;
  endrule;

  -- L2 tags snooped after a nonzero region response

  rule "L2 snoop"
    ring.phase = RING_L2_SNOOP & ring.requester != c
  ==>
  var
    l: line_t;
    write: boolean;
  begin
    l := ring.line;
    write := ring.kind != SNOOP_READ;
    ring.dirty := l2[c][l].state = L2_MODIFIED;

    switch l2[c][l].state
    case L2_SHARED, L2_MODIFIED:
      if write then
        clear_line(l2[c][l], L2_INVALID);
        l2[c][l].evict_owed := true;
      else
        l2[c][l].state := L2_SHARED;
      endif;
    case L2_UPGRADE:
      if !l2[c][l].lost then
        if write then
          l2[c][l].lost := true;
          l2[c][l].evict_owed := true;
        else
          l2[c][l].snooped := true;
        endif;
      endif;
    case L2_UPGRADE_BROADCAST:
      if write & !l2[c][l].lost then
        clear_line(l2[c][l], L2_INVALID);
        l2[c][l].evict_owed := true;
      endif;
    case L2_LOOKUP:
      if write | l2[c][l].write then
        l2[c][l].snooped := true;
      endif;
    else
    endswitch;
    ring.phase := RING_RESPONSE;
  endrule;

  -- requester takes the combined response and the data

  rule "broadcast response"
    ring.phase = RING_RESPONSE & ring.requester = c
  ==>
  var
    l: line_t;
  begin
    l := ring.line;
    switch l2[c][l].state
    case L2_BROADCAST:
      if !ring.dirty then
        read_memory(c, l);
      endif;
      -- A read is held shared whatever the combined response. Its fill can
      -- reach the filter after a snoop, which would find the region clean
      -- here while the line is exclusive.
      if l2[c][l].write then
        clear_line(l2[c][l], L2_MODIFIED);
      else
        clear_line(l2[c][l], L2_SHARED);
      endif;
      l2[c][l].fill_owed := true;
      l2[c][l].fill_region := ring.response;
    case L2_UPGRADE_BROADCAST:
      if l2[c][l].lost then
        clear_line(l2[c][l], L2_INVALID);
      else
        clear_line(l2[c][l], L2_MODIFIED);
      endif;
    case L2_CANCELLED:
      clear_line(l2[c][l], L2_INVALID);
    else
      error "broadcast response without a request";
    endswitch;
    ring.phase := RING_IDLE;
    undefine ring.requester;
    undefine ring.line;
    undefine ring.kind;
    undefine ring.response;
    undefine ring.dirty;
  endrule;

  -- filter processes its oldest local operation

  rule "filter local"
    filters[c].local_used > 0 & !filters[c].victim.live
    & !((filters[c].local_queue[0].op = OP_READ
         | filters[c].local_queue[0].op = OP_WRITE
         | filters[c].local_queue[0].op = OP_UPGRADE)
        & filters[c].decisions_used = DECISION_DEPTH)
  ==>
  var
    operation: local_entry_t;
    write: boolean;
  begin
    operation := filters[c].local_queue[0];
    pop_local(c);
    write := operation.op != OP_READ;

    if operation.stale then
      return;
    endif;

    switch operation.op
    case OP_READ, OP_WRITE:
      if filters[c].entry.present then
        assert filters[c].entry.count < LINE_COUNT "count above the lines of a region";
        filters[c].entry.count := filters[c].entry.count + 1;
        push_decision(c, operation.line, lookup_broadcast(filters[c].entry.state, write));
        filters[c].entry.state := state_after_lookup(filters[c].entry.state, write);
      else
        filters[c].entry.present := true;
        filters[c].entry.count := 1;
        if write then
          filters[c].entry.state := REGION_PD;
        else
          filters[c].entry.state := REGION_PC;
        endif;
        push_decision(c, operation.line, true);
      endif;
    case OP_UPGRADE:
      if filters[c].entry.present then
        push_decision(c, operation.line, lookup_broadcast(filters[c].entry.state, true));
        filters[c].entry.state := state_after_lookup(filters[c].entry.state, true);
      else
        push_decision(c, operation.line, true);
      endif;
    case OP_FILL:
      assert filters[c].entry.present "fill to an untracked region";
      filters[c].entry.state := state_after_fill(filters[c].entry.state, operation.region);
    case OP_EVICT:
      assert filters[c].entry.present "evict to an untracked region";
      assert filters[c].entry.count > 0 "evict with a count of zero";
      filters[c].entry.count := filters[c].entry.count - 1;
    endswitch;
  endrule;

  -- filter replaces the region for a lookup of another region

  rule "replace region"
    filters[c].entry.present & !filters[c].victim.live
  ==>
    if filters[c].entry.count > 0 then
      filters[c].victim.live := true;
      filters[c].victim.state := filters[c].entry.state;
      filters[c].victim.count := filters[c].entry.count;
      filters[c].victim.next_line := 0;
    endif;
    filters[c].entry.present := false;
    undefine filters[c].entry.state;
    undefine filters[c].entry.count;
  endrule;

  -- walk of a live victim, after the decisions given before it was chosen

  rule "send back-invalidate"
    filters[c].victim.live
    & filters[c].victim.next_line < LINE_COUNT
    & !filters[c].backinv.valid
    & filters[c].decisions_used = 0
  ==>
    filters[c].backinv.valid := true;
    filters[c].backinv.line := filters[c].victim.next_line;
    filters[c].victim.next_line := filters[c].victim.next_line + 1;
  endrule;

endruleset;

startstate
begin
  for c: cluster_t do
    filters[c].entry.present := false;
    undefine filters[c].entry.state;
    undefine filters[c].entry.count;
    filters[c].victim.live := false;
    undefine filters[c].victim.state;
    undefine filters[c].victim.count;
    undefine filters[c].victim.next_line;
    undefine filters[c].local_queue;
    filters[c].local_used := 0;
    undefine filters[c].decisions;
    filters[c].decisions_used := 0;
    filters[c].backinv.valid := false;
    undefine filters[c].backinv.line;
    filters[c].held.valid := false;
    undefine filters[c].held.entry;
    for l: line_t do
      clear_line(l2[c][l], L2_INVALID);
      l2[c][l].fill_owed := false;
      undefine l2[c][l].fill_region;
      l2[c][l].evict_owed := false;
    endfor;
  endfor;
  ring.phase := RING_IDLE;
  undefine ring.requester;
  undefine ring.line;
  undefine ring.kind;
  undefine ring.response;
  undefine ring.dirty;
end;

-- ownership

invariant "one writer per line"
  forall c: cluster_t do
    forall l: line_t do
      l2[c][l].state = L2_MODIFIED -> !holds_data(l2[other(c)][l])
    endforall
  endforall;

-- data: a snoop answered clean must not hide a modified line

invariant "dirty lines answered dirty"
  forall c: cluster_t do
    forall l: line_t do
      (l2[c][l].state = L2_MODIFIED & filters[c].entry.present)
        -> (filters[c].entry.state != REGION_CC & filters[c].entry.state != REGION_CD)
    endforall
  endforall;

-- count and inclusion

invariant "count covers lines held or fetched"
  forall c: cluster_t do
    filters[c].entry.present -> filters[c].entry.count = expected_count(c)
  endforall;

invariant "L2 holds lines of tracked regions only"
  forall c: cluster_t do
    (!filters[c].entry.present & !filters[c].victim.live)
      -> forall l: line_t do
           !holds_data(l2[c][l]) & l2[c][l].state != L2_BROADCAST
         endforall
  endforall;

-- order and deadlock: every queue, the ring and every walk can drain

liveness "quiescent"
  ring.phase = RING_IDLE
  & forall c: cluster_t do
      filters[c].local_used = 0
      & filters[c].decisions_used = 0
      & !filters[c].victim.live
      & !filters[c].backinv.valid
      & !filters[c].held.valid
      & forall l: line_t do
          !l2[c][l].fill_owed & !l2[c][l].evict_owed
        endforall
    endforall;
