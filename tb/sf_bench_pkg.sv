// Bench state shared by the runs: the L2's lines, the scoreboard and the traffic
package sf_bench_pkg;

  import sf_pkg::*;
  import sf_model_pkg::*;

  typedef enum int {
    LINE_MISS    = 1,
    LINE_DECIDED = 2,
    LINE_HELD    = 3,
    LINE_TAKEN   = 4
  } line_state_t;

  // force-broadcast bit as the bench knows it
  localparam int FORCE_OFF = 0;
  localparam int FORCE_CHANGING = 1;
  localparam int FORCE_ON = 2;

  // counted transfers, as bits of a mask
  localparam int EVENT_SNOOP = 1;
  localparam int EVENT_NONE = 2;
  localparam int EVENT_LOOKUP = 4;
  localparam int EVENT_DIRECT = 8;
  localparam int EVENT_FILL = 16;
  localparam int EVENT_EVICT = 32;
  localparam int EVENT_BACKINV = 64;
  localparam int EVENT_UNKNOWN = 128;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [3:0] kind;
    int expected;
    bit gated;
    logic [ADDR_BITS-1:0] gate_line;
    int delay;
    int unsigned gate_transfers;
  } snoop_item_t;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [1:0] op;
    logic [1:0] region;
    int expected;
    bit paired;
    int pair_lead;
    logic [39:0] pair_line;
  } local_item_t;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    bit write;
    bit upgrade;
    bit marked;
    longint accepted;
    int force_state;
    int expected;
  } lookup_info_t;

  typedef struct {
    int response;
    int alternative;
    int expected;
    int set_key;
    logic [ADDR_BITS-1:0] addr;
    logic [3:0] kind;
    longint accepted;
  } response_info_t;

  function automatic logic [39:0] line_of(logic [ADDR_BITS-1:0] addr);
    return addr[45:6];
  endfunction

  function automatic snoop_item_t snoop_item(logic [ADDR_BITS-1:0] addr, logic [3:0] kind, int expected = -1);
    snoop_item_t item;
    item.addr = addr;
    item.kind = kind;
    item.expected = expected;
    item.gated = 1'b0;
    item.gate_line = '0;
    item.delay = -1;
    item.gate_transfers = 0;
    return item;
  endfunction

  function automatic local_item_t local_item(logic [ADDR_BITS-1:0] addr, logic [1:0] op, logic [1:0] region = 2'd0,
                                             int expected = -1);
    local_item_t item;
    item.addr = addr;
    item.op = op;
    item.region = region;
    item.expected = expected;
    item.paired = 1'b0;
    item.pair_lead = 0;
    item.pair_line = '0;
    return item;
  endfunction

  class sf_bench;

    sf_model model;
    longint now;
    string failures [$];

    // The L2's lines, by line address. A held line is shared unless the L2
    // may modify it, after a write miss or an upgrade.
    line_state_t lines [logic [39:0]];
    longint decided_at [logic [39:0]];
    bit upgrade_pending [logic [39:0]];
    bit miss_write [logic [39:0]];
    bit decided_direct [logic [39:0]];
    bit modifiable [logic [39:0]];
    bit upgrade_lost [logic [39:0]];

    // Local operations that the L2 owes before any other: the evict and new
    // lookup of an abandoned miss, and a repeated upgrade. Lines whose decided
    // miss a back-invalidate cancelled are looked up again later.
    local_item_t owed [$];
    logic [39:0] repeats [$];
    int unsigned marked_misses;
    int unsigned marked_upgrades;
    int unsigned upgrades_repeated;

    // lookups accepted and not yet decided, by tag
    lookup_info_t lookups [int];
    bit [255:0] tag_reserved;
    int tag_next;

    // responses owed, in snoop order
    response_info_t responses [$];

    // race fences, by bank and set
    longint last_local [int];
    longint settle_until [int];
    int snoops_waiting [int];
    int lookups_waiting [int];

    // sets of the requests on the wires and not yet taken, or -1
    int wire_snoop_key;
    int wire_local_key;

    // transfers seen at the ports
    int unsigned snoops;
    int unsigned snoops_none;
    int unsigned lookups_accepted;
    int unsigned direct;
    int unsigned fills;
    int unsigned evicts;
    int unsigned backinvs;
    int unsigned unknown;
    int force_state;

    // The last CONTROL write whose edge is known: from control_edge on the
    // counters take its bit 2, and its clear empties them of every transfer
    // up to that edge. Kinds of the transfers accepted at that edge.
    longint control_edge;
    bit freeze_pending;
    bit freeze_next;
    bit clear_pending;
    int control_edge_events;

    // worst latencies, in edges
    int snoop_latency;
    int lookup_latency;

    // traffic choices of the random runs
    bit [7:0] bank_mask;
    int pool_sets [BANKS][$];
    int pool_tags;
    int unknown_percent;
    int lookup_limit;
    int local_weights [6];

    function new();
      model = new();
      bank_mask = 8'hff;
      pool_tags = 6;
      unknown_percent = 0;
      lookup_limit = 24;
      local_weights = '{30, 25, 15, 8, 4, 10};
      for (int b = 0; b < BANKS; b++) begin
        pool_sets[b] = '{3 + 8 * b, 77 + 8 * b + UPPER_BASE, 150 + 8 * b, 100 + 8 * b + UPPER_BASE, 25 + 8 * b,
                         180 + 4 * b + UPPER_BASE};
      end
      reset();
    endfunction

    function void fail(string message);
      failures.push_back(message);
    endfunction

    // Core reset: the filter forgets everything and the L2 is flushed with it.
    function void reset();
      model.reset();
      lines.delete();
      decided_at.delete();
      upgrade_pending.delete();
      miss_write.delete();
      decided_direct.delete();
      modifiable.delete();
      upgrade_lost.delete();
      owed.delete();
      repeats.delete();
      marked_misses = 0;
      marked_upgrades = 0;
      upgrades_repeated = 0;
      lookups.delete();
      tag_reserved = '0;
      tag_next = 0;
      responses.delete();
      last_local.delete();
      settle_until.delete();
      snoops_waiting.delete();
      lookups_waiting.delete();
      wire_snoop_key = -1;
      wire_local_key = -1;
      clear_counts();
      force_state = FORCE_OFF;
      control_edge = -1;
      freeze_pending = 1'b0;
      freeze_next = 1'b0;
      clear_pending = 1'b0;
      control_edge_events = 0;
      snoop_latency = 0;
      lookup_latency = 0;
    endfunction

    function void clear_counts();
      snoops = 0;
      snoops_none = 0;
      lookups_accepted = 0;
      direct = 0;
      fills = 0;
      evicts = 0;
      backinvs = 0;
      unknown = 0;
      model.clear_counters();
    endfunction

    function void set_now(longint edge_number);
      now = edge_number;
      model.now = edge_number;
      if (freeze_pending && now >= control_edge) begin
        model.counters_frozen = freeze_next;
        freeze_pending = 1'b0;
      end
      if (clear_pending && now > control_edge) begin
        clear_counts();
        clear_pending = 1'b0;
      end
    endfunction

    function void control_written(longint edge_number, bit freeze, bit clear);
      control_edge = edge_number;
      freeze_pending = 1'b1;
      freeze_next = freeze;
      clear_pending = clear;
      control_edge_events = 0;
    endfunction

    // A transfer counts unless the counters are frozen at this edge.
    function bit counted(int kind);
      if (now == control_edge) begin
        control_edge_events |= kind;
      end
      return !model.counters_frozen;
    endfunction

    // lookup tags
    function int reserve_tag();
      for (int i = 0; i < 256; i++) begin
        int tag;
        tag = (tag_next + i) % 256;
        if (!tag_reserved[tag]) begin
          tag_reserved[tag] = 1'b1;
          tag_next = (tag + 1) % 256;
          return tag;
        end
      end
      return -1;
    endfunction

    function line_state_t line_state(logic [ADDR_BITS-1:0] addr);
      logic [39:0] line;
      line = line_of(addr);
      return lines.exists(line) ? lines[line] : line_state_t'(0);
    endfunction

    // snoop accepted
    function void snoop_accepted(logic [ADDR_BITS-1:0] addr, logic [3:0] kind);
      response_info_t info;
      logic [39:0] line;
      if (counted(EVENT_SNOOP)) begin
        snoops++;
      end
      info.response = model.snoop(addr, kind, info.alternative);
      info.expected = -1;
      info.addr = addr;
      info.kind = kind;
      info.accepted = now;
      info.set_key = -1;
      if (kind > SNOOP_INVALIDATE) begin
        if (counted(EVENT_UNKNOWN)) begin
          unknown++;
        end
      end else begin
        info.set_key = addr_set_key(addr);
        snoops_waiting[info.set_key] = snoops_waiting.exists(info.set_key) ? snoops_waiting[info.set_key] + 1 : 1;
      end
      responses.push_back(info);

      // A write or invalidate takes the line from the L2, which then evicts
      // it. A read leaves the L2 a shared copy.
      line = line_of(addr);
      if (kind inside {SNOOP_WRITE, SNOOP_INVALIDATE} && lines.exists(line) && lines[line] == LINE_HELD) begin
        lines[line] = LINE_TAKEN;
      end
      if (kind == SNOOP_READ) begin
        modifiable.delete(line);
      end
    endfunction

    // the run's own expectation for the snoop just accepted
    function void expect_response(int expected);
      if (expected >= 0 && responses.size() > 0) begin
        responses[responses.size() - 1].expected = expected;
        if (responses[responses.size() - 1].response != expected) begin
          fail($sformatf("the model answers %0d to the snoop of %h, the specification %0d",
                         responses[responses.size() - 1].response, responses[responses.size() - 1].addr, expected));
        end
      end
    endfunction

    // response accepted
    function void response(int region);
      response_info_t info;
      if (responses.size() == 0) begin
        fail($sformatf("response %0d with no snoop waiting for one", region));
        return;
      end
      info = responses.pop_front();
      if (region == 0 && counted(EVENT_NONE)) begin
        snoops_none++;
      end
      if (info.set_key >= 0) begin
        snoops_waiting[info.set_key]--;
      end
      if (info.expected >= 0 && region != info.expected) begin
        fail($sformatf("response %0d to the snoop of %h accepted at edge %0d, the specification gives %0d",
                       region, info.addr, info.accepted, info.expected));
      end else if (region != info.response && region != info.alternative) begin
        fail($sformatf("response %0d to the snoop of %h accepted at edge %0d, expected %0d%s",
                       region, info.addr, info.accepted, info.response,
                       (info.alternative >= 0) ? $sformatf(" or %0d", info.alternative) : ""));
      end
      if (int'(now - info.accepted) > snoop_latency) begin
        snoop_latency = int'(now - info.accepted);
      end
      mark_lookups(info);
    endfunction

    // The ring snoops the L2 after the filter's response. A snoop that meets
    // the L2's own undecided miss or upgrade of the line marks it when either
    // is a write. Lookups accepted from this edge on are ordered after the
    // snoop, so only older ones are marked.
    function void mark_lookups(response_info_t info);
      bit snoop_write;
      if (info.kind > SNOOP_INVALIDATE) begin
        return;
      end
      snoop_write = info.kind inside {SNOOP_WRITE, SNOOP_INVALIDATE};
      foreach (lookups[t]) begin
        if (line_of(lookups[t].addr) == line_of(info.addr) && lookups[t].accepted < now
            && (snoop_write || lookups[t].write)) begin
          lookups[t].marked = 1'b1;
        end
      end
    endfunction

    // local operation accepted, first presented at edge presented
    function void local_accepted(local_item_t item, int lookup_tag, longint presented);
      local_request_t request;
      lookup_info_t info;
      logic [39:0] line;
      int key;
      key = addr_set_key(item.addr);
      line = line_of(item.addr);
      last_local[key] = now;
      if (!settle_until.exists(key) || settle_until[key] < now + SETTLE_EDGES) begin
        settle_until[key] = now + SETTLE_EDGES;
      end
      // A fill of a miss that a back-invalidate cancelled while the fill was
      // on the wire brings data that the L2 discards.
      case (item.op)
        OP_FILL: begin
          if (counted(EVENT_FILL)) begin
            fills++;
          end
          if (lines.exists(line) && lines[line] == LINE_DECIDED) begin
            lines[line] = LINE_HELD;
            if (miss_write.exists(line) && miss_write[line]) begin
              modifiable[line] = 1'b1;
            end
          end
        end
        OP_EVICT: begin
          if (counted(EVENT_EVICT)) begin
            evicts++;
          end
          lines.delete(line);
          modifiable.delete(line);
        end
        default: begin
          if (counted(EVENT_LOOKUP)) begin
            lookups_accepted++;
          end
          info.addr = item.addr;
          info.write = (item.op == OP_WRITE_LOOKUP);
          info.upgrade = (item.op == OP_WRITE_LOOKUP) && item.region[0];
          info.marked = 1'b0;
          info.accepted = now;
          info.force_state = force_state;
          info.expected = item.expected;
          lookups[lookup_tag] = info;
          lookups_waiting[key] = lookups_waiting.exists(key) ? lookups_waiting[key] + 1 : 1;
          if (info.upgrade) begin
            upgrade_pending[line] = 1'b1;
          end else begin
            lines[line] = LINE_MISS;
            miss_write[line] = info.write;
          end
        end
      endcase
      request.addr = item.addr;
      request.op = item.op;
      request.region = item.region;
      request.lookup_tag = 8'(lookup_tag);
      request.presented = presented;
      request.accepted = now;
      model.local_op(request);
      if (model.failure != "") begin
        fail(model.failure);
        model.failure = "";
      end
    endfunction

    // decision accepted
    function void decision(int lookup_tag, bit broadcast);
      lookup_info_t info;
      logic [39:0] line;
      int key;
      bit force_allowed;
      bit force_required;
      if (!broadcast && counted(EVENT_DIRECT)) begin
        direct++;
      end
      if (!lookups.exists(lookup_tag)) begin
        fail($sformatf("decision with tag %0d that no lookup waits for", lookup_tag));
        return;
      end
      info = lookups[lookup_tag];
      lookups.delete(lookup_tag);
      tag_reserved[lookup_tag] = 1'b0;
      force_allowed = (info.force_state != FORCE_OFF) || (force_state != FORCE_OFF);
      force_required = (info.force_state == FORCE_ON) && (force_state == FORCE_ON);
      if (!model.decision(lookup_tag, broadcast, force_allowed, force_required)) begin
        fail($sformatf("%s (lookup of %h accepted at edge %0d)", model.failure, info.addr, info.accepted));
        model.failure = "";
      end
      if (info.expected >= 0 && int'(broadcast) != info.expected && !(broadcast && force_allowed)) begin
        fail($sformatf("decision %0d for the lookup of %h, the specification gives %0d", broadcast, info.addr, info.expected));
      end
      if (int'(now - info.accepted) > lookup_latency) begin
        lookup_latency = int'(now - info.accepted);
      end

      // L2 side
      // A marked miss or upgrade that goes direct is ordered before a snoop
      // that the L2 has already seen, so the L2 does not use it. An upgrade
      // of a line that a back-invalidate removed becomes a write miss.
      line = line_of(info.addr);
      if (info.upgrade) begin
        upgrade_pending.delete(line);
        if (upgrade_lost.exists(line)) begin
          upgrade_lost.delete(line);
          upgrades_repeated++;
          owed.push_back(local_item({line, 6'd0}, OP_WRITE_LOOKUP));
        end else if (lines.exists(line) && lines[line] == LINE_HELD) begin
          if (info.marked && !broadcast) begin
            marked_upgrades++;
            owed.push_back(local_item({line, 6'd0}, OP_WRITE_LOOKUP, 2'd1));
          end else begin
            modifiable[line] = 1'b1;
          end
        end
      end else if (lines.exists(line) && lines[line] == LINE_MISS) begin
        if (info.marked && !broadcast) begin
          marked_misses++;
          owed.push_back(local_item({line, 6'd0}, OP_EVICT));
          owed.push_back(local_item({line, 6'd0}, info.write ? OP_WRITE_LOOKUP : OP_READ_LOOKUP));
        end else begin
          lines[line] = LINE_DECIDED;
          decided_at[line] = now;
          decided_direct[line] = !broadcast;
        end
      end

      // Operations of the bank that queued behind this lookup reach the SRAM
      // only after it has gone.
      key = addr_set_key(info.addr);
      lookups_waiting[key]--;
      for (int s = 0; s < MODEL_SETS; s++) begin
        int other;
        other = addr_bank(info.addr) * MODEL_SETS + s;
        if (last_local.exists(other) && last_local[other] >= info.accepted && settle_until[other] < now + SETTLE_EDGES) begin
          settle_until[other] = now + SETTLE_EDGES;
        end
      end
    endfunction

    // back-invalidate accepted
    // The L2 removes a line that it holds and drops the fill or evict that it
    // has not sent. A decided miss is cancelled and looked up again later.
    function void backinv(logic [BACKINV_ADDR_BITS-1:0] line);
      if (counted(EVENT_BACKINV)) begin
        backinvs++;
      end
      if (!model.backinv(line)) begin
        fail(model.failure);
        model.failure = "";
      end
      if (upgrade_pending.exists(line)) begin
        upgrade_lost[line] = 1'b1;
      end
      if (lines.exists(line) && lines[line] inside {LINE_HELD, LINE_DECIDED, LINE_TAKEN}) begin
        if (lines[line] == LINE_DECIDED) begin
          repeats.push_back(line);
        end
        lines.delete(line);
        modifiable.delete(line);
      end
    endfunction

    // fences against the races whose order the specification leaves free
    function bit set_settled(int key);
      longint last;
      if (model.set_has_waiting(key)) begin
        return 1'b0;
      end
      if (model.released_at.exists(key) && now < model.released_at[key] + SETTLE_EDGES) begin
        return 1'b0;
      end
      if (lookups_waiting.exists(key) && lookups_waiting[key] > 0) begin
        return 1'b0;
      end
      if (settle_until.exists(key) && now < settle_until[key]) begin
        return 1'b0;
      end
      if (!last_local.exists(key)) begin
        return 1'b1;
      end
      last = last_local[key];
      foreach (lookups[t]) begin
        if (addr_bank(lookups[t].addr) == key / MODEL_SETS && lookups[t].accepted <= last) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit snoop_allowed(logic [ADDR_BITS-1:0] addr);
      return addr_set_key(addr) != wire_local_key && set_settled(addr_set_key(addr));
    endfunction

    function bit local_allowed(logic [ADDR_BITS-1:0] addr);
      int key;
      key = addr_set_key(addr);
      if (key == wire_snoop_key || (snoops_waiting.exists(key) && snoops_waiting[key] > 0)) begin
        return 1'b0;
      end
      if (model.set_has_waiting(key)) begin
        return 1'b0;
      end
      if (model.released_at.exists(key) && now < model.released_at[key] + SETTLE_EDGES) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // nothing owed in either direction
    function bit quiet();
      return responses.size() == 0 && lookups.size() == 0 && model.waiting.size() == 0 && model.victims.size() == 0
             && owed.size() == 0;
    endfunction

    function string owed_text();
      string text;
      text = $sformatf("%0d responses, %0d decisions, %0d held operations, %0d live victims, %0d owed local operations",
                       responses.size(), lookups.size(), model.waiting.size(), model.victims.size(), owed.size());
      foreach (lookups[t]) begin
        text = {text, $sformatf("; tag %0d for %h accepted at edge %0d", t, lookups[t].addr, lookups[t].accepted)};
      end
      foreach (model.victims[v]) begin
        text = {text, $sformatf("; victim %h next line %0d", region_of(model.victims[v].tag, model.victims[v].set, model.victims[v].bank),
                                model.victims[v].next_line)};
      end
      return text;
    endfunction

    // random traffic
    function logic [ADDR_BITS-1:0] pool_line();
      int bank;
      int set;
      do begin
        bank = $urandom_range(BANKS - 1);
      end while (!bank_mask[bank]);
      set = pool_sets[bank][$urandom_range(pool_sets[bank].size() - 1)];
      return make_addr(26'($urandom_range(pool_tags, 1)), set, bank, $urandom_range(7));
    endfunction

    // The top sixteen sets of each half take no local operation, so a snoop
    // there never races.
    function logic [ADDR_BITS-1:0] quiet_line();
      logic [ADDR_BITS-1:0] addr;
      addr = make_addr(26'($urandom_range(40, 1)), $urandom_range(255, 240), $urandom_range(BANKS - 1), $urandom_range(7));
      if (UPPER_BASE > 0 && $urandom_range(1) == 1) begin
        addr = make_addr(addr_tag(addr), addr_set(addr) + UPPER_BASE, addr_bank(addr), int'(addr[8:6]));
      end
      return addr;
    endfunction

    function snoop_item_t random_snoop();
      logic [ADDR_BITS-1:0] addr;
      logic [3:0] kind;
      int pick;
      pick = $urandom_range(99);
      if (pick < unknown_percent) begin
        kind = 4'($urandom_range(15, 3));
      end else if (pick < 55) begin
        kind = SNOOP_READ;
      end else if (pick < 78) begin
        kind = SNOOP_WRITE;
      end else begin
        kind = SNOOP_INVALIDATE;
      end
      // regions whose lines the L2 holds first, most of them present
      if (lines.size() > 0 && $urandom_range(1) == 0) begin
        int index;
        index = $urandom_range(lines.size() - 1);
        foreach (lines[l]) begin
          if (index == 0) begin
            addr = {l, 6'd0};
            addr[8:6] = 3'($urandom_range(7));
            if (kind > SNOOP_INVALIDATE || snoop_allowed(addr)) begin
              return snoop_item(addr, kind);
            end
            break;
          end
          index--;
        end
      end
      for (int i = 0; i < 4; i++) begin
        addr = pool_line();
        if ($urandom_range(4) == 0) begin
          addr = with_tag(addr, 26'($urandom_range(pool_tags + 3, pool_tags + 1)));
        end
        if (kind > SNOOP_INVALIDATE || snoop_allowed(addr)) begin
          return snoop_item(addr, kind);
        end
      end
      return snoop_item(quiet_line(), kind);
    endfunction

    // A local operation that the L2 may send now, chosen by the weights of
    // new lookups, fills, evicts, upgrades, abandoned misses and evicts of
    // lines taken by snoops. Returns 0 when there is none.
    function bit random_local(output local_item_t item);
      int total;
      int pick;
      int action;
      logic [ADDR_BITS-1:0] addr;
      logic [39:0] line;
      total = 0;
      foreach (local_weights[i]) begin
        total += local_weights[i];
      end

      // lookups that a back-invalidate cancelled are repeated
      for (int i = 0; i < repeats.size(); i++) begin
        line = repeats[i];
        addr = {line, 6'd0};
        if (lines.exists(line)) begin
          repeats.delete(i);
          return 1'b0;
        end
        if (local_allowed(addr) && lookups.size() < lookup_limit) begin
          item = local_item(addr, (miss_write.exists(line) && miss_write[line]) ? OP_WRITE_LOOKUP : OP_READ_LOOKUP);
          repeats.delete(i);
          return 1'b1;
        end
      end

      // taken lines go first
      foreach (lines[l]) begin
        if (lines[l] == LINE_TAKEN) begin
          addr = {l, 6'd0};
          if (local_allowed(addr) && $urandom_range(3) == 0) begin
            item = local_item(addr, OP_EVICT);
            return 1'b1;
          end
        end
      end

      for (int attempt = 0; attempt < 6; attempt++) begin
        pick = $urandom_range(total - 1);
        action = 0;
        while (pick >= local_weights[action]) begin
          pick -= local_weights[action];
          action++;
        end
        case (action)
          0: begin
            addr = pool_line();
            line = line_of(addr);
            if (!lines.exists(line) && !upgrade_pending.exists(line) && lookups.size() < lookup_limit && local_allowed(addr)) begin
              item = local_item(addr, $urandom_range(1) ? OP_WRITE_LOOKUP : OP_READ_LOOKUP);
              return 1'b1;
            end
          end
          1, 4: begin
            if (pick_line(LINE_DECIDED, addr) && now - decided_at[line_of(addr)] > $urandom_range(12)) begin
              if (action == 1) begin
                item = local_item(addr, OP_FILL, fill_region(addr, 2'($urandom_range(3) == 3 ? 2 : $urandom_range(1))));
              end else begin
                item = local_item(addr, OP_EVICT);
              end
              return 1'b1;
            end
          end
          2: begin
            if (pick_line(LINE_HELD, addr) && !upgrade_pending.exists(line_of(addr))) begin
              item = local_item(addr, OP_EVICT);
              return 1'b1;
            end
          end
          3: begin
            if (pick_line(LINE_HELD, addr) && !upgrade_pending.exists(line_of(addr)) && !modifiable.exists(line_of(addr))
                && lookups.size() < lookup_limit) begin
              item = local_item(addr, OP_WRITE_LOOKUP, 2'd1);
              return 1'b1;
            end
          end
          5: begin
            if (victim_line(addr)) begin
              line = line_of(addr);
              if (!lines.exists(line)) begin
                if (lookups.size() < lookup_limit) begin
                  item = local_item(addr, $urandom_range(1) ? OP_WRITE_LOOKUP : OP_READ_LOOKUP);
                  return 1'b1;
                end
              end else if (lines[line] == LINE_DECIDED) begin
                item = local_item(addr, OP_FILL, fill_region(addr, 2'($urandom_range(2))));
                return 1'b1;
              end else if (lines[line] == LINE_HELD && !upgrade_pending.exists(line)) begin
                item = local_item(addr, OP_EVICT);
                return 1'b1;
              end
            end
          end
          default: begin
          end
        endcase
      end
      return 1'b0;
    endfunction

    // A random line of a live victim's region whose set is free to use. The
    // L2 may still send operations on such a line; they wait for the walk, and
    // its fills and evicts are stale.
    function bit victim_line(output logic [ADDR_BITS-1:0] addr);
      sf_victim victim;
      addr = '0;
      if (model.victims.size() == 0) begin
        return 1'b0;
      end
      victim = model.victims[$urandom_range(model.victims.size() - 1)];
      addr = make_addr(victim.tag, victim.set, victim.bank, $urandom_range(7));
      return local_allowed(addr) && !upgrade_pending.exists(line_of(addr));
    endfunction

    // The combined response that a fill carries: the ring's after a
    // broadcast, 3 after a direct decision.
    function logic [1:0] fill_region(logic [ADDR_BITS-1:0] addr, logic [1:0] combined);
      logic [39:0] line;
      line = line_of(addr);
      return (decided_direct.exists(line) && decided_direct[line]) ? 2'd3 : combined;
    endfunction

    // a random line of the L2 in the given state whose set is free to use
    function bit pick_line(line_state_t state, output logic [ADDR_BITS-1:0] addr);
      logic [39:0] found [$];
      foreach (lines[l]) begin
        if (lines[l] == state && local_allowed({l, 6'd0})) begin
          found.push_back(l);
        end
      end
      addr = '0;
      if (found.size() == 0) begin
        return 1'b0;
      end
      addr = {found[$urandom_range(found.size() - 1)], 6'd0};
      return 1'b1;
    endfunction

  endclass

  // Sustained traffic for throughput and power. Region n lives in bank n mod 8
  // and gets a lookup at step n, its fill at step n + 17 and its evict at step
  // n + 82, so the three local operations of a step go to three banks. One
  // region in eight keeps its line, upgraded instead of evicted when it came
  // from a read miss, and becomes a live victim with a line when its set is
  // reused. Snoops go to regions between their fill and their evict, to lines
  // that the L2 does not hold, so no snoop meets a local operation of its
  // region in flight. In the derivative the regions of a bank alternate
  // between the halves, so that reads of one half meet writes waiting in
  // the other.
  class sf_workload;

    sf_bench bench;
    int step;
    int slot;

    function new(sf_bench bench_handle);
      bench = bench_handle;
      step = 0;
      slot = 0;
    endfunction

    function logic [ADDR_BITS-1:0] region_line(int n);
      int bank;
      int set;
      bank = n % BANKS;
      set = ((n / BANKS) % 8) * 29 + 4 + UPPER_BASE * ((n / BANKS + n / 64) % 2);
      return make_addr(26'(n / 64 + 1), set, bank, (n / BANKS) % 8);
    endfunction

    function bit keeps_line(int n);
      return (n / BANKS) % 8 == 3;
    endfunction

    function bit next_local(output local_item_t item);
      int n;
      logic [ADDR_BITS-1:0] addr;
      for (int tries = 0; tries < 3; tries++) begin
        case (slot)
          0: begin
            n = step;
            addr = region_line(n);
            if (bench.line_state(addr) != line_state_t'(0) || bench.lookups.size() > 200) begin
              return 1'b0;
            end
            item = local_item(addr, n % 3 == 0 ? OP_WRITE_LOOKUP : OP_READ_LOOKUP);
            slot = 1;
            return 1'b1;
          end
          1: begin
            n = step - 17;
            addr = region_line(n);
            if (n >= 0 && bench.line_state(addr) == LINE_MISS) begin
              return 1'b0;
            end
            slot = 2;
            if (n >= 0 && bench.line_state(addr) == LINE_DECIDED) begin
              item = local_item(addr, OP_FILL, bench.fill_region(addr, 2'(n % 4 == 1 ? 1 : n % 4 == 2 ? 2 : 0)));
              return 1'b1;
            end
          end
          default: begin
            n = step - 82;
            addr = region_line(n);
            slot = 0;
            step++;
            if (n >= 0 && bench.line_state(addr) == LINE_HELD) begin
              if (!keeps_line(n)) begin
                item = local_item(addr, OP_EVICT);
                return 1'b1;
              end
              if (n % 3 != 0) begin
                item = local_item(addr, OP_WRITE_LOOKUP, 2'd1);
                return 1'b1;
              end
            end
          end
        endcase
      end
      return 1'b0;
    endfunction

    function snoop_item_t next_snoop();
      int n;
      logic [ADDR_BITS-1:0] addr;
      logic [3:0] kind;
      kind = 4'($urandom_range(2));
      if (step < 60) begin
        return snoop_item(bench.quiet_line(), kind);
      end
      n = step - 50 + $urandom_range(10);
      addr = region_line(n);
      addr[8:6] = addr[8:6] + 3'($urandom_range(7, 1));
      return snoop_item(addr, kind);
    endfunction

  endclass

endpackage
