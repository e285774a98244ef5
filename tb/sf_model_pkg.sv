// Reference model of the region snoop filter, at the level of accepted transfers
package sf_model_pkg;

  import sf_pkg::*;

  // Edges that a request may spend between its acceptance and its turn at
  // the bank's SRAM when nothing holds the bank up. We keep it well above a
  // full snoop and local queue.
  localparam int SETTLE_EDGES = 64;

  // Sets of a bank in the design under test. The 512-set derivative is
  // built with SF_SETS=512, and its region tag is one bit shorter than the
  // product's. The model keeps tags in TAG_BITS bits, zero-extended.
`ifdef SF_SETS
  localparam int MODEL_SETS = `SF_SETS;
`else
  localparam int MODEL_SETS = SETS;
`endif
  localparam int MODEL_SET_BITS = $clog2(MODEL_SETS);
  localparam int MODEL_TAG_BITS = ADDR_BITS - 12 - MODEL_SET_BITS;

  // first set of the derivative's upper half, 0 in the product
  localparam int UPPER_BASE = MODEL_SETS - SETS;

  // address fields
  function automatic int addr_bank(logic [ADDR_BITS-1:0] addr);
    return int'(addr[11:9]);
  endfunction

  function automatic int addr_set(logic [ADDR_BITS-1:0] addr);
    return int'(addr[12 +: MODEL_SET_BITS]);
  endfunction

  function automatic logic [TAG_BITS-1:0] addr_tag(logic [ADDR_BITS-1:0] addr);
    return TAG_BITS'(addr[ADDR_BITS-1:12 + MODEL_SET_BITS]);
  endfunction

  // bank and set as one index
  function automatic int addr_set_key(logic [ADDR_BITS-1:0] addr);
    return addr_bank(addr) * MODEL_SETS + addr_set(addr);
  endfunction

  // Tag bits above the design's tag width are dropped.
  function automatic logic [ADDR_BITS-1:0] make_addr(logic [TAG_BITS-1:0] tag, int set, int bank, int line);
    return {tag[MODEL_TAG_BITS-1:0], MODEL_SET_BITS'(set), 3'(bank), 3'(line), 6'd0};
  endfunction

  // the same address with another region tag
  function automatic logic [ADDR_BITS-1:0] with_tag(logic [ADDR_BITS-1:0] addr, logic [TAG_BITS-1:0] tag);
    return make_addr(tag, addr_set(addr), addr_bank(addr), int'(addr[8:6])) | addr[5:0];
  endfunction

  // region: tag, set and bank, that is address bits 45 to 9
  function automatic logic [36:0] region_key(logic [ADDR_BITS-1:0] addr);
    return addr[45:9];
  endfunction

  function automatic logic [36:0] region_of(logic [TAG_BITS-1:0] tag, int set, int bank);
    return region_key(make_addr(tag, set, bank, 0));
  endfunction

  // state tables of the interface specification
  // A read that finds lines raises the other clusters' part to clean. A read
  // answered 0, a write and an invalidate raise it to dirty.
  function automatic logic [2:0] state_after_snoop(logic [2:0] state, logic [3:0] kind, int count);
    bit shared;
    shared = (kind == SNOOP_READ) && count > 0;
    case (state)
      REGION_PENDING_CLEAN: return REGION_CLEAN_DIRTY;
      REGION_PENDING_DIRTY: return REGION_DIRTY_DIRTY;
      REGION_CLEAN_CLEAN:   return shared ? REGION_CLEAN_CLEAN : REGION_CLEAN_DIRTY;
      REGION_CLEAN_DIRTY:   return REGION_CLEAN_DIRTY;
      REGION_DIRTY_INVALID: return shared ? REGION_DIRTY_CLEAN : REGION_DIRTY_DIRTY;
      REGION_DIRTY_CLEAN:   return shared ? REGION_DIRTY_CLEAN : REGION_DIRTY_DIRTY;
      default:              return state;
    endcase
  endfunction

  function automatic bit lookup_broadcast(logic [2:0] state, bit write);
    case (state)
      REGION_CLEAN_CLEAN:   return write;
      REGION_DIRTY_INVALID: return 1'b0;
      REGION_DIRTY_CLEAN:   return write;
      default:              return 1'b1;
    endcase
  endfunction

  function automatic logic [2:0] state_after_lookup(logic [2:0] state, bit write);
    if (!write) begin
      return state;
    end
    case (state)
      REGION_PENDING_CLEAN: return REGION_PENDING_DIRTY;
      REGION_CLEAN_CLEAN:   return REGION_DIRTY_CLEAN;
      REGION_CLEAN_DIRTY:   return REGION_DIRTY_DIRTY;
      default:              return state;
    endcase
  endfunction

  // A fill sets the other clusters' part of a pending region and never
  // lowers it elsewhere. Code 3 follows a direct decision and leaves a
  // tracked region as it is; on a pending region it counts as dirty.
  function automatic logic [2:0] state_after_fill(logic [2:0] state, logic [1:0] combined);
    case (state)
      REGION_PENDING_CLEAN: return (combined <= 1) ? REGION_CLEAN_CLEAN : REGION_CLEAN_DIRTY;
      REGION_PENDING_DIRTY: return (combined == 0) ? REGION_DIRTY_INVALID : (combined == 1) ? REGION_DIRTY_CLEAN : REGION_DIRTY_DIRTY;
      REGION_CLEAN_CLEAN:   return (combined == 2) ? REGION_CLEAN_DIRTY : REGION_CLEAN_CLEAN;
      REGION_CLEAN_DIRTY:   return REGION_CLEAN_DIRTY;
      REGION_DIRTY_INVALID: return (combined == 1) ? REGION_DIRTY_CLEAN : (combined == 2) ? REGION_DIRTY_DIRTY : REGION_DIRTY_INVALID;
      REGION_DIRTY_CLEAN:   return (combined == 2) ? REGION_DIRTY_DIRTY : REGION_DIRTY_CLEAN;
      default:              return state;
    endcase
  endfunction

  function automatic int present_response(logic [2:0] state, int count);
    if (count == 0) begin
      return RESPONSE_NONE;
    end
    return (state inside {REGION_CLEAN_CLEAN, REGION_CLEAN_DIRTY}) ? RESPONSE_CLEAN : RESPONSE_DIRTY;
  endfunction

  // pseudo-LRU
  function automatic int plru_way(logic [2:0] bits);
    if (!bits[0]) begin
      return bits[1] ? 1 : 0;
    end
    return bits[2] ? 3 : 2;
  endfunction

  function automatic logic [2:0] plru_touch(logic [2:0] bits, int way);
    logic [2:0] next;
    next = bits;
    next[0] = (way < 2);
    if (way < 2) begin
      next[1] = (way == 0);
    end else begin
      next[2] = (way == 2);
    end
    return next;
  endfunction

  // live victim
  class sf_victim;
    int bank;
    int set;
    logic [TAG_BITS-1:0] tag;
    logic [2:0] state;
    int count;
    int next_line;
    // decisions that must be accepted before its walk: those its bank had
    // given and that of the lookup that chose it
    bit [255:0] older_decisions;
  endclass

  // Local operation as the model sees it. An operation is presented at the
  // first edge at which local_valid shows it, and accepted at or after that.
  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [1:0] op;
    logic [1:0] region;
    logic [LOOKUP_TAG_BITS-1:0] lookup_tag;
    longint presented;
    longint accepted;
  } local_request_t;

  // Decision of a lookup, without the force-broadcast bit. A bank processes
  // its local operations in the order accepted, so its decisions keep that
  // order.
  typedef struct {
    int bank;
    bit broadcast;
  } decision_t;

  class sf_model;

    logic [TAG_BITS-1:0] way_tag [BANKS][MODEL_SETS][WAYS];
    logic [2:0] way_state [BANKS][MODEL_SETS][WAYS];
    int way_count [BANKS][MODEL_SETS][WAYS];
    bit way_bad [BANKS][MODEL_SETS][WAYS];
    logic [2:0] plru [BANKS][MODEL_SETS];

    sf_victim victims [$];
    local_request_t waiting [$];

    // decisions given and not yet accepted, by lookup tag
    decision_t decisions [int];
    int decision_order [BANKS][$];

    // edge of the bench, and when each set last released held operations
    // and each region last ended as a victim
    longint now;
    longint released_at [int];
    longint victim_ended_at [logic [36:0]];
    int victim_ended_response [logic [36:0]];

    // Cleared while the bench holds backinv_ready low, so that no walk can
    // end under a snoop and a live victim must answer from its state.
    bit walks_may_end;

    // parity errors that the PARITY counter may show, and the first one
    // While CONTROL bit 2 is set no error is counted, but the first is
    // still logged.
    bit counters_frozen;
    int unsigned parity_low;
    int unsigned parity_high;
    bit error_logged;
    int error_bank;
    int error_set;
    bit [3:0] error_ways;

    // stale fills and evicts ignored, for the run's summary
    int unsigned stale_ignored;

    // what the last failed check found
    string failure;

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < MODEL_SETS; s++) begin
          plru[b][s] = 3'b000;
          for (int w = 0; w < WAYS; w++) begin
            way_tag[b][s][w] = '0;
            way_state[b][s][w] = REGION_INVALID;
            way_count[b][s][w] = 0;
            way_bad[b][s][w] = 1'b0;
          end
        end
        decision_order[b].delete();
      end
      victims.delete();
      waiting.delete();
      decisions.delete();
      released_at.delete();
      victim_ended_at.delete();
      parity_low = 0;
      parity_high = 0;
      counters_frozen = 1'b0;
      failure = "";
      walks_may_end = 1'b1;
      victim_ended_response.delete();
      stale_ignored = 0;
      clear_error();
    endfunction

    function void clear_counters();
      parity_low = 0;
      parity_high = 0;
    endfunction

    function void clear_error();
      error_logged = 1'b0;
      error_bank = 0;
      error_set = 0;
      error_ways = 4'b0000;
    endfunction

    // queries
    function int find_way(int bank, int set, logic [TAG_BITS-1:0] tag);
      for (int w = 0; w < WAYS; w++) begin
        if (!way_bad[bank][set][w] && way_state[bank][set][w] != REGION_INVALID && way_tag[bank][set][w] == tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int find_victim(int bank, int set, logic [TAG_BITS-1:0] tag);
      foreach (victims[i]) begin
        if (victims[i].bank == bank && victims[i].set == set && victims[i].tag == tag) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit is_live_victim(logic [ADDR_BITS-1:0] addr);
      return find_victim(addr_bank(addr), addr_set(addr), addr_tag(addr)) >= 0;
    endfunction

    function bit set_has_waiting(int set_key);
      foreach (waiting[i]) begin
        if (addr_set_key(waiting[i].addr) == set_key) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // a region whose victim ended so lately that the bank may still hold it
    function bit victim_just_ended(logic [ADDR_BITS-1:0] addr);
      logic [36:0] key;
      key = region_key(addr);
      return victim_ended_at.exists(key) && now - victim_ended_at[key] < SETTLE_EDGES;
    endfunction

    function int bad_ways(int bank, int set);
      int n;
      n = 0;
      for (int w = 0; w < WAYS; w++) begin
        n += way_bad[bank][set][w];
      end
      return n;
    endfunction

    function int victims_in_bank(int bank);
      int n;
      n = 0;
      foreach (victims[i]) begin
        n += (victims[i].bank == bank);
      end
      return n;
    endfunction

    // A flipped bit leaves the word with bad parity until the next core reset.
    function void corrupt(int bank, int set, int way);
      way_bad[bank][set][way] = 1'b1;
    endfunction

    // A request that reads a set with bad ways is counted once or once for
    // each bad way, and the first one goes to the log.
    function void note_parity(int bank, int set, bit certain);
      int n;
      n = bad_ways(bank, set);
      if (n == 0) begin
        return;
      end
      if (!counters_frozen) begin
        parity_high += n;
        parity_low += certain;
      end
      if (!certain) begin
        return;
      end
      if (!error_logged) begin
        error_logged = 1'b1;
        error_bank = bank;
        error_set = set;
        for (int w = 0; w < WAYS; w++) begin
          error_ways[w] = way_bad[bank][set][w];
        end
      end
    endfunction

    // Snoop at acceptance. Returns the response; alternative is another
    // response that is allowed, or -1. A live victim that is close to the end
    // of its walk, or has just ended, may be seen either way.
    function int snoop(logic [ADDR_BITS-1:0] addr, logic [3:0] kind, output int alternative);
      int bank;
      int set;
      int way;
      int victim;
      int response;
      logic [TAG_BITS-1:0] tag;
      bank = addr_bank(addr);
      set = addr_set(addr);
      tag = addr_tag(addr);
      alternative = -1;
      if (kind > SNOOP_INVALIDATE) begin
        note_parity(bank, set, 1'b0);
        return RESPONSE_DIRTY;
      end
      note_parity(bank, set, 1'b1);
      way = find_way(bank, set, tag);
      victim = find_victim(bank, set, tag);
      if (bad_ways(bank, set) > 0) begin
        if (way >= 0) begin
          way_state[bank][set][way] = state_after_snoop(way_state[bank][set][way], kind, way_count[bank][set][way]);
        end
        return RESPONSE_DIRTY;
      end
      if (victim >= 0) begin
        response = (victims[victim].state inside {REGION_CLEAN_CLEAN, REGION_CLEAN_DIRTY}) ? RESPONSE_CLEAN : RESPONSE_DIRTY;
        if (walks_may_end && way < 0) begin
          alternative = RESPONSE_NONE;
        end
        return response;
      end
      if (way < 0) begin
        if (victim_just_ended(addr)) begin
          alternative = victim_ended_response[region_key(addr)];
        end
        return RESPONSE_NONE;
      end
      response = present_response(way_state[bank][set][way], way_count[bank][set][way]);
      way_state[bank][set][way] = state_after_snoop(way_state[bank][set][way], kind, way_count[bank][set][way]);
      return response;
    endfunction

    // Local operation at acceptance. An operation on a live victim's region,
    // or behind one of its bank that waits, is held until it may go on.
    function void local_op(local_request_t request);
      if (must_wait(request)) begin
        note_parity(addr_bank(request.addr), addr_set(request.addr), 1'b0);
        waiting.push_back(request);
        return;
      end
      process_local(request);
    endfunction

    // A fill or evict presented no later than the last back-invalidate of a
    // victim of its region, and processed after it, is stale, even when the
    // port accepts it after that edge.
    function bit is_stale(local_request_t request);
      logic [36:0] key;
      key = region_key(request.addr);
      return request.op inside {OP_FILL, OP_EVICT} && victim_ended_at.exists(key) && victim_ended_at[key] >= request.presented;
    endfunction

    function void process_local(local_request_t request);
      int bank;
      int set;
      int way;
      logic [TAG_BITS-1:0] tag;
      bank = addr_bank(request.addr);
      set = addr_set(request.addr);
      tag = addr_tag(request.addr);
      note_parity(bank, set, 1'b1);
      if (is_stale(request)) begin
        stale_ignored++;
        return;
      end
      way = find_way(bank, set, tag);
      case (request.op)
        OP_FILL: begin
          if (way >= 0) begin
            way_state[bank][set][way] = state_after_fill(way_state[bank][set][way], request.region);
          end
        end
        OP_EVICT: begin
          if (way >= 0 && way_count[bank][set][way] > 0) begin
            way_count[bank][set][way]--;
          end
        end
        default: begin
          bit broadcast;
          broadcast = lookup(request, bank, set, tag, way);
          decisions[int'(request.lookup_tag)] = '{bank: bank, broadcast: broadcast};
          decision_order[bank].push_back(int'(request.lookup_tag));
        end
      endcase
    endfunction

    // victim selection
    // The counts are those left by every earlier fill, evict and lookup, as
    // the bank's forwarding gives them.
    function int choose_way(int bank, int set);
      int chosen;
      chosen = -1;
      for (int w = 0; w < WAYS && chosen < 0; w++) begin
        if (!way_bad[bank][set][w] && way_state[bank][set][w] == REGION_INVALID) begin
          chosen = w;
        end
      end
      for (int w = 0; w < WAYS && chosen < 0; w++) begin
        if (!way_bad[bank][set][w] && way_state[bank][set][w] != REGION_INVALID && way_count[bank][set][w] == 0) begin
          chosen = w;
        end
      end
      if (chosen < 0 && !way_bad[bank][set][plru_way(plru[bank][set])]) begin
        chosen = plru_way(plru[bank][set]);
      end
      for (int w = 0; w < WAYS && chosen < 0; w++) begin
        if (!way_bad[bank][set][w]) begin
          chosen = w;
        end
      end
      return chosen;
    endfunction

    function bit lookup(local_request_t request, int bank, int set, logic [TAG_BITS-1:0] tag, int way);
      bit write;
      bit upgrade;
      bit broadcast;
      int chosen;
      sf_victim victim;
      write = (request.op == OP_WRITE_LOOKUP);
      upgrade = write && request.region[0];
      if (way >= 0) begin
        broadcast = lookup_broadcast(way_state[bank][set][way], write) || bad_ways(bank, set) > 0;
        way_state[bank][set][way] = state_after_lookup(way_state[bank][set][way], write);
        if (!upgrade && way_count[bank][set][way] < 8) begin
          way_count[bank][set][way]++;
        end
        plru[bank][set] = plru_touch(plru[bank][set], way);
        return broadcast;
      end
      if (upgrade) begin
        return 1'b1;
      end

      chosen = choose_way(bank, set);
      if (chosen < 0) begin
        return 1'b1;
      end

      // allocation
      if (way_state[bank][set][chosen] != REGION_INVALID && way_count[bank][set][chosen] > 0) begin
        victim = new();
        victim.bank = bank;
        victim.set = set;
        victim.tag = way_tag[bank][set][chosen];
        victim.state = way_state[bank][set][chosen];
        victim.count = way_count[bank][set][chosen];
        victim.next_line = 0;
        victim.older_decisions = '0;
        victim.older_decisions[request.lookup_tag] = 1'b1;
        foreach (decisions[t]) begin
          if (decisions[t].bank == bank) begin
            victim.older_decisions[t] = 1'b1;
          end
        end
        victims.push_back(victim);
      end
      way_tag[bank][set][chosen] = tag;
      way_state[bank][set][chosen] = write ? REGION_PENDING_DIRTY : REGION_PENDING_CLEAN;
      way_count[bank][set][chosen] = 1;
      plru[bank][set] = plru_touch(plru[bank][set], chosen);
      return 1'b1;
    endfunction

    // Decision accepted. Returns 0 and sets failure when it is not expected.
    function bit decision(int lookup_tag, bit broadcast, bit force_allowed, bit force_required);
      decision_t expected;
      if (!decisions.exists(lookup_tag)) begin
        failure = $sformatf("decision with tag %0d that no lookup waits for", lookup_tag);
        return 1'b0;
      end
      expected = decisions[lookup_tag];
      decisions.delete(lookup_tag);
      if (decision_order[expected.bank].size() == 0 || decision_order[expected.bank][0] != lookup_tag) begin
        failure = $sformatf("decision with tag %0d of bank %0d overtook tag %0d of the same bank",
                            lookup_tag, expected.bank,
                            (decision_order[expected.bank].size() > 0) ? decision_order[expected.bank][0] : -1);
        return 1'b0;
      end
      void'(decision_order[expected.bank].pop_front());
      if (broadcast != expected.broadcast && !(broadcast && force_allowed)) begin
        failure = $sformatf("decision with tag %0d is %0d, expected %0d", lookup_tag, broadcast, expected.broadcast);
        return 1'b0;
      end
      if (!broadcast && force_required) begin
        failure = $sformatf("decision with tag %0d is direct while broadcast is forced", lookup_tag);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Back-invalidate accepted. Returns 0 and sets failure when no live
    // victim expects this line next or its bank still owes a decision.
    function bit backinv(logic [BACKINV_ADDR_BITS-1:0] line_addr);
      int bank;
      int set;
      int line;
      int victim;
      logic [TAG_BITS-1:0] tag;
      bank = int'(line_addr[5:3]);
      set = int'(line_addr[6 +: MODEL_SET_BITS]);
      tag = TAG_BITS'(line_addr[BACKINV_ADDR_BITS-1:6 + MODEL_SET_BITS]);
      line = int'(line_addr[2:0]);
      victim = find_victim(bank, set, tag);
      if (victim < 0) begin
        failure = $sformatf("back-invalidate of line %h, which no live victim holds", line_addr);
        return 1'b0;
      end
      if (victims[victim].next_line != line) begin
        failure = $sformatf("back-invalidate of line %0d of region %h, expected line %0d",
                            line, line_addr[39:3], victims[victim].next_line);
        return 1'b0;
      end
      if (line == 0) begin
        foreach (decisions[t]) begin
          if (victims[victim].older_decisions[t] && failure == "") begin
            failure = $sformatf("back-invalidate of region %h before the decision with tag %0d", line_addr[39:3], t);
          end
        end
      end
      victims[victim].next_line++;
      if (victims[victim].next_line == 8) begin
        victim_ended_at[line_addr[39:3]] = now;
        victim_ended_response[line_addr[39:3]] =
          (victims[victim].state inside {REGION_CLEAN_CLEAN, REGION_CLEAN_DIRTY}) ? RESPONSE_CLEAN : RESPONSE_DIRTY;
        victims.delete(victim);
        release_waiting();
      end
      return failure == "";
    endfunction

    // An operation waits while its region is a live victim, and a miss
    // lookup while its bank has no free victim slot (an upgrade needs none). Local operations of a bank stay
    // in order, so every later one of the bank waits behind one that waits.
    function bit must_wait(local_request_t request);
      int bank;
      bank = addr_bank(request.addr);
      if (is_live_victim(request.addr)) begin
        return 1'b1;
      end
      if (request.op inside {OP_READ_LOOKUP, OP_WRITE_LOOKUP}
          && !(request.op == OP_WRITE_LOOKUP && request.region[0])
          && victims_in_bank(bank) >= VICTIM_ENTRIES) begin
        return 1'b1;
      end
      foreach (waiting[i]) begin
        if (addr_bank(waiting[i].addr) == bank) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Held operations go on in order once they no longer have to wait.
    function void release_waiting();
      local_request_t held [$];
      local_request_t request;
      held = waiting;
      waiting.delete();
      foreach (held[i]) begin
        request = held[i];
        if (must_wait(request)) begin
          waiting.push_back(request);
        end else begin
          released_at[addr_set_key(request.addr)] = now;
          process_local(request);
        end
      end
    endfunction

  endclass

endpackage
