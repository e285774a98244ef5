// Self-checking top-level testbench of sf_top
`timescale 1ns / 1ps

module sf_tb;

  import sf_pkg::*;
  import sf_model_pkg::*;
  import sf_bench_pkg::*;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ERROR = 8'h0C;
  localparam logic [7:0] REG_SNOOPS = 8'h10;
  localparam logic [7:0] REG_SNOOPS_NONE = 8'h14;
  localparam logic [7:0] REG_LOOKUPS = 8'h18;
  localparam logic [7:0] REG_DIRECT = 8'h1C;
  localparam logic [7:0] REG_FILLS = 8'h20;
  localparam logic [7:0] REG_EVICTS = 8'h24;
  localparam logic [7:0] REG_BACKINVS = 8'h28;
  localparam logic [7:0] REG_UNKNOWN = 8'h2C;
  localparam logic [7:0] REG_PARITY = 8'h30;
  localparam logic [31:0] ID_VALUE = 32'h5346_0002;

  // A register request raised this many reg_clk cycles after the last
  // reg_ack fell is taken at the next rising edge of reg_clk, and the core
  // domain makes the access this many clk edges after that.
  localparam int IDLE_CYCLES = 4;
  localparam int ACCESS_EDGES = 3;

  // ports
  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         reg_clk = 1'b0;
  logic                         reg_rst_n = 1'b0;
  logic                         snoop_valid = 1'b0;
  logic                         snoop_ready;
  logic [ADDR_BITS-1:0]         snoop_addr = '0;
  logic [3:0]                   snoop_type = '0;
  logic [SNOOP_TAG_BITS-1:0]    snoop_tag = '0;
  logic                         response_valid;
  logic                         response_ready = 1'b0;
  logic [1:0]                   response_region;
  logic                         local_valid = 1'b0;
  logic                         local_ready;
  logic [ADDR_BITS-1:0]         local_addr = '0;
  logic [1:0]                   local_op = '0;
  logic [1:0]                   local_region = '0;
  logic [LOOKUP_TAG_BITS-1:0]   local_tag = '0;
  logic                         decision_valid;
  logic                         decision_ready = 1'b0;
  logic                         decision_broadcast;
  logic [LOOKUP_TAG_BITS-1:0]   decision_tag;
  logic                         backinv_valid;
  logic                         backinv_ready = 1'b0;
  logic [BACKINV_ADDR_BITS-1:0] backinv_addr;
  logic                         reg_req = 1'b0;
  logic                         reg_ack;
  logic                         reg_write = 1'b0;
  logic [7:2]                   reg_addr = '0;
  logic [31:0]                  reg_wdata = '0;
  logic [31:0]                  reg_rdata;
  logic                         scan_en = 1'b0;
  logic                         test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;

  // The derivative has a top, an ID and an ERROR layout of its own.
`ifdef SF_SETS
  localparam logic [31:0] ID_EXPECTED = 32'h5347_0002;

  sf_top_512 dut (
`else
  localparam logic [31:0] ID_EXPECTED = ID_VALUE;

  sf_top dut (
`endif
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .snoop_valid        (snoop_valid),
    .snoop_ready        (snoop_ready),
    .snoop_addr         (snoop_addr),
    .snoop_type         (snoop_type),
    .snoop_tag          (snoop_tag),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_region    (response_region),
    .local_valid        (local_valid),
    .local_ready        (local_ready),
    .local_addr         (local_addr),
    .local_op           (local_op),
    .local_region       (local_region),
    .local_tag          (local_tag),
    .decision_valid     (decision_valid),
    .decision_ready     (decision_ready),
    .decision_broadcast (decision_broadcast),
    .decision_tag       (decision_tag),
    .backinv_valid      (backinv_valid),
    .backinv_ready      (backinv_ready),
    .backinv_addr       (backinv_addr),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run settings
  string test_name = "";
  string tests [$];
  int seed = 1;
  bit trace = 1'b0;
  real period_ns = 1.111;
  int failures = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  // The register clock starts at an odd offset so that its edges drift
  // against the core clock's. A run may stretch one low phase by
  // reg_clk_delay to move its edges against clk.
  realtime reg_clk_delay = 0.0;

  initial begin
    #0.37;
    forever begin
      #2.0 reg_clk = !reg_clk;
      if (!reg_clk && reg_clk_delay > 0.0) begin
        #(reg_clk_delay);
        reg_clk_delay = 0.0;
      end
    end
  end

  longint edges = 0;
  realtime clk_rise_time = 0.0;
  always @(posedge clk) begin
    edges <= edges + 1;
    clk_rise_time = $realtime;
  end

  // failures
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, edge %0d (%s): %s", $realtime, edges, test_name, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // engine state
  sf_bench bench;
  sf_workload workload;
  snoop_item_t snoop_directed [$];
  local_item_t local_directed [$];

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_WORKLOAD = 2;
  int snoop_source = SOURCE_NONE;
  int local_source = SOURCE_NONE;
  int snoop_percent = 100;
  int local_percent = 100;
  int response_percent = 100;
  int decision_percent = 100;
  int backinv_percent = 100;

  // While decisions_to_take is 0 or more, decision_ready is high for exactly
  // that many more transfers and then stays low.
  int decisions_to_take = -1;

  // banks of the back-invalidates accepted while backinv_order_on is set
  bit backinv_order_on = 1'b0;
  int backinv_order [$];

  // Transfers are scored only between resets. While drop is set they are
  // taken and forgotten, as the L2 does across a core reset.
  bit scoring = 1'b0;
  bit drop = 1'b0;

  bit snoop_busy = 1'b0;
  snoop_item_t snoop_current;
  bit local_busy = 1'b0;
  bit pair_now = 1'b0;
  bit pair_line_held = 1'b0;
  logic [39:0] pair_line = '0;
  longint pair_release = -1;
  longint pair_edge = -1;
  local_item_t local_current;
  int local_current_tag = 0;
  longint local_presented = -1;

  // While backinv_held is set, the back-invalidate of held_line is not taken.
  bit backinv_held = 1'b0;
  logic [39:0] held_line = '0;

  // outputs seen at the last negative edge, for the hold checks
  bit response_waiting = 1'b0;
  logic [1:0] response_seen_region = '0;
  bit decision_waiting = 1'b0;
  logic [8:0] decision_seen = '0;
  bit backinv_waiting = 1'b0;
  logic [BACKINV_ADDR_BITS-1:0] backinv_seen_addr = '0;

  // edges of the first requests taken after a core reset
  longint first_snoop_edge = -1;
  longint first_local_edge = -1;

  // transfers for the throughput figures
  int unsigned snoop_transfers = 0;
  int unsigned local_transfers = 0;
  longint last_local_edge = -1;
  longint last_local_presented = -1;
  int unsigned response_transfers = 0;
  int unsigned decision_transfers = 0;
  int unsigned backinv_transfers = 0;

  // engine, one step at each falling edge of clk
  // Outputs of the filter are stable from the rising edge before, so the
  // transfers of the coming rising edge are known once our side is driven.
  always @(negedge clk) begin
    if (scoring || drop) begin
      engine_step();
    end
  end

  task automatic engine_step();
    logic seen_snoop_ready;
    logic seen_local_ready;
    logic seen_response_valid;
    logic [1:0] seen_response_region;
    logic seen_decision_valid;
    logic seen_decision_broadcast;
    logic [LOOKUP_TAG_BITS-1:0] seen_decision_tag;
    logic seen_backinv_valid;
    logic [BACKINV_ADDR_BITS-1:0] seen_backinv_addr;
    seen_snoop_ready = snoop_ready;
    seen_local_ready = local_ready;
    seen_response_valid = response_valid;
    seen_response_region = response_region;
    seen_decision_valid = decision_valid;
    seen_decision_broadcast = decision_broadcast;
    seen_decision_tag = decision_tag;
    seen_backinv_valid = backinv_valid;
    seen_backinv_addr = backinv_addr;
    bench.set_now(edges + 1);

    // output holds
    if (scoring) begin
      if (response_waiting && !(seen_response_valid === 1'b1 && seen_response_region === response_seen_region)) begin
        fail("response_valid or response_region changed before the transfer");
      end
      if (decision_waiting && !(seen_decision_valid === 1'b1 && {seen_decision_broadcast, seen_decision_tag} === decision_seen)) begin
        fail("decision_valid or its fields changed before the transfer");
      end
      if (backinv_waiting && !(seen_backinv_valid === 1'b1 && seen_backinv_addr === backinv_seen_addr)) begin
        fail("backinv_valid or backinv_addr changed before the transfer");
      end
    end

    // receivers
    // A listed operation that is paired with the back-invalidate of its line
    // goes out once that back-invalidate is offered, and the back-invalidate
    // is then held until pair_lead edges after the operation's transfer.
    // With no lead both transfer at one edge, at which local_ready is high.
    // With a negative lead the back-invalidate transfers at the first edge
    // at which the operation is presented, whether local_ready is high or not.
    response_ready = chance(response_percent);
    decision_ready = (decisions_to_take >= 0) ? (decisions_to_take > 0) : chance(decision_percent);
    backinv_ready = chance(backinv_percent);
    pair_now = 1'b0;
    if (local_directed.size() > 0 && local_directed[0].paired && seen_backinv_valid === 1'b1
        && seen_backinv_addr == local_directed[0].pair_line) begin
      pair_now = !local_busy && bench.owed.size() == 0 && (local_directed[0].pair_lead != 0 || seen_local_ready === 1'b1);
      backinv_ready = pair_now && local_directed[0].pair_lead <= 0;
    end else if (pair_line_held && seen_backinv_valid === 1'b1 && seen_backinv_addr == pair_line) begin
      backinv_ready = pair_release >= 0 && edges + 1 >= pair_release;
      pair_line_held = !backinv_ready;
    end
    if (backinv_held && seen_backinv_valid === 1'b1 && seen_backinv_addr == held_line) begin
      backinv_ready = 1'b0;
    end

    // output transfers, decisions ahead of back-invalidates for the L2
    response_waiting = 1'b0;
    decision_waiting = 1'b0;
    backinv_waiting = 1'b0;
    if (seen_response_valid === 1'b1) begin
      if (response_ready) begin
        response_transfers++;
        if (trace) begin
          $display("edge %0d response %0d", edges + 1, seen_response_region);
        end
        if (scoring) begin
          bench.response(int'(seen_response_region));
        end
      end else begin
        response_waiting = 1'b1;
        response_seen_region = seen_response_region;
      end
    end
    if (seen_decision_valid === 1'b1) begin
      if (decision_ready) begin
        decision_transfers++;
        if (decisions_to_take > 0) begin
          decisions_to_take--;
        end
        if (trace) begin
          $display("edge %0d decision tag %0d broadcast %0d", edges + 1, seen_decision_tag, seen_decision_broadcast);
        end
        if (scoring) begin
          bench.decision(int'(seen_decision_tag), seen_decision_broadcast);
        end
      end else begin
        decision_waiting = 1'b1;
        decision_seen = {seen_decision_broadcast, seen_decision_tag};
      end
    end
    if (seen_backinv_valid === 1'b1) begin
      if (backinv_ready) begin
        backinv_transfers++;
        if (backinv_order_on) begin
          backinv_order.push_back(addr_bank({seen_backinv_addr, 6'd0}));
        end
        if (trace) begin
          $display("edge %0d back-invalidate %h", edges + 1, seen_backinv_addr);
        end
        if (scoring) begin
          bench.backinv(seen_backinv_addr);
        end
      end else begin
        backinv_waiting = 1'b1;
        backinv_seen_addr = seen_backinv_addr;
      end
    end

    // requests
    bench.wire_local_key = local_busy ? addr_set_key(local_current.addr) : -1;
    if (!snoop_busy) begin
      snoop_busy = next_snoop(snoop_current);
      snoop_valid = snoop_busy;
      snoop_addr = snoop_current.addr;
      snoop_type = snoop_current.kind;
      snoop_tag = 10'($urandom_range(1023));
    end
    bench.wire_snoop_key = (snoop_busy && snoop_current.kind <= SNOOP_INVALIDATE) ? addr_set_key(snoop_current.addr) : -1;
    if (!local_busy) begin
      local_busy = next_local(local_current, local_current_tag);
      local_presented = edges + 1;
      local_valid = local_busy;
      local_addr = local_current.addr;
      local_op = local_current.op;
      local_region = local_current.region;
      local_tag = 8'(local_current_tag);
    end

    // request transfers
    if (snoop_busy && seen_snoop_ready === 1'b1) begin
      snoop_transfers++;
      snoop_busy = 1'b0;
      if (trace) begin
        $display("edge %0d snoop %h type %0d", edges + 1, snoop_current.addr, snoop_current.kind);
      end
      if (scoring) begin
        if (first_snoop_edge < 0) begin
          first_snoop_edge = edges + 1;
        end
        bench.snoop_accepted(snoop_current.addr, snoop_current.kind);
        bench.expect_response(snoop_current.expected);
      end
    end
    if (local_busy && seen_local_ready === 1'b1) begin
      local_transfers++;
      last_local_edge = edges + 1;
      last_local_presented = local_presented;
      local_busy = 1'b0;
      if (local_current.paired) begin
        pair_edge = edges + 1;
        if (local_current.pair_lead > 0) begin
          pair_line_held = 1'b1;
          pair_line = local_current.pair_line;
          pair_release = edges + 1 + local_current.pair_lead;
        end
      end
      if (trace) begin
        $display("edge %0d local %h op %0d region %0d tag %0d", edges + 1, local_current.addr, local_current.op,
                 local_current.region, local_current_tag);
      end
      if (scoring) begin
        if (first_local_edge < 0) begin
          first_local_edge = edges + 1;
        end
        bench.local_accepted(local_current, local_current_tag, local_presented);
      end else if (local_current.op inside {OP_READ_LOOKUP, OP_WRITE_LOOKUP}) begin
        bench.tag_reserved[local_current_tag] = 1'b0;
      end
    end

    while (bench.failures.size() > 0) begin
      fail(bench.failures.pop_front());
    end
  endtask

  // next snoop: the run's own list first, then the chosen traffic
  function automatic bit next_snoop(output snoop_item_t item);
    item = snoop_item('0, SNOOP_READ);
    if (snoop_directed.size() > 0) begin
      if (snoop_directed[0].gated && !(bench.line_state(snoop_directed[0].gate_line) inside {LINE_DECIDED, LINE_HELD, LINE_TAKEN})) begin
        return 1'b0;
      end
      if (snoop_directed[0].delay >= 0
          && (local_transfers < snoop_directed[0].gate_transfers || edges + 1 < last_local_edge + snoop_directed[0].delay)) begin
        return 1'b0;
      end
      item = snoop_directed.pop_front();
      return 1'b1;
    end
    if (snoop_source == SOURCE_NONE || !chance(snoop_percent)) begin
      return 1'b0;
    end
    item = (snoop_source == SOURCE_WORKLOAD) ? workload.next_snoop() : bench.random_snoop();
    return 1'b1;
  endfunction

  // Next local operation: what the L2 owes, the run's own list, then the
  // chosen traffic. A listed fill or evict of a line whose miss is not
  // decided yet waits for the decision; one of a line that a back-invalidate
  // has taken is not sent, as the L2 would not send it. A listed fill gives
  // the combined response of a broadcast and carries 3 after a direct
  // decision.
  function automatic bit next_local(output local_item_t item, output int lookup_tag);
    bit found;
    item = local_item('0, OP_FILL);
    lookup_tag = 0;
    found = 1'b0;
    if (bench.owed.size() > 0) begin
      if (local_source == SOURCE_RANDOM && !bench.local_allowed(bench.owed[0].addr)) begin
        return 1'b0;
      end
      item = bench.owed.pop_front();
      found = 1'b1;
    end
    while (!found && local_directed.size() > 0) begin
      item = local_directed[0];
      if (item.paired && !pair_now) begin
        return 1'b0;
      end
      if (item.op inside {OP_FILL, OP_EVICT} && !item.paired) begin
        if (bench.line_state(item.addr) == LINE_MISS) begin
          return 1'b0;
        end
        if (bench.line_state(item.addr) == line_state_t'(0)
            || (item.op == OP_FILL && bench.line_state(item.addr) != LINE_DECIDED)) begin
          $display("note at edge %0d: %s of line %h not sent, the line is no longer in the L2",
                   edges, item.op == OP_FILL ? "fill" : "evict", line_of(item.addr));
          void'(local_directed.pop_front());
          continue;
        end
      end
      if (item.op == OP_FILL) begin
        item.region = bench.fill_region(item.addr, item.region);
      end
      void'(local_directed.pop_front());
      found = 1'b1;
    end
    if (!found) begin
      if (local_source == SOURCE_NONE || !chance(local_percent)) begin
        return 1'b0;
      end
      if (local_source == SOURCE_WORKLOAD) begin
        found = workload.next_local(item);
      end else begin
        found = bench.random_local(item);
      end
      if (!found) begin
        return 1'b0;
      end
    end
    if (item.op inside {OP_READ_LOOKUP, OP_WRITE_LOOKUP}) begin
      lookup_tag = bench.reserve_tag();
      if (lookup_tag < 0) begin
        fail("no free lookup tag");
        lookup_tag = 0;
      end
    end
    return 1'b1;
  endfunction

  // register master on reg_clk
  bit reg_busy = 1'b0;
  int reg_hold = 0;

  // reg_ack rises only while reg_req is high
  logic req_at_edge = 1'b0;
  logic ack_at_edge = 1'b0;
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1 && reg_ack === 1'b1 && ack_at_edge === 1'b0 && req_at_edge === 1'b0) begin
      fail("reg_ack rose while reg_req was low");
    end
    req_at_edge = reg_req;
    ack_at_edge = reg_ack;
  end

  // A timed access starts on an idle port and tells the bench the edge at
  // which the core domain makes it.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit timed = 1'b0);
    int waited;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    if (timed) begin
      repeat (IDLE_CYCLES) @(negedge reg_clk);
    end
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address[7:2];
    reg_wdata = wdata;
    reg_req = 1'b1;
    if (timed) begin
      @(posedge reg_clk);
      bench.control_written(edges + ACCESS_EDGES, wdata[2], wdata[1]);
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 600);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s of register %h", write ? "write" : "read", address));
    end
    repeat (reg_hold) @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 600) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after the access to register %h", address));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // ERROR word of a logged fault: bit 31, then bank, set and way from bit 0
  function automatic logic [31:0] error_word(int bank, int set, int way);
    return 32'h8000_0000 | (bank << (2 + MODEL_SET_BITS)) | (set << 2) | way;
  endfunction

  // Force broadcast changes in the core domain some time around the access,
  // so decisions may be either until it has surely taken effect.
  task automatic set_force_broadcast(input bit on);
    logic [31:0] control;
    reg_read(REG_CONTROL, control);
    bench.force_state = FORCE_CHANGING;
    reg_write_word(REG_CONTROL, {control[31:2], 1'b0, on});
    repeat (8) @(posedge clk);
    bench.force_state = on ? FORCE_ON : FORCE_OFF;
  endtask

  // CONTROL writes whose edge the bench knows, so that it counts every
  // transfer as the counters must
  task automatic control_write(input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, REG_CONTROL, data, unused, 1'b1);
  endtask

  task automatic set_freeze(input bit on);
    logic [31:0] control;
    reg_read(REG_CONTROL, control);
    control_write({control[31:3], on, 1'b0, control[0]});
  endtask

  // common run steps
  function automatic logic [ADDR_BITS-1:0] at(int bank, int set, int tag, int line);
    return make_addr(26'(tag), set, bank, line);
  endfunction

  task automatic send_snoop(logic [ADDR_BITS-1:0] addr, logic [3:0] kind, int expected = -1);
    snoop_directed.push_back(snoop_item(addr, kind, expected));
  endtask

  // a snoop that goes out at the edge at which the miss of gate_line is decided
  task automatic send_snoop_with_decision(logic [ADDR_BITS-1:0] addr, logic [3:0] kind, int expected,
                                          logic [ADDR_BITS-1:0] gate_line);
    snoop_item_t item;
    item = snoop_item(addr, kind, expected);
    item.gated = 1'b1;
    item.gate_line = gate_line;
    snoop_directed.push_back(item);
  endtask

  // a snoop accepted delay edges after the last local operation listed so far
  task automatic send_snoop_after_local(logic [ADDR_BITS-1:0] addr, logic [3:0] kind, int expected, int delay);
    snoop_item_t item;
    item = snoop_item(addr, kind, expected);
    item.delay = delay;
    item.gate_transfers = local_transfers + local_directed.size() + int'(local_busy);
    snoop_directed.push_back(item);
  endtask

  task automatic send_local(logic [ADDR_BITS-1:0] addr, logic [1:0] op, logic [1:0] region = 2'd0, int expected = -1);
    local_directed.push_back(local_item(addr, op, region, expected));
  endtask

  // A listed operation that the port accepts lead edges before the L2
  // accepts the back-invalidate of line, or at the same edge.
  task automatic send_local_with_backinv(logic [ADDR_BITS-1:0] addr, logic [1:0] op, int lead, logic [ADDR_BITS-1:0] line);
    local_item_t item;
    item = local_item(addr, op);
    item.paired = 1'b1;
    item.pair_lead = lead;
    item.pair_line = line_of(line);
    local_directed.push_back(item);
  endtask

  // A listed operation first presented at the edge at which the L2 accepts
  // the back-invalidate of line, and accepted whenever local_ready allows.
  task automatic send_local_presented_with_backinv(logic [ADDR_BITS-1:0] addr, logic [1:0] op, logic [1:0] region,
                                                   logic [ADDR_BITS-1:0] line);
    local_item_t item;
    item = local_item(addr, op, region);
    item.paired = 1'b1;
    item.pair_lead = -1;
    item.pair_line = line_of(line);
    local_directed.push_back(item);
  endtask

  // until the listed lookups have been decided and their decisions wait at
  // the port, with decision_ready held low
  task automatic wait_decisions_offered(int count, int limit = 400);
    longint start;
    start = edges;
    while (!(all_sent() && bench.model.decisions.size() >= count && decision_valid === 1'b1)) begin
      @(posedge clk);
      if (edges - start > limit) begin
        fail($sformatf("no decision offered after %0d edges: %s", limit, bench.owed_text()));
        return;
      end
    end
    wait_edges(8);
  endtask

  // a region allocated by a lookup of one line and filled
  task automatic fetch(logic [ADDR_BITS-1:0] addr, bit write, logic [1:0] region, int expected = -1);
    send_local(addr, write ? OP_WRITE_LOOKUP : OP_READ_LOOKUP, 2'd0, expected);
    send_local(addr, OP_FILL, region);
  endtask

  // The run relies on the region of addr being made a live victim.
  task automatic expect_live_victim(logic [ADDR_BITS-1:0] addr);
    if (!bench.model.is_live_victim(addr)) begin
      fail($sformatf("region %h was not made a live victim: %s", addr[45:9], bench.owed_text()));
    end
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_sent();
    return snoop_directed.size() == 0 && local_directed.size() == 0 && bench.owed.size() == 0 && !snoop_busy && !local_busy;
  endfunction

  // until the listed requests are out and every response and decision is in
  task automatic wait_answered(int limit = 4000);
    longint start;
    start = edges;
    while (!(all_sent() && bench.responses.size() == 0 && bench.lookups.size() == 0)) begin
      @(posedge clk);
      if (edges - start > limit) begin
        fail($sformatf("still waiting after %0d edges: %0d snoops and %0d local operations unsent, %s",
                       limit, snoop_directed.size(), local_directed.size(), bench.owed_text()));
        return;
      end
    end
  endtask

  // answered, and long enough for fills and evicts to reach the SRAM
  task automatic settle(int extra = 24);
    wait_answered();
    wait_edges(extra);
  endtask

  // no live victim left
  task automatic wait_walks(int limit = 2000);
    longint start;
    start = edges;
    while (!(all_sent() && bench.model.victims.size() == 0)) begin
      @(posedge clk);
      if (edges - start > limit) begin
        fail($sformatf("walks not ended after %0d edges: %s", limit, bench.owed_text()));
        return;
      end
    end
  endtask

  // nothing owed at all, live victims included
  task automatic wait_quiet(int limit = 8000);
    longint start;
    start = edges;
    while (!(all_sent() && bench.quiet())) begin
      @(posedge clk);
      if (edges - start > limit) begin
        fail($sformatf("not quiet after %0d edges: %s", limit, bench.owed_text()));
        return;
      end
    end
    wait_edges(SETTLE_EDGES);
  endtask

  task automatic traffic_off();
    snoop_source = SOURCE_NONE;
    local_source = SOURCE_NONE;
  endtask

  task automatic receivers_ready();
    response_percent = 100;
    decision_percent = 100;
    backinv_percent = 100;
    bench.model.walks_may_end = 1'b1;
  endtask

  task automatic hold_backinvs();
    backinv_percent = 0;
    bench.model.walks_may_end = 1'b0;
  endtask

  // The init sweep writes one set of every SRAM a cycle, 256 cycles in both
  // configurations.
  localparam int SWEEP_EDGES = 256;

  // Readies must stay low through the sweep, and the filter shows no valid
  // before it has a request. Returns the edge after which both readies are high.
  task automatic wait_reset_end(longint released, output longint rise_edge);
    rise_edge = -1;
    while (edges - released < 2000) begin
      @(negedge clk);
      if (response_valid !== 1'b0 || decision_valid !== 1'b0 || backinv_valid !== 1'b0) begin
        fail("an output valid is high during the reset");
      end
      if (snoop_ready === 1'b1 && local_ready === 1'b1) begin
        rise_edge = edges;
        break;
      end
      if (snoop_ready === 1'b1 || local_ready === 1'b1) begin
        if (edges - released < SWEEP_EDGES) begin
          fail($sformatf("a ready rose %0d edges after the reset was released, before the sweep could end",
                         edges - released));
        end
      end
    end
    if (rise_edge < 0) begin
      fail("snoop_ready and local_ready did not rise after the reset");
      return;
    end
    if (rise_edge - released < SWEEP_EDGES) begin
      fail($sformatf("the readies rose %0d edges after the reset was released, before the sweep could end",
                     rise_edge - released));
    end
  endtask

  task automatic power_on();
    longint released;
    longint rise_edge;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    // at least three reg_clk cycles, the register reset's minimum pulse
    wait_edges(16);
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    released = edges;
    wait_reset_end(released, rise_edge);
    scoring = 1'b1;
  endtask

  // Core reset in mid-traffic. The L2 is reset with it, so the bench drops
  // what it had on the wires and forgets what it was owed.
  task automatic core_reset(int low_edges, output longint fall_edge, output longint rise_edge);
    longint released;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    fall_edge = edges;
    drop = 1'b1;
    scoring = 1'b0;

    // readies and valids low no later than the third edge
    while (edges < fall_edge + 3) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (snoop_ready !== 1'b0 || local_ready !== 1'b0) begin
      fail("snoop_ready or local_ready still high three edges after rst_n fell");
    end
    if (response_valid !== 1'b0 || decision_valid !== 1'b0 || backinv_valid !== 1'b0) begin
      fail("an output valid still high three edges after rst_n fell");
    end

    // the L2 is flushed
    bench.reset();
    snoop_directed.delete();
    local_directed.delete();
    snoop_busy = 1'b0;
    local_busy = 1'b0;
    snoop_valid = 1'b0;
    local_valid = 1'b0;
    response_waiting = 1'b0;
    decision_waiting = 1'b0;
    backinv_waiting = 1'b0;
    drop = 1'b0;
    scoring = 1'b1;

    // a lookup and a snoop wait on the wires for the end of the reset
    first_snoop_edge = -1;
    first_local_edge = -1;
    send_local(at(2, 19, 1, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_snoop(at(5, 43, 1, 0), SNOOP_READ, 0);
    while (edges < fall_edge + low_edges) begin
      @(negedge clk);
      if (snoop_ready !== 1'b0 || local_ready !== 1'b0) begin
        fail("a ready is high while rst_n is low");
      end
    end
    #(period_ns * 0.2);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    released = edges;
    wait_reset_end(released, rise_edge);
  endtask

  // counters against the transfers seen since the last reset or clear
  task automatic check_counters();
    logic [31:0] parity;
    reg_expect(REG_SNOOPS, bench.snoops, "SNOOPS");
    reg_expect(REG_SNOOPS_NONE, bench.snoops_none, "SNOOPS_NONE");
    reg_expect(REG_LOOKUPS, bench.lookups_accepted, "LOOKUPS");
    reg_expect(REG_DIRECT, bench.direct, "DIRECT");
    reg_expect(REG_FILLS, bench.fills, "FILLS");
    reg_expect(REG_EVICTS, bench.evicts, "EVICTS");
    reg_expect(REG_BACKINVS, bench.backinvs, "BACKINVS");
    reg_expect(REG_UNKNOWN, bench.unknown, "UNKNOWN");
    reg_read(REG_PARITY, parity);
    if (parity < bench.model.parity_low || parity > bench.model.parity_high) begin
      fail($sformatf("PARITY reads %0d, expected %0d to %0d", parity, bench.model.parity_low, bench.model.parity_high));
    end
  endtask

  // end of every run
  task automatic finish_run();
    traffic_off();
    receivers_ready();
    wait_quiet();
    @(negedge clk);
    if (response_valid !== 1'b0 || decision_valid !== 1'b0 || backinv_valid !== 1'b0) begin
      fail("an output valid is high with nothing owed");
    end
    check_counters();
    reg_expect(REG_ID, ID_EXPECTED, "ID");
    $display("run %s: %0d snoops, %0d lookups, %0d fills, %0d evicts, %0d back-invalidates in %0d edges",
             test_name, bench.snoops, bench.lookups_accepted, bench.fills, bench.evicts, bench.backinvs, edges);
    $display("run %s: %0d stale fills and evicts, %0d marked misses and %0d marked upgrades repeated, %0d upgrades repeated as misses",
             test_name, bench.model.stale_ignored, bench.marked_misses, bench.marked_upgrades, bench.upgrades_repeated);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("bench failed");
    end
    $finish;
  endtask

  // Parity fault in one SRAM word, and the model told of it. A write to
  // another set of the bank goes first, so that no copy of the word waits in
  // the bank's update register to be forwarded.
  int scratch_tag = 90;

  task automatic inject(int bank, int set, int way, int bit_index);
    fetch(at(bank, 230 + ((set >= UPPER_BASE) ? UPPER_BASE : 0), scratch_tag, 0), 0, 2'd0);
    scratch_tag++;
    settle();
    sf_fault_pkg::inject_bank = bank;
    sf_fault_pkg::inject_way = way;
    sf_fault_pkg::inject_set = set;
    sf_fault_pkg::inject_bit = bit_index;
    @(negedge clk);
    sf_fault_pkg::inject_enable = 1'b1;
    wait_edges(2);
    @(negedge clk);
    sf_fault_pkg::inject_enable = 1'b0;
    bench.model.corrupt(bank, set, way);
  endtask

  // runs

  localparam int unsigned WORKLOAD_FILLS = 8320;

  task automatic run_workload();
    longint start;
    int unsigned snoops_before;
    int unsigned locals_before;
    int snoop_permille;
    int local_permille;
    snoop_source = SOURCE_WORKLOAD;
    local_source = SOURCE_WORKLOAD;
    wait_edges(300);
    snoops_before = snoop_transfers;
    locals_before = local_transfers;
    start = edges;
    wait_edges(2000);
    snoop_permille = int'((snoop_transfers - snoops_before) * 1000 / (edges - start));
    local_permille = int'((local_transfers - locals_before) * 1000 / (edges - start));
    $display("FIGURE snoop_throughput_permille %0d", snoop_permille);
    $display("FIGURE local_throughput_permille %0d", local_permille);
    if (snoop_permille < 990 || local_permille < 990) begin
      fail($sformatf("throughput %0d and %0d per 1000 cycles, below one transfer a cycle", snoop_permille, local_permille));
    end

    // The stream goes on until FILLS has carried into bit 13, which only a
    // count above 8,191 reaches. The counter check at the end of the run
    // then reads every counter against the transfers seen.
    start = edges;
    while (bench.fills <= WORKLOAD_FILLS) begin
      wait_edges(100);
      if (edges - start > 40000) begin
        fail($sformatf("only %0d fills after %0d edges of the workload", bench.fills, edges - start));
        break;
      end
    end
  endtask

  // In the derivative every bank is measured in both halves.
  task automatic run_latency();
    for (int base = 0; base <= UPPER_BASE; base += SETS) begin
      for (int b = 0; b < BANKS; b++) begin
        int set;
        set = 10 + b + base;
        send_local(at(b, set, 5, 0), OP_READ_LOOKUP, 2'd0, 1);
        wait_answered();
        send_local(at(b, set, 5, 0), OP_FILL, 2'd1);
        settle();
        send_snoop(at(b, set, 5, 3), SNOOP_READ, 1);
        wait_answered();
        send_local(at(b, set, 5, 1), OP_READ_LOOKUP, 2'd0, 0);
        wait_answered();
        send_local(at(b, set, 5, 1), OP_FILL, 2'd1);
        settle();
        send_snoop(at(b, set, 6, 0), SNOOP_WRITE, 0);
        wait_answered();
      end
    end
    $display("FIGURE snoop_latency_cycles %0d", bench.snoop_latency);
    $display("FIGURE lookup_latency_cycles %0d", bench.lookup_latency);
    if (bench.snoop_latency > 7 || bench.lookup_latency > 7) begin
      fail($sformatf("latency %0d for snoops and %0d for lookups, above 7", bench.snoop_latency, bench.lookup_latency));
    end
  endtask

  task automatic run_inflight_miss();
    logic [ADDR_BITS-1:0] line;
    int unsigned backinvs_before;
    int unsigned marked_before;
    int unsigned direct_before;

    // a direct write miss to a dirty region with no lines, and a read snoop
    // accepted at the edge of its decision
    fetch(at(2, 40, 7, 0), 1, 2'd0, 1);
    send_local(at(2, 40, 7, 0), OP_EVICT);
    settle();
    line = at(2, 40, 7, 1);
    send_local(line, OP_WRITE_LOOKUP, 2'd0, 0);
    send_snoop_with_decision(at(2, 40, 7, 1), SNOOP_READ, 2, line);
    wait_answered();
    send_local(line, OP_FILL, 2'd0);
    settle();

    // the same, with the snoop one edge after the decision
    fetch(at(6, 44, 8, 0), 1, 2'd0, 1);
    send_local(at(6, 44, 8, 0), OP_EVICT);
    settle();
    send_local(at(6, 44, 8, 2), OP_WRITE_LOOKUP, 2'd0, 0);
    wait_answered();
    send_snoop(at(6, 44, 8, 2), SNOOP_READ, 2);
    send_local(at(6, 44, 8, 2), OP_FILL, 2'd0);
    settle();

    // Overlapping misses: another cluster's broadcast meets our pending
    // region, and our fill brings a combined response older than it. The L2
    // holds the read line shared, so the region stays clean here.
    line = at(3, 41, 9, 0);
    send_local(line, OP_READ_LOOKUP, 2'd0, 1);
    send_snoop_with_decision(at(3, 41, 9, 2), SNOOP_READ, 2, line);
    wait_answered();
    send_local(line, OP_FILL, 2'd0);
    settle();
    send_local(at(3, 41, 9, 3), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(3, 41, 9, 3), OP_FILL, 2'd0);
    settle();
    send_snoop(at(3, 41, 9, 5), SNOOP_READ, 1);
    wait_answered();

    line = at(4, 42, 10, 0);
    send_local(line, OP_WRITE_LOOKUP, 2'd0, 1);
    send_snoop_with_decision(at(4, 42, 10, 1), SNOOP_WRITE, 2, line);
    wait_answered();
    send_local(line, OP_FILL, 2'd0);
    settle();
    send_local(at(4, 42, 10, 4), OP_WRITE_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(4, 42, 10, 4), OP_FILL, 2'd0);
    settle();

    line = at(1, 43, 11, 0);
    send_local(line, OP_READ_LOOKUP, 2'd0, 1);
    send_snoop_with_decision(at(1, 43, 11, 6), SNOOP_WRITE, 2, line);
    wait_answered();
    send_local(line, OP_FILL, 2'd1);
    settle();
    send_local(at(1, 43, 11, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(1, 43, 11, 1), OP_FILL, 2'd1);
    settle();
    send_snoop(at(1, 43, 11, 7), SNOOP_READ, 1);
    wait_answered();

    // In every bank, regions of sets 62 to 65 replaced one at a time while
    // their own misses wait at decision_ready, so that each victim slot in
    // turn holds a victim that must wait. No back-invalidate comes before
    // the decisions.
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 62; set <= 65; set++) begin
        decision_percent = 0;
        for (int t = 30; t <= 34; t++) begin
          send_local(at(b, set, t, 0), OP_READ_LOOKUP, 2'd0, 1);
        end
        wait_edges(40);
        if (backinv_valid !== 1'b0) begin
          fail($sformatf("a back-invalidate of bank %0d was offered before the decisions of its bank were accepted", b));
        end
        decision_percent = 100;
        wait_answered();
        wait_walks();
      end
      for (int set = 62; set <= 65; set++) begin
        for (int t = 31; t <= 34; t++) begin
          send_local(at(b, set, t, 0), OP_FILL, 2'd1);
        end
      end
      settle();
    end

    // A victim waits for no decision given after it was chosen. In every
    // bank, four times so that each victim slot takes a turn, a lookup of
    // set 66 to 69 replaces a region and a lookup of set 74 to 77 follows
    // it. Both decisions wait at the port, the first alone is accepted, and
    // the victim must be walked while the second still waits.
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < VICTIM_ENTRIES; k++) begin
        for (int t = 30; t <= 33; t++) begin
          fetch(at(b, 66 + k, t, 0), 0, 2'd1, 1);
        end
      end
      settle();
      for (int k = 0; k < VICTIM_ENTRIES; k++) begin
        decisions_to_take = 0;
        send_local(at(b, 66 + k, 34, 0), OP_READ_LOOKUP, 2'd0, 1);
        send_local(at(b, 74 + k, 35, 0), OP_READ_LOOKUP, 2'd0, 1);
        wait_decisions_offered(2);
        if (bench.model.victims_in_bank(b) != 1) begin
          fail($sformatf("bank %0d, set %0d: the lookup made %0d live victims, expected 1",
                         b, 66 + k, bench.model.victims_in_bank(b)));
        end
        decisions_to_take = 1;
        for (int wait_edge = 0; wait_edge < 300 && bench.model.victims_in_bank(b) != 0; wait_edge++) begin
          @(posedge clk);
        end
        if (bench.model.victims_in_bank(b) != 0 || bench.lookups.size() != 1) begin
          fail($sformatf("bank %0d, set %0d: %0d live victims and %0d decisions owed 300 edges after the victim's decision was accepted, expected 0 and 1",
                         b, 66 + k, bench.model.victims_in_bank(b), bench.lookups.size()));
        end
        decisions_to_take = -1;
        wait_answered();
        wait_walks();
        send_local(at(b, 66 + k, 34, 0), OP_FILL, 2'd1);
        send_local(at(b, 74 + k, 35, 0), OP_FILL, 2'd1);
      end
      settle();
    end

    // A region replaced while its own miss waits at decision_ready. Its
    // back-invalidates come only after the decision, and the fill that the
    // L2 sent before them is ignored.
    decision_percent = 0;
    backinvs_before = backinv_transfers;
    send_local(at(5, 60, 30, 0), OP_READ_LOOKUP, 2'd0, 1);
    for (int t = 31; t <= 34; t++) begin
      send_local(at(5, 60, t, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_edges(150);
    if (backinv_transfers != backinvs_before || backinv_valid !== 1'b0) begin
      fail("a back-invalidate was offered before the decisions of its bank were accepted");
    end
    hold_backinvs();
    decision_percent = 100;
    wait_answered();
    send_local(at(5, 60, 30, 0), OP_FILL, 2'd0);
    send_local(at(5, 60, 30, 3), OP_READ_LOOKUP, 2'd0, 1);
    for (int t = 31; t <= 34; t++) begin
      send_local(at(5, 60, t, 0), OP_FILL, 2'd1);
    end
    wait_edges(100);
    receivers_ready();
    wait_answered();
    send_local(at(5, 60, 30, 3), OP_FILL, 2'd0);
    wait_quiet();

    // the same, with the back-invalidate ahead of the fill: the miss is
    // cancelled and the L2 looks the line up again
    decision_percent = 0;
    for (int t = 40; t <= 44; t++) begin
      send_local(at(5, 61, t, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_edges(150);
    if (backinv_valid !== 1'b0) begin
      fail("a back-invalidate was offered before the decisions of its bank were accepted");
    end
    decision_percent = 100;
    wait_answered();
    wait_quiet();
    for (int t = 40; t <= 44; t++) begin
      send_local(at(5, 61, t, 0), OP_FILL, 2'd1);
    end
    send_local(at(5, 61, 40, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(5, 61, 40, 0), OP_FILL, 2'd1);
    settle();
    send_snoop(at(5, 61, 40, 2), SNOOP_READ);
    wait_quiet();

    // Marked upgrade. The region is dirty here with no other holder and the
    // L2 holds line 1 shared. Its upgrade is decided direct, and a read snoop
    // reaches the filter and the L2 before that decision does. The L2 drops
    // the decision and sends the upgrade again, which now broadcasts. Of the
    // three lookups only the first upgrade and the read of line 2 go direct.
    fetch(at(7, 70, 12, 0), 1, 2'd0, 1);
    fetch(at(7, 70, 12, 1), 0, 2'd0, 0);
    settle();
    marked_before = bench.marked_upgrades;
    direct_before = bench.direct;
    decision_percent = 0;
    send_local(at(7, 70, 12, 1), OP_WRITE_LOOKUP, 2'd1, 0);
    wait_decisions_offered(1);
    send_snoop(at(7, 70, 12, 1), SNOOP_READ, 2);
    wait_edges(20);
    decision_percent = 100;
    wait_answered();
    settle();
    send_local(at(7, 70, 12, 2), OP_READ_LOOKUP, 2'd0, 0);
    wait_answered();
    send_local(at(7, 70, 12, 2), OP_FILL, 2'd0);
    settle();
    if (bench.marked_upgrades != marked_before + 1 || bench.direct != direct_before + 2) begin
      fail($sformatf("the upgrade met by a snoop before its direct decision: %0d repeated, %0d direct decisions, expected 1 and 2",
                     bench.marked_upgrades - marked_before, bench.direct - direct_before));
    end

    // Marked miss. A read miss of the same kind of region is decided
    // direct, and a write snoop of the line arrives first at the L2. The
    // miss is abandoned with an evict and looked up again, and the repeat
    // broadcasts. The counts show one line for each line the L2 holds.
    fetch(at(7, 71, 13, 0), 1, 2'd0, 1);
    settle();
    marked_before = bench.marked_misses;
    direct_before = bench.direct;
    decision_percent = 0;
    send_local(at(7, 71, 13, 3), OP_READ_LOOKUP, 2'd0, 0);
    wait_decisions_offered(1);
    send_snoop(at(7, 71, 13, 3), SNOOP_WRITE, 2);
    wait_edges(20);
    decision_percent = 100;
    send_local(at(7, 71, 13, 3), OP_FILL, 2'd2);
    settle();
    if (bench.marked_misses != marked_before + 1 || bench.direct != direct_before + 1) begin
      fail($sformatf("the miss met by a write snoop before its direct decision: %0d abandoned, %0d direct decisions, expected 1 and 1",
                     bench.marked_misses - marked_before, bench.direct - direct_before));
    end
    send_snoop(at(7, 71, 13, 5), SNOOP_READ, 2);
    send_local(at(7, 71, 13, 0), OP_EVICT);
    send_local(at(7, 71, 13, 3), OP_EVICT);
    settle();
    send_snoop(at(7, 71, 13, 5), SNOOP_READ, 0);
    wait_answered();

    // A marked miss that gets a broadcast is used as usual.
    marked_before = bench.marked_misses;
    decision_percent = 0;
    send_local(at(7, 72, 14, 0), OP_WRITE_LOOKUP, 2'd0, 1);
    wait_decisions_offered(1);
    send_snoop(at(7, 72, 14, 0), SNOOP_READ, 2);
    wait_edges(20);
    decision_percent = 100;
    send_local(at(7, 72, 14, 0), OP_FILL, 2'd0);
    settle();
    send_local(at(7, 72, 14, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(7, 72, 14, 1), OP_FILL, 2'd0);
    settle();
    if (bench.marked_misses != marked_before) begin
      fail("a marked miss with a broadcast decision was abandoned");
    end
  endtask

  task automatic run_live_victim();
    int waiting;

    // set 90 of bank 3: a dirty region with two lines in way 0, then three
    // clean ones, so that the pseudo-LRU bits name way 0
    fetch(at(3, 90, 11, 0), 1, 2'd0, 1);
    fetch(at(3, 90, 11, 1), 0, 2'd0, 0);
    for (int t = 12; t <= 14; t++) begin
      fetch(at(3, 90, t, 0), 0, 2'd1, 1);
    end

    // set 100 of bank 6: a clean region with other clean holders
    for (int t = 21; t <= 24; t++) begin
      fetch(at(6, 100, t, 0), 0, 2'd1, 1);
    end
    settle();

    // replacements while the L2 takes no back-invalidate
    hold_backinvs();
    send_local(at(3, 90, 15, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_snoop(at(3, 90, 11, 4), SNOOP_READ, 2);
    send_local(at(3, 90, 11, 2), OP_READ_LOOKUP, 2'd0, 1);
    send_snoop(at(3, 90, 11, 5), SNOOP_WRITE, 2);
    send_local(at(6, 100, 25, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_snoop(at(3, 90, 11, 6), SNOOP_INVALIDATE, 2);
    send_snoop(at(6, 100, 21, 3), SNOOP_READ, 1);
    send_snoop(at(6, 100, 21, 4), SNOOP_WRITE, 1);

    // The later local operations of bank 3 wait behind the lookup of the
    // victim's region, and bank 6 goes on.
    send_local(at(3, 90, 12, 1), OP_READ_LOOKUP, 2'd0, 0);
    send_local(at(3, 91, 16, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(3, 90, 15, 0), OP_FILL, 2'd1);
    send_local(at(6, 100, 25, 0), OP_FILL, 2'd1);
    send_local(at(6, 101, 26, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_edges(300);
    waiting = 0;
    foreach (bench.lookups[t]) begin
      waiting += (addr_bank(bench.lookups[t].addr) == 3);
    end
    if (bench.lookups.size() != 3 || waiting != 3 || bench.responses.size() != 0) begin
      fail($sformatf("with backinv_ready low, %s; the three lookups of bank 3 should wait", bench.owed_text()));
    end
    if (backinv_valid !== 1'b1) begin
      fail("no back-invalidate offered while two victims wait");
    end
    for (int i = 0; i < 4; i++) begin
      send_snoop(at(3, 90, 11, i), SNOOP_READ, 2);
      send_snoop(at(6, 100, 21, i), SNOOP_READ, 1);
    end
    wait_edges(40);

    // The walks end, and the waiting lookup finds its region absent. Its
    // read miss is filled with no other holder, and the region stays clean
    // here.
    receivers_ready();
    wait_answered();
    send_local(at(3, 90, 11, 2), OP_FILL, 2'd0);
    send_local(at(3, 90, 12, 1), OP_FILL, 2'd1);
    send_local(at(3, 91, 16, 0), OP_FILL, 2'd1);
    send_local(at(6, 101, 26, 0), OP_FILL, 2'd1);
    settle();
    send_snoop(at(3, 90, 11, 7), SNOOP_READ, 1);
    send_snoop(at(6, 100, 21, 7), SNOOP_READ, 0);
    wait_quiet();

    // Stale evict. In set 33 of bank 5 region 1 holds line 0 in the way that
    // the pseudo-LRU bits name, and regions 2 to 4 hold a line each, so that
    // no way has a count of 0. Region 5 replaces region 1 while the L2 takes
    // no back-invalidate. The L2 then misses on line 1 of region 1 and
    // replaces line 0, whose evict is accepted before its back-invalidate.
    // After the walk the lookup allocates region 1 again with count 1 (and
    // replaces region 3 on the way), and the stale evict must leave that
    // count alone.
    fetch(at(5, 33, 1, 0), 0, 2'd0, 1);
    for (int t = 2; t <= 4; t++) begin
      fetch(at(5, 33, t, 0), 0, 2'd0, 1);
    end
    settle();
    hold_backinvs();
    send_local(at(5, 33, 5, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(5, 33, 1, 1), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(5, 33, 1, 0), OP_EVICT);
    send_snoop(at(5, 33, 1, 2), SNOOP_READ, 1);
    wait_edges(60);
    expect_live_victim(at(5, 33, 1, 0));
    if (bench.lookups.size() != 1) begin
      fail($sformatf("the lookup of the live victim's region did not wait for its walk: %s", bench.owed_text()));
    end
    receivers_ready();
    wait_answered();
    send_local(at(5, 33, 1, 1), OP_FILL, 2'd0);
    send_local(at(5, 33, 5, 0), OP_FILL, 2'd0);
    settle();
    send_snoop(at(5, 33, 1, 3), SNOOP_READ, 1);
    wait_quiet();

    // Stale fill. Region 31 of set 34 is replaced while its write miss is
    // decided and not yet filled, with regions 32 to 34 holding a line each.
    // A write miss of line 1 waits for the walk, and the fill of line 0
    // follows it with a dirty combined response. The stale fill must not
    // reach the region that the write miss allocates again. That miss is
    // filled with no other holder, so a read lookup then goes direct.
    send_local(at(5, 34, 31, 0), OP_WRITE_LOOKUP, 2'd0, 1);
    for (int t = 32; t <= 34; t++) begin
      fetch(at(5, 34, t, 0), 0, 2'd0, 1);
    end
    settle();
    hold_backinvs();
    send_local(at(5, 34, 35, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    expect_live_victim(at(5, 34, 31, 0));
    send_local(at(5, 34, 31, 1), OP_WRITE_LOOKUP, 2'd0, 1);
    send_local(at(5, 34, 31, 0), OP_FILL, 2'd2);
    wait_edges(60);
    receivers_ready();
    wait_answered();
    send_local(at(5, 34, 31, 1), OP_FILL, 2'd0);
    send_local(at(5, 34, 35, 0), OP_FILL, 2'd0);
    settle();
    send_local(at(5, 34, 31, 2), OP_READ_LOOKUP, 2'd0, 0);
    wait_answered();
    send_local(at(5, 34, 31, 2), OP_FILL, 2'd0);
    settle();

    // Evicts close to the last back-invalidate. Region 41 of sets 35 to 42
    // holds line 7, and regions 46, 43 and 44 line 0 each, and region 41 is
    // replaced. A lookup
    // of its line 2 waits for the walk. The L2 sends an evict at the very
    // edge at which it accepts the back-invalidate of line 7, or one to
    // three edges before. An evict of line 7 is stale, so the new count of
    // region 41 stays at 1. An evict of region 46 is not, and its count
    // drops to 0.
    for (int step = 0; step < 8; step++) begin
      int set;
      int lead;
      bit stale;
      set = 35 + step;
      lead = step % 4;
      stale = (step < 4);
      fetch(at(5, set, 41, 7), 0, 2'd0, 1);
      fetch(at(5, set, 46, 0), 0, 2'd0, 1);
      for (int t = 43; t <= 44; t++) begin
        fetch(at(5, set, t, 0), 0, 2'd0, 1);
      end
      settle();
      hold_backinvs();
      pair_edge = -1;
      send_local(at(5, set, 45, 0), OP_READ_LOOKUP, 2'd0, 1);
      send_local(at(5, set, 41, 2), OP_READ_LOOKUP, 2'd0, 1);
      send_local_with_backinv(stale ? at(5, set, 41, 7) : at(5, set, 46, 0), OP_EVICT, lead, at(5, set, 41, 7));
      wait_edges(60);
      expect_live_victim(at(5, set, 41, 7));
      receivers_ready();
      wait_answered();
      if (pair_edge < 0) begin
        fail($sformatf("the evict did not go out %0d edges before the back-invalidate of line 7", lead));
      end
      send_local(at(5, set, 41, 2), OP_FILL, 2'd1);
      send_local(at(5, set, 45, 0), OP_FILL, 2'd1);
      settle();
      send_snoop(at(5, set, 41, 5), SNOOP_READ, 1);
      send_snoop(at(5, set, 46, 5), SNOOP_READ, stale ? 1 : 0);
      wait_quiet();
    end

    // Stale operations in every entry of a bank's local queue. Region 50 of
    // set 40 holds lines 0 to 6, regions 51 to 53 a line each, and region 50
    // is replaced while the L2 takes no
    // back-invalidate. The L2 misses on line 7 and on a line of set 41,
    // evicts lines 0 to 6 and misses on them again, so the queue fills
    // behind the victim. The evicts are stale and the lookups are not: after
    // the walk the region holds all eight lines, and once the L2 has evicted
    // seven of them a snoop still finds one. Each bank does this twice, in
    // sets 40 and 42, so that the queue is filled from two positions.
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 40; set <= 42; set += 2) begin
        for (int l = 0; l < 7; l++) begin
          fetch(at(b, set, 50, l), 0, 2'd0, (l == 0) ? 1 : 0);
        end
        for (int t = 51; t <= 53; t++) begin
          fetch(at(b, set, t, 0), 0, 2'd0, 1);
        end
        settle();
        hold_backinvs();
        send_local(at(b, set, 54, 0), OP_READ_LOOKUP, 2'd0, 1);
        send_local(at(b, set, 50, 7), OP_READ_LOOKUP, 2'd0, 1);
        send_local(at(b, set + 1, 55, 0), OP_READ_LOOKUP, 2'd0, 1);
        for (int l = 0; l < 7; l++) begin
          send_local(at(b, set, 50, l), OP_EVICT);
        end
        for (int l = 0; l < 7; l++) begin
          send_local(at(b, set, 50, l), OP_READ_LOOKUP, 2'd0, 1);
        end
        wait_edges(60);
        expect_live_victim(at(b, set, 50, 0));
        receivers_ready();
        wait_answered();
        for (int l = 0; l < 8; l++) begin
          send_local(at(b, set, 50, l), OP_FILL, 2'd0);
        end
        send_local(at(b, set, 54, 0), OP_FILL, 2'd0);
        send_local(at(b, set + 1, 55, 0), OP_FILL, 2'd0);
        settle();
        for (int l = 0; l < 7; l++) begin
          send_local(at(b, set, 50, l), OP_EVICT);
        end
        settle();
        send_snoop(at(b, set, 50, 3), SNOOP_READ, 1);
        wait_quiet();
      end
    end

    // A snoop of a region some edges after the lookup that replaces it, so
    // that in one of them the snoop issues while the victim is being made.
    // Four regions with a line each in set 200 of every bank, and sixteen
    // replacements there, four for each delay, which use every victim slot.
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 80; t <= 83; t++) begin
        send_local(at(b, 200, t, 0), OP_READ_LOOKUP, 2'd0, 1);
      end
      wait_answered();
      for (int k = 0; k < 16; k++) begin
        int way;
        way = bench.model.choose_way(b, 200);
        hold_backinvs();
        send_local(at(b, 200, 84 + k, 0), OP_READ_LOOKUP, 2'd0, 1);
        send_snoop_after_local(at(b, 200, int'(bench.model.way_tag[b][200][way]), 3), SNOOP_READ, 2, 1 + k / 4);
        wait_answered();
        receivers_ready();
        wait_walks();
      end
    end

    zero_count_victims();

    // Victim with the upper tag bits set. The tags above are all small, so
    // here regions 3ffff01 to 3ffff04 (hex) hold a line each in set 125 of
    // bank 6 and region 3ffff05 replaces one of them. The back-invalidates
    // and the issue compare of a lookup of the victim's region must see the
    // whole tag.
    // The derivative's 25-bit tags cannot hold these regions. Its own case
    // is in the halves run.
    if (MODEL_TAG_BITS == TAG_BITS)
    begin
      logic [TAG_BITS-1:0] victim_tag;
      int way;
      for (int t = 26'h3ff_ff01; t <= 26'h3ff_ff04; t++) begin
        fetch(at(6, 125, t, 0), 0, 2'd0, 1);
      end
      settle();
      way = bench.model.choose_way(6, 125);
      victim_tag = bench.model.way_tag[6][125][way];
      hold_backinvs();
      send_local(at(6, 125, 26'h3ff_ff05, 0), OP_READ_LOOKUP, 2'd0, 1);
      send_local(at(6, 125, int'(victim_tag), 2), OP_READ_LOOKUP, 2'd0, 1);
      wait_edges(60);
      expect_live_victim(at(6, 125, int'(victim_tag), 0));
      if (bench.lookups.size() != 1) begin
        fail($sformatf("the lookup of victim region %h did not wait for its walk: %s", victim_tag, bench.owed_text()));
      end
      if (backinv_valid !== 1'b1 || backinv_addr[39:3] !== {victim_tag, 8'd125, 3'd6}) begin
        fail($sformatf("victim with upper tag bits: back-invalidate valid %b of line %h, expected line 0 of region %h",
                       backinv_valid, backinv_addr, {victim_tag, 8'd125, 3'd6}));
      end
      receivers_ready();
      wait_answered();
      send_local(at(6, 125, int'(victim_tag), 2), OP_FILL, 2'd0);
      send_local(at(6, 125, 26'h3ff_ff05, 0), OP_FILL, 2'd0);
      settle();
      send_snoop(at(6, 125, int'(victim_tag), 5), SNOOP_READ, 1);
      wait_quiet();
    end
  endtask

  // Victims chosen by their line count. Each case has a bank of its own, so
  // that a wrong choice in one leaves the others' sets as they were.
  task automatic zero_count_victims();

    // Zero-count way over the pseudo-LRU way. In set 120 of bank 0 regions
    // 61 to 63 hold 8, 4 and 2 lines in ways 0 to 2, and region 64 in way 3
    // has evicted its one line. The pseudo-LRU bits name way 0. Region 65
    // takes way 3 and forgets region 64 without a walk, and region 61 keeps
    // its lines. Counts 8, 4 and 2 in the lower ways tell a count compare
    // that misses a bit.
    for (int l = 0; l < 8; l++) begin
      fetch(at(0, 120, 61, l), 0, 2'd0, (l == 0) ? 1 : 0);
    end
    for (int l = 0; l < 4; l++) begin
      fetch(at(0, 120, 62, l), 0, 2'd0, (l == 0) ? 1 : 0);
    end
    for (int l = 0; l < 2; l++) begin
      fetch(at(0, 120, 63, l), 0, 2'd0, (l == 0) ? 1 : 0);
    end
    fetch(at(0, 120, 64, 0), 0, 2'd0, 1);
    send_local(at(0, 120, 64, 0), OP_EVICT);
    settle();
    hold_backinvs();
    send_local(at(0, 120, 65, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(40);
    if (backinv_valid !== 1'b0) begin
      fail("zero-count way over the pseudo-LRU way: a back-invalidate is offered, so a region with lines was replaced");
    end
    receivers_ready();
    send_local(at(0, 120, 65, 0), OP_FILL, 2'd0);
    settle();
    send_snoop(at(0, 120, 61, 5), SNOOP_READ, 1);
    send_snoop(at(0, 120, 63, 5), SNOOP_READ, 1);
    wait_answered();
    send_local(at(0, 120, 64, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(0, 120, 64, 1), OP_FILL, 2'd0);
    wait_quiet();

    // Count brought to 0 by an evict that is still in the update register.
    // In set 121 of bank 1 regions 71 to 74 hold a line each and the
    // pseudo-LRU bits name way 0. The evict of region 73 and the lookup of
    // region 75 follow each other, so the lookup reads the count of way 2
    // from the update register, not from the SRAM.
    for (int t = 71; t <= 74; t++) begin
      fetch(at(1, 121, t, 0), 0, 2'd0, 1);
    end
    settle();
    hold_backinvs();
    send_local(at(1, 121, 73, 0), OP_EVICT);
    send_local(at(1, 121, 75, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(40);
    if (backinv_valid !== 1'b0) begin
      fail("count brought to 0 by an evict in the update register: a back-invalidate is offered, so the evict was not seen");
    end
    receivers_ready();
    send_local(at(1, 121, 75, 0), OP_FILL, 2'd0);
    settle();
    for (int t = 71; t <= 74; t++) begin
      if (t != 73) begin
        send_snoop(at(1, 121, t, 2), SNOOP_READ, 1);
      end
    end
    wait_answered();
    send_local(at(1, 121, 73, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(1, 121, 73, 1), OP_FILL, 2'd0);
    wait_quiet();

    // The reverse in set 122: region 83 has a count of 0 in the SRAM, and a
    // lookup of it raises the count to 1 just before the lookup of region
    // 85. Region 85 must then take way 0, which the pseudo-LRU bits name,
    // and make region 81 a live victim.
    for (int t = 81; t <= 84; t++) begin
      fetch(at(1, 122, t, 0), 0, 2'd0, 1);
    end
    send_local(at(1, 122, 83, 0), OP_EVICT);
    settle();
    hold_backinvs();
    send_local(at(1, 122, 83, 1), OP_READ_LOOKUP, 2'd0, 0);
    send_local(at(1, 122, 85, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(40);
    expect_live_victim(at(1, 122, 81, 0));
    if (backinv_valid !== 1'b1) begin
      fail("count raised from 0 by a lookup in the update register: no back-invalidate is offered, so a region with a line was forgotten");
    end
    receivers_ready();
    send_local(at(1, 122, 83, 1), OP_FILL, 2'd0);
    send_local(at(1, 122, 85, 0), OP_FILL, 2'd0);
    settle();
    send_snoop(at(1, 122, 83, 4), SNOOP_READ, 1);
    wait_quiet();

    // Zero-count way with bad parity. In set 123 of bank 2 regions 92 and 94
    // in ways 1 and 3 have evicted their lines, and way 1 then takes a
    // parity fault in its tag. Region 95 passes over way 1 and takes way 3.
    // A later miss of region 94 then finds no zero-count way and replaces
    // region 91 in way 0, which the pseudo-LRU bits name.
    for (int t = 91; t <= 94; t++) begin
      fetch(at(2, 123, t, 0), 0, 2'd0, 1);
    end
    send_local(at(2, 123, 92, 0), OP_EVICT);
    send_local(at(2, 123, 94, 0), OP_EVICT);
    settle();
    inject(2, 123, 1, 20);
    hold_backinvs();
    send_local(at(2, 123, 95, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(40);
    if (backinv_valid !== 1'b0) begin
      fail("zero-count way with bad parity: a back-invalidate is offered, so the good zero-count way was passed over");
    end
    send_local(at(2, 123, 94, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(40);
    expect_live_victim(at(2, 123, 91, 0));
    if (backinv_valid !== 1'b1) begin
      fail("zero-count way with bad parity: no back-invalidate after the miss of region 94, so its region was not replaced");
    end
    receivers_ready();
    send_local(at(2, 123, 95, 0), OP_FILL, 2'd0);
    send_local(at(2, 123, 94, 1), OP_FILL, 2'd0);
    wait_quiet();

    // All four ways at count 0. In set 124 of bank 4 a second lookup of
    // region 101 in way 0 leaves the pseudo-LRU bits naming way 2, and then
    // every line is evicted. Region 105 takes way 0, the lowest. Regions 103
    // and 104 still hit and go direct, while region 101 misses and takes
    // way 1, the lowest of the two zero-count ways left.
    for (int t = 101; t <= 104; t++) begin
      fetch(at(4, 124, t, 0), 0, 2'd0, 1);
    end
    fetch(at(4, 124, 101, 1), 0, 2'd0, 0);
    send_local(at(4, 124, 101, 0), OP_EVICT);
    send_local(at(4, 124, 101, 1), OP_EVICT);
    for (int t = 102; t <= 104; t++) begin
      send_local(at(4, 124, t, 0), OP_EVICT);
    end
    settle();
    fetch(at(4, 124, 105, 0), 0, 2'd0, 1);
    settle();
    send_local(at(4, 124, 103, 1), OP_READ_LOOKUP, 2'd0, 0);
    wait_answered();
    send_local(at(4, 124, 101, 2), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(4, 124, 104, 1), OP_READ_LOOKUP, 2'd0, 0);
    send_local(at(4, 124, 102, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(4, 124, 103, 1), OP_FILL, 2'd0);
    send_local(at(4, 124, 101, 2), OP_FILL, 2'd0);
    send_local(at(4, 124, 104, 1), OP_FILL, 2'd0);
    send_local(at(4, 124, 102, 1), OP_FILL, 2'd0);
    wait_quiet();
  endtask

  task automatic run_same_set();
    // Bank 1, sets 20 (s), 21 (t) and 22 (u). Eight lookups of one region
    // interleaved with lookups of another set, then their fills, then the
    // evicts, each stream on consecutive cycles. Every fill leaves region 3
    // clean here, so its snoops answer 1 while it holds a line.
    for (int l = 0; l < 8; l++) begin
      send_local(at(1, 20, 3, l), OP_READ_LOOKUP, 2'd0, 1);
      send_local(at(1, 21, 4, l), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_answered();
    for (int l = 0; l < 8; l++) begin
      send_local(at(1, 20, 3, l), OP_FILL, (l == 7) ? 2'd0 : 2'd1);
      send_local(at(1, 21, 4, l), OP_FILL, 2'd1);
    end
    settle();
    send_snoop(at(1, 20, 3, 0), SNOOP_READ, 1);
    send_snoop(at(1, 21, 4, 0), SNOOP_READ, 1);
    wait_answered();
    for (int l = 0; l < 7; l++) begin
      send_local(at(1, 20, 3, l), OP_EVICT);
      send_local(at(1, 21, 5, l), OP_READ_LOOKUP, 2'd0, 1);
      send_snoop(at(1, 22, 50 + l, 0), SNOOP_READ, 0);
    end
    settle();
    send_snoop(at(1, 20, 3, 0), SNOOP_READ, 1);
    wait_answered();
    send_local(at(1, 20, 3, 7), OP_EVICT);
    settle();
    send_snoop(at(1, 20, 3, 0), SNOOP_READ, 0);
    wait_answered();

    // fills and evicts of one region back to back, then a lookup that
    // reads the state they left
    for (int l = 0; l < 4; l++) begin
      send_local(at(1, 20, 6, l), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_answered();
    send_local(at(1, 20, 6, 0), OP_FILL, 2'd2);
    send_local(at(1, 20, 6, 1), OP_FILL, 2'd0);
    send_local(at(1, 20, 6, 2), OP_FILL, 2'd1);
    send_local(at(1, 20, 6, 3), OP_FILL, 2'd0);
    send_local(at(1, 20, 6, 0), OP_EVICT);
    send_local(at(1, 20, 6, 1), OP_EVICT);
    send_local(at(1, 20, 6, 2), OP_EVICT);
    settle();
    send_snoop(at(1, 20, 6, 5), SNOOP_READ, 1);
    wait_answered();
    send_local(at(1, 20, 6, 4), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(1, 20, 6, 4), OP_EVICT);
    send_local(at(1, 20, 6, 3), OP_EVICT);
    settle();
    send_snoop(at(1, 20, 6, 5), SNOOP_READ, 0);
    wait_answered();

    // fill, other set, fill, other set, evict: each update is still in the
    // update register when the next access to its set reads
    send_local(at(1, 20, 7, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(1, 20, 7, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(1, 20, 7, 0), OP_FILL, 2'd1);
    send_local(at(1, 21, 5, 7), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(1, 20, 7, 1), OP_FILL, 2'd2);
    send_local(at(1, 21, 4, 0), OP_EVICT);
    send_local(at(1, 20, 7, 0), OP_EVICT);
    settle();
    send_local(at(1, 20, 7, 2), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(1, 20, 7, 2), OP_EVICT);
    send_local(at(1, 20, 7, 1), OP_EVICT);
    settle();
    send_snoop(at(1, 20, 7, 3), SNOOP_READ, 0);
    wait_answered();

    // An evict and a new lookup of the same line in a row, around a
    // snoop of another set of the bank. The count stays at one.
    fetch(at(1, 23, 8, 0), 0, 2'd0, 1);
    settle();
    for (int i = 0; i < 6; i++) begin
      send_local(at(1, 23, 8, 0), OP_EVICT);
      send_snoop(at(1, 22, 60, i), SNOOP_WRITE, 0);
      send_local(at(1, 23, 8, 0), OP_READ_LOOKUP);
      send_local(at(1, 23, 8, 0), OP_FILL, 2'd0);
    end
    settle();
    send_snoop(at(1, 23, 8, 1), SNOOP_READ, 1);
    wait_answered();
    send_local(at(1, 23, 8, 0), OP_EVICT);
    settle();
    send_snoop(at(1, 23, 8, 1), SNOOP_READ, 0);
    wait_answered();

    // Six lookups of new regions in one set, back to back. The fifth and
    // sixth each see the allocations and pseudo-LRU updates before them,
    // which the model checks through the victims' back-invalidates.
    for (int t = 40; t <= 45; t++) begin
      send_local(at(1, 22, t, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_answered();
    wait_quiet();
    for (int t = 40; t <= 45; t++) begin
      send_local(at(1, 22, t, 0), OP_FILL, 2'd0);
    end
    settle();

    // Pseudo-LRU bits of every set. Regions 100 to 103 take the four ways
    // with a count of 1 each, so no way has a count of 0 and the bits choose
    // the victim. A second lookup of region 100 leaves them naming way 2 in
    // even sets, and lookups of regions 102 and 100 leave them naming way 3
    // in odd sets. Region 104 then replaces region 102 or 103, and region
    // 105 replaces region 101 in way 1, each with a walk that the model
    // expects. A wrong choice walks another region. A set whose bits are
    // never written keeps one value and cannot name both ways, and after
    // each replacement in steps 2 and 3 the bits name a way that the next
    // set of the group does not expect, so a set written by its neighbours
    // fails too. Each step goes over every set before the next, so each bank
    // always has work. In the derivative each step goes over the upper half
    // after the lower, because each half of every bank has its own bits.
    for (int step = 0; step < 4; step++) begin
      for (int set = 0; set < MODEL_SETS; set++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (b == 1 && set >= 20 && set <= 23) begin
            continue;
          end
          case (step)
            0: begin
              for (int t = 100; t <= 103; t++) begin
                send_local(at(b, set, t, 0), OP_READ_LOOKUP);
              end
            end
            1: begin
              if (set % 2 == 1) begin
                send_local(at(b, set, 102, 1), OP_READ_LOOKUP);
              end
              send_local(at(b, set, 100, 1), OP_READ_LOOKUP);
            end
            2: send_local(at(b, set, 104, 0), OP_READ_LOOKUP);
            default: send_local(at(b, set, 105, 0), OP_READ_LOOKUP);
          endcase
        end
      end
      wait_answered(40000 * MODEL_SETS / SETS);
    end
    wait_quiet(40000 * MODEL_SETS / SETS);
  endtask

  task automatic run_write_then_read();
    // a write miss filled with a clean combined response is dirty here
    fetch(at(4, 70, 50, 0), 1, 2'd1, 1);
    settle();
    send_snoop(at(4, 70, 50, 3), SNOOP_READ, 2);
    wait_answered();
    fetch(at(4, 70, 50, 1), 0, 2'd0, 0);
    settle();
    send_snoop(at(4, 70, 50, 5), SNOOP_WRITE, 2);
    wait_answered();
    fetch(at(4, 70, 50, 2), 0, 2'd0, 1);
    settle();

    // an upgrade makes the region dirty and leaves the count alone
    fetch(at(4, 71, 51, 0), 0, 2'd1, 1);
    settle();
    send_snoop(at(4, 71, 51, 4), SNOOP_READ, 1);
    wait_answered();
    send_local(at(4, 71, 51, 0), OP_WRITE_LOOKUP, 2'd1, 1);
    settle();
    send_snoop(at(4, 71, 51, 4), SNOOP_READ, 2);
    wait_answered();
    send_local(at(4, 71, 51, 0), OP_EVICT);
    settle();
    send_snoop(at(4, 71, 51, 4), SNOOP_READ, 0);
    wait_answered();

    // An upgrade to a region that is dirty here and shared by nobody. Line 1
    // was written, and line 0 is read direct and held shared.
    fetch(at(4, 72, 52, 1), 1, 2'd0, 1);
    fetch(at(4, 72, 52, 0), 0, 2'd0, 0);
    settle();
    send_local(at(4, 72, 52, 0), OP_WRITE_LOOKUP, 2'd1, 0);
    settle();
    send_snoop(at(4, 72, 52, 6), SNOOP_READ, 2);
    wait_answered();

    // an upgrade to an absent region allocates nothing
    send_local(at(4, 73, 53, 0), OP_WRITE_LOOKUP, 2'd1, 1);
    settle();
    send_snoop(at(4, 73, 53, 0), SNOOP_READ, 0);
    wait_answered();

    // a write miss to a clean-shared region adds a line and makes it dirty
    fetch(at(4, 74, 54, 0), 0, 2'd1, 1);
    settle();
    fetch(at(4, 74, 54, 1), 1, 2'd1, 1);
    settle();
    send_snoop(at(4, 74, 54, 2), SNOOP_READ, 2);
    wait_answered();
    send_local(at(4, 74, 54, 0), OP_EVICT);
    send_local(at(4, 74, 54, 1), OP_EVICT);
    settle();
    send_snoop(at(4, 74, 54, 2), SNOOP_READ, 0);
    wait_answered();

    // a write miss to a pending region, both filled with clean responses
    send_local(at(4, 75, 55, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(4, 75, 55, 1), OP_WRITE_LOOKUP, 2'd0, 1);
    send_local(at(4, 75, 55, 0), OP_FILL, 2'd1);
    send_local(at(4, 75, 55, 1), OP_FILL, 2'd1);
    settle();
    send_snoop(at(4, 75, 55, 2), SNOOP_READ, 2);
    wait_answered();
    send_local(at(4, 75, 55, 2), OP_READ_LOOKUP, 2'd0, 0);
    wait_answered();
    send_local(at(4, 75, 55, 2), OP_FILL, 2'd1);
    settle();

    // A read snoop answered 0 makes the other clusters' part dirty, because
    // the reader records the region as its own alone. Regions with no lines
    // left, dirty here with no other holder, clean here and shared, and
    // dirty here and shared, then broadcast a read lookup.
    fetch(at(4, 76, 56, 1), 1, 2'd0, 1);
    send_local(at(4, 76, 56, 1), OP_EVICT);
    fetch(at(4, 77, 57, 1), 0, 2'd1, 1);
    send_local(at(4, 77, 57, 1), OP_EVICT);
    fetch(at(4, 78, 58, 1), 1, 2'd1, 1);
    send_local(at(4, 78, 58, 1), OP_EVICT);
    settle();
    send_snoop(at(4, 76, 56, 0), SNOOP_READ, 0);
    send_snoop(at(4, 77, 57, 0), SNOOP_READ, 0);
    send_snoop(at(4, 78, 58, 0), SNOOP_READ, 0);
    wait_answered();
    fetch(at(4, 76, 56, 0), 0, 2'd0, 1);
    fetch(at(4, 77, 57, 0), 0, 2'd0, 1);
    fetch(at(4, 78, 58, 0), 0, 2'd0, 1);
    settle();
    send_snoop(at(4, 76, 56, 4), SNOOP_READ, 2);
    send_snoop(at(4, 77, 57, 4), SNOOP_READ, 1);
    send_snoop(at(4, 78, 58, 4), SNOOP_READ, 2);
    wait_answered();

    // A broadcast read that no other cluster answers leaves the line shared
    // in the L2 and the region clean here. Another cluster's read then hears
    // clean, and the L2 writes only after an upgrade, which broadcasts.
    fetch(at(4, 79, 59, 0), 0, 2'd0, 1);
    settle();
    send_snoop(at(4, 79, 59, 2), SNOOP_READ, 1);
    wait_answered();
    send_local(at(4, 79, 59, 0), OP_WRITE_LOOKUP, 2'd1, 1);
    settle();
    send_snoop(at(4, 79, 59, 2), SNOOP_READ, 2);
    wait_answered();

    // The same with the other cluster's read accepted at the edge of our
    // decision, before the fill. The pending region answers 2 and records
    // dirty holders elsewhere, and the fill leaves it clean here.
    send_local(at(4, 80, 60, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_snoop_with_decision(at(4, 80, 60, 3), SNOOP_READ, 2, at(4, 80, 60, 0));
    wait_answered();
    send_local(at(4, 80, 60, 0), OP_FILL, 2'd0);
    settle();
    send_snoop(at(4, 80, 60, 3), SNOOP_READ, 1);
    wait_answered();
    send_local(at(4, 80, 60, 0), OP_WRITE_LOOKUP, 2'd1, 1);
    settle();
    send_local(at(4, 80, 60, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(4, 80, 60, 1), OP_FILL, 2'd0);
    settle();
  endtask

  task automatic run_backinv_stall();
    int unsigned snoops_before;
    int unsigned decisions_before;
    longint start;
    int waiting;

    // four regions with a line each in set 30 of bank 0, clean-shared,
    // clean here with dirty holders elsewhere, dirty here alone, and dirty
    // here and clean-shared, and a line held shared in set 32
    fetch(at(0, 30, 60, 0), 0, 2'd1, 1);
    fetch(at(0, 30, 61, 0), 0, 2'd2, 1);
    fetch(at(0, 30, 62, 0), 1, 2'd0, 1);
    fetch(at(0, 30, 63, 0), 1, 2'd1, 1);
    fetch(at(0, 32, 70, 0), 0, 2'd1, 1);
    settle();

    // Four replacements fill the victim buffer of bank 0. An evict of that
    // bank needs no slot and goes on, and two more lookups then wait for a
    // slot.
    hold_backinvs();
    for (int t = 64; t <= 67; t++) begin
      send_local(at(0, 30, t, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_answered();
    send_local(at(0, 32, 70, 0), OP_EVICT);
    wait_edges(SETTLE_EDGES);
    send_snoop(at(0, 32, 70, 1), SNOOP_READ, 0);
    wait_answered();
    send_local(at(0, 30, 68, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(0, 31, 69, 0), OP_READ_LOOKUP, 2'd0, 1);

    // full snoop traffic, and local traffic in the other banks, which
    // never replaces a region
    bench.bank_mask = 8'hfe;
    bench.pool_tags = 4;
    snoop_source = SOURCE_RANDOM;
    snoop_percent = 100;
    local_source = SOURCE_RANDOM;
    local_percent = 70;
    wait_edges(50);
    snoops_before = snoop_transfers;
    decisions_before = decision_transfers;
    start = edges;
    for (int i = 0; i < 20; i++) begin
      wait_edges(100);
      foreach (bench.model.victims[v]) begin
        send_snoop(at(0, 30, int'(bench.model.victims[v].tag), i % 8), SNOOP_READ);
      end
    end
    if ((snoop_transfers - snoops_before) * 100 < 90 * (edges - start)) begin
      fail($sformatf("%0d snoops accepted in %0d edges with backinv_ready low", snoop_transfers - snoops_before, edges - start));
    end
    if (decision_transfers - decisions_before < 100) begin
      fail($sformatf("only %0d decisions in %0d edges from the banks with free victim slots",
                     decision_transfers - decisions_before, edges - start));
    end
    waiting = 0;
    foreach (bench.lookups[t]) begin
      waiting += (addr_bank(bench.lookups[t].addr) == 0);
    end
    if (waiting != 2) begin
      fail($sformatf("%0d lookups of bank 0 wait with its victim buffer full, expected 2", waiting));
    end

    // the L2 takes the back-invalidates again
    traffic_off();
    receivers_ready();
    wait_quiet();
    for (int t = 64; t <= 69; t++) begin
      send_local(at(0, (t == 69) ? 31 : 30, t, 0), OP_FILL, 2'd1);
    end
    settle();

    // Round robin over the banks. With backinv_ready low, a victim in set
    // 241 of every bank starts its walk, so that every bank has
    // back-invalidates waiting in the merge. Once backinv_ready rises, each
    // back-invalidate must come from the bank after that of the one before.
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 80; t <= 83; t++) begin
        fetch(at(b, 241, t, 0), 0, 2'd1, 1);
      end
    end
    settle();
    hold_backinvs();
    for (int b = 0; b < BANKS; b++) begin
      send_local(at(b, 241, 84, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_answered();
    wait_edges(64);
    for (int b = 0; b < BANKS; b++) begin
      if (bench.model.victims_in_bank(b) != 1) begin
        fail($sformatf("bank %0d has %0d live victims, expected 1", b, bench.model.victims_in_bank(b)));
      end
    end
    backinv_order.delete();
    backinv_order_on = 1'b1;
    receivers_ready();
    wait_walks();
    backinv_order_on = 1'b0;
    if (backinv_order.size() != BANKS * (1 << LINE_BITS)) begin
      fail($sformatf("%0d back-invalidates in the round robin, expected %0d", backinv_order.size(), BANKS * (1 << LINE_BITS)));
    end
    for (int i = 1; i < backinv_order.size(); i++) begin
      if (backinv_order[i] != (backinv_order[i - 1] + 1) % BANKS) begin
        fail($sformatf("back-invalidate %0d of the round robin is of bank %0d, after one of bank %0d",
                       i, backinv_order[i], backinv_order[i - 1]));
        break;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      send_local(at(b, 241, 84, 0), OP_FILL, 2'd1);
    end
    settle();
  endtask

  // register traffic beside the core traffic
  bit register_loop = 1'b0;
  realtime ready_rise_time = 0.0;
  realtime ack_rise_time = 0.0;

  always @(posedge snoop_ready) begin
    ready_rise_time = $realtime;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  task automatic register_reads();
    logic [31:0] data;
    logic [31:0] last_snoops;
    last_snoops = 0;
    while (register_loop) begin
      reg_expect(REG_ID, ID_EXPECTED, "ID during traffic");
      reg_read(REG_SNOOPS, data);
      if (data < last_snoops) begin
        fail($sformatf("SNOOPS went down from %0d to %0d", last_snoops, data));
      end
      last_snoops = data;
      wait_edges(20);
    end
  endtask

  logic [31:0] status_read = '0;
  realtime access_ack = 0.0;
  realtime reset_release_time = 0.0;
  bit access_done = 1'b0;

  task automatic run_core_reset();
    longint fall_edge;
    longint rise_edge;

    // traffic, with force broadcast on so that the reset must clear it
    set_force_broadcast(1'b1);
    snoop_source = SOURCE_RANDOM;
    local_source = SOURCE_RANDOM;
    snoop_percent = 80;
    local_percent = 80;
    register_loop = 1'b1;
    fork
      register_reads();
    join_none
    wait_edges(600);
    register_loop = 1'b0;
    wait (!reg_busy);

    // the counters frozen, so that the reset must free them
    set_freeze(1'b1);
    wait_edges(100);

    // A register access meets the reset and completes once the reset is
    // released, and a snoop and a lookup wait on the wires for the first
    // edge at which the readies are high.
    access_done = 1'b0;
    fork
      begin
        wait (rst_n === 1'b0);
        wait_edges(6);
        reg_read(REG_STATUS, status_read);
        access_ack = ack_rise_time;
        access_done = 1'b1;
      end
    join_none
    core_reset(8, fall_edge, rise_edge);

    // the first edge after the reset
    snoop_source = SOURCE_NONE;
    local_source = SOURCE_NONE;
    wait_edges(1);
    wait (access_done);
    if (access_ack < reset_release_time) begin
      fail($sformatf("a register access that met the core reset was acknowledged at %0.3f ns, before rst_n was released at %0.3f ns",
                     access_ack, reset_release_time));
    end
    if (access_ack < ready_rise_time && status_read[0] !== 1'b0) begin
      fail($sformatf("STATUS reads %h during the sweep, expected the ready bit clear", status_read));
    end
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the core reset");
    finish_after_reset(rise_edge);
  endtask

  task automatic finish_after_reset(longint rise_edge);
    if (first_snoop_edge != rise_edge + 1 || first_local_edge != rise_edge + 1) begin
      fail($sformatf("the requests waiting at the end of the reset were taken at edges %0d and %0d, expected %0d",
                     first_snoop_edge, first_local_edge, rise_edge + 1));
    end
    wait_answered();
    send_local(at(2, 3 + 16, 1, 0), OP_FILL, 2'd1);
    settle();
    send_snoop(at(2, 3 + 16, 1, 4), SNOOP_READ, 1);
    wait_answered();
    snoop_source = SOURCE_RANDOM;
    local_source = SOURCE_RANDOM;
    register_loop = 1'b1;
    fork
      register_reads();
    join_none
    wait_edges(600);
    register_loop = 1'b0;
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    int unsigned snoops_before;
    int waited;

    set_force_broadcast(1'b1);
    snoop_source = SOURCE_RANDOM;
    local_source = SOURCE_RANDOM;
    snoop_percent = 70;
    local_percent = 70;
    wait_edges(300);
    set_freeze(1'b1);
    wait_edges(100);

    // a read in flight when the register reset comes, and the master reset with it
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = REG_SNOOPS[7:2];
    reg_req = 1'b1;
    @(posedge reg_clk);
    #0.9;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    snoops_before = snoop_transfers;
    repeat (3) @(posedge reg_clk);
    for (int i = 0; i < 4; i++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is high during the register reset");
      end
    end

    // a new access in the first cycle after it
    reg_rst_n = 1'b1;
    reg_addr = REG_ID[7:2];
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 600);
    if (reg_ack !== 1'b1 || reg_rdata !== ID_EXPECTED) begin
      fail($sformatf("the first access after the register reset read %h with reg_ack %b", reg_rdata, reg_ack));
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 1200) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_busy = 1'b0;
    if (snoop_transfers == snoops_before) begin
      fail("no snoop was accepted during the register reset");
    end

    // The core domain kept its control register and counters, which stay
    // frozen until bit 2 is written 0.
    reg_expect(REG_CONTROL, 32'h5, "CONTROL after the register reset");
    wait_edges(300);
    set_freeze(1'b0);
    set_force_broadcast(1'b0);
    wait_edges(300);
  endtask

  task automatic run_errors();
    logic [31:0] data;

    // set 50 of bank 2: a clean region in way 0, a dirty one in way 1
    fetch(at(2, 50, 21, 0), 0, 2'd1, 1);
    fetch(at(2, 50, 22, 0), 0, 2'd0, 1);
    settle();
    inject(2, 50, 1, 5);
    send_snoop(at(2, 50, 21, 3), SNOOP_READ, 2);
    send_snoop(at(2, 50, 22, 3), SNOOP_READ, 2);
    send_snoop(at(2, 50, 23, 3), SNOOP_WRITE, 2);
    wait_answered();
    fetch(at(2, 50, 21, 1), 0, 2'd1, 1);
    settle();
    fetch(at(2, 50, 22, 1), 0, 2'd1, 1);
    settle();
    reg_expect(REG_ERROR, error_word(2, 50, 1), "ERROR after the first fault");
    reg_expect(REG_STATUS, 32'h3, "STATUS with an error logged");

    // Set 51: four regions, and a fault in way 0, which the pseudo-LRU bits
    // name. The replacement takes way 1, and the log keeps the first error.
    for (int t = 31; t <= 34; t++) begin
      fetch(at(2, 51, t, 0), 0, 2'd1, 1);
    end
    settle();
    inject(2, 51, 0, 30);
    send_local(at(2, 51, 35, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_quiet();
    send_local(at(2, 51, 35, 0), OP_FILL, 2'd1);
    settle();
    reg_expect(REG_ERROR, error_word(2, 50, 1), "ERROR keeps the first fault");
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing");
    reg_expect(REG_STATUS, 32'h1, "STATUS after clearing the error");
    send_snoop(at(2, 51, 31, 0), SNOOP_READ, 2);
    wait_answered();
    reg_expect(REG_ERROR, error_word(2, 51, 0), "ERROR after the second fault");
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();

    // single faults in ways 2 and 3, each logged with its way
    for (int way = 2; way <= 3; way++) begin
      for (int t = 36; t <= 39; t++) begin
        fetch(at(6, 51 + way, t, 0), 0, 2'd1, 1);
      end
      settle();
      inject(6, 51 + way, way, 7 + way);
      send_snoop(at(6, 51 + way, 36, 1), SNOOP_READ, 2);
      send_local(at(6, 51 + way, 37, 1), OP_READ_LOOKUP, 2'd0, 1);
      wait_answered();
      send_local(at(6, 51 + way, 37, 1), OP_FILL, 2'd1);
      settle();
      reg_expect(REG_ERROR, error_word(6, 51 + way, way), "ERROR after a fault in one way");
      reg_write_word(REG_ERROR, 32'h8000_0000);
      bench.model.clear_error();
    end

    // Set 52 of every bank with every way bad: nothing is allocated, and a
    // second lookup of the region still finds it absent.
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 41; t <= 44; t++) begin
        fetch(at(b, 52, t, 0), 0, 2'd1, 1);
      end
      settle();
      reg_write_word(REG_ERROR, 32'h8000_0000);
      bench.model.clear_error();
      inject(b, 52, 0, 0);
      inject(b, 52, 1, 12);
      inject(b, 52, 2, 25);
      inject(b, 52, 3, 33);
      send_local(at(b, 52, 45, 0), OP_READ_LOOKUP, 2'd0, 1);
      wait_answered();
      send_local(at(b, 52, 45, 0), OP_FILL, 2'd0);
      settle();
      send_local(at(b, 52, 45, 1), OP_WRITE_LOOKUP, 2'd0, 1);
      wait_answered();
      send_local(at(b, 52, 45, 1), OP_FILL, 2'd0);
      settle();
      send_snoop(at(b, 52, 45, 0), SNOOP_READ, 2);
      send_snoop(at(b, 52, 41, 0), 4'd9, 2);
      wait_answered();
      reg_read(REG_ERROR, data);
      if ({data[31:2], 2'b00} !== error_word(b, 52, 0)) begin
        fail($sformatf("ERROR reads %h after faults in every way of set 52 of bank %0d", data, b));
      end
    end

    // Unknown snoop types among known ones in every bank. Lookups of the
    // same bank take its SRAM at the same time, so the snoops queue up.
    // Then the responses are held back for a while and taken.
    for (int b = 0; b < BANKS; b++) begin
      fetch(at(b, 120, 60, 0), 0, 2'd1, 1);
    end
    settle();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 16; i++) begin
        send_local(at(b, 130 + i, 62, 0), OP_READ_LOOKUP, 2'd0, 1);
      end
      for (int i = 0; i < 36; i++) begin
        if (i % 3 == 0) begin
          send_snoop(at(b, 121, 61, i % 8), 4'(3 + (i / 3 + b) % 13), 2);
        end else if (i % 3 == 1) begin
          send_snoop(at(b, 120, 60, i % 8), SNOOP_READ, 1);
        end else begin
          send_snoop(at(b, 121, 61, i % 8), SNOOP_READ, 0);
        end
      end
      wait_answered();
      for (int i = 0; i < 16; i++) begin
        send_local(at(b, 130 + i, 62, 0), OP_FILL, 2'd1);
      end
      settle();
    end
    response_percent = 0;
    for (int i = 0; i < 48; i++) begin
      if (i % 3 == 0) begin
        send_snoop(at(7, 120, 60, i % 8), 4'(3 + i % 13), 2);
      end else if (i % 3 == 1) begin
        send_snoop(at(7, 120, 60, i % 8), SNOOP_READ, 1);
      end else begin
        send_snoop(at(7, 121, 61, i % 8), SNOOP_READ, 0);
      end
    end
    wait_edges(80);
    response_percent = 60;
    wait_answered();
    response_percent = 100;

    // Way 0 the only good way. In set 60 of bank 4 region 110 holds a line
    // in way 0, and the free ways 1 to 3 take parity faults. A miss of
    // region 111 must still take way 0 and make region 110 a live victim.
    fetch(at(4, 60, 110, 0), 0, 2'd1, 1);
    settle();
    for (int way = 1; way <= 3; way++) begin
      inject(4, 60, way, 4 + way);
    end
    wait_quiet();
    hold_backinvs();
    send_local(at(4, 60, 111, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(40);
    expect_live_victim(at(4, 60, 110, 0));
    if (backinv_valid !== 1'b1 || backinv_addr[39:3] !== region_of(110, 60, 4)) begin
      fail($sformatf("way 0 the only good way: back-invalidate valid %b of line %h, expected line 0 of region %h",
                     backinv_valid, backinv_addr, region_of(110, 60, 4)));
    end
    receivers_ready();
    send_local(at(4, 60, 111, 0), OP_FILL, 2'd0);
    wait_quiet();
  endtask

  bit registers_done = 1'b0;

  task automatic run_backpressure();
    int outstanding;
    int unsigned snoops_before;
    logic [7:0] unused_addresses [3] = '{8'h40, 8'h84, 8'h90};

    snoop_source = SOURCE_RANDOM;
    local_source = SOURCE_RANDOM;
    snoop_percent = 90;
    local_percent = 90;
    bench.unknown_percent = 4;

    // registers during traffic
    registers_done = 1'b0;
    fork
      begin
        logic [31:0] value;
        logic [31:0] last_lookups;
        last_lookups = 0;
        for (int i = 0; i < 3; i++) begin
          reg_expect(REG_ID, ID_EXPECTED, "ID during traffic");
          reg_read(REG_LOOKUPS, value);
          if (value < last_lookups) begin
            fail($sformatf("LOOKUPS went down from %0d to %0d", last_lookups, value));
          end
          last_lookups = value;
          set_force_broadcast(1'b1);
          wait_edges(150);
          reg_expect(REG_CONTROL, 32'h1, "CONTROL with force broadcast");
          set_force_broadcast(1'b0);
          reg_expect(REG_ERROR, 32'h0, "ERROR without faults");
          reg_write_word(unused_addresses[i], 32'hffff_ffff);
          reg_expect(unused_addresses[i], 32'h0, "an unused address");
          reg_expect(REG_STATUS, 32'h1, "STATUS during traffic");
        end

        // the master keeps reg_req high for a while after reg_ack
        for (int hold = 0; hold <= 12; hold++) begin
          reg_hold = hold;
          reg_expect(REG_ID, ID_EXPECTED, "ID with reg_req held after reg_ack");
        end
        reg_hold = 0;
        registers_done = 1'b1;
      end
    join_none

    // random receivers
    for (int phase = 0; phase < 12; phase++) begin
      response_percent = $urandom_range(100, 20);
      decision_percent = $urandom_range(100, 20);
      backinv_percent = $urandom_range(100, 10);
      wait_edges(150);
    end

    // response_ready low: snoops stop once 66 responses are owed, 64 in the
    // reorder buffer and two in the input stage
    response_percent = 0;
    wait_edges(300);
    outstanding = bench.responses.size();
    snoops_before = snoop_transfers;
    wait_edges(50);
    $display("with response_ready low, snoops stopped with %0d responses owed", outstanding);
    if (outstanding != ROB_ENTRIES + 2 || snoop_transfers != snoops_before) begin
      fail($sformatf("with response_ready low, %0d responses owed and %0d snoops taken in 50 edges, expected %0d and none",
                     outstanding, snoop_transfers - snoops_before, ROB_ENTRIES + 2));
    end
    response_percent = 100;

    // decision_ready and backinv_ready low for a while
    decision_percent = 0;
    wait_edges(200);
    decision_percent = 100;
    backinv_percent = 0;
    wait_edges(200);
    receivers_ready();
    wait_edges(100);

    // clear the counters at rest
    wait (registers_done);
    traffic_off();
    wait_quiet();
    reg_write_word(REG_CONTROL, 32'h2);
    bench.clear_counts();
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after clearing the counters");
    for (logic [7:0] address = REG_SNOOPS; address <= REG_PARITY; address += 4) begin
      reg_expect(address, 32'h0, "a counter after clearing");
    end
    counter_freeze();
    snoop_source = SOURCE_RANDOM;
    local_source = SOURCE_RANDOM;
    wait_edges(300);
  endtask

  // Counter freeze. Each write of CONTROL bit 2, and a clear while frozen,
  // is made while requests, responses, decisions and back-invalidates stream
  // through the ports. The bench counts the transfers from the edge at which
  // the write takes effect with the new bit, so reading every counter at rest
  // checks that edge exactly.
  task automatic counter_freeze();

    // regions dirty here with no other holder, whose other lines then go direct
    for (int b = 0; b < BANKS; b++) begin
      fetch(at(b, 211, 70, 0), 1, 2'd0, 1);
    end
    settle();

    // freeze in read snoops answered 0, direct lookups and walks
    make_walks(212, 110);
    for (int i = 0; i < 48; i++) begin
      send_snoop(at(i % BANKS, 240 + i / BANKS, 200, 0), SNOOP_READ, 0);
      send_local(at(i % BANKS, 211, 70, 1 + i / BANKS), OP_READ_LOOKUP, 2'd0, 0);
    end
    control_in_streams(32'h4, EVENT_SNOOP | EVENT_NONE | EVENT_LOOKUP | EVENT_DIRECT | EVENT_BACKINV, "the freeze");
    reg_expect(REG_CONTROL, 32'h4, "CONTROL with the counters frozen");
    check_counters();

    // Frozen, every counter keeps its value: the streams above after the
    // freeze, then fills, evicts, unknown snoops and a parity error.
    fill_walks(212, 110);
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 1; l <= 6; l++) begin
        send_local(at(b, 211, 70, l), OP_FILL, 2'd0);
      end
      send_local(at(b, 211, 70, 1), OP_EVICT);
      send_snoop(at(b, 246, 200, 0), 4'(3 + b), 2);
    end
    fetch(at(3, 216, 90, 0), 0, 2'd0, 1);
    settle();
    inject(3, 216, 0, 9);
    send_snoop(at(3, 216, 91, 0), SNOOP_READ, 2);
    settle();
    check_counters();

    // a clear while frozen, in unknown snoops, evicts and walks
    make_walks(213, 120);
    for (int i = 0; i < 48; i++) begin
      send_snoop(at(i % BANKS, 247 + i / BANKS, 200, 0), 4'(3 + i % 13), 2);
    end
    for (int l = 2; l <= 6; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        send_local(at(b, 211, 70, l), OP_EVICT);
      end
    end
    control_in_streams(32'h6, EVENT_SNOOP | EVENT_UNKNOWN | EVENT_EVICT | EVENT_BACKINV, "the clear while frozen");
    reg_expect(REG_CONTROL, 32'h4, "CONTROL after a clear while frozen");
    check_counters();
    fill_walks(213, 120);

    // unfreeze in unknown snoops, fills and walks
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < 6; l++) begin
        send_local(at(b, 215, 72, l), OP_READ_LOOKUP, 2'd0, 1);
      end
    end
    wait_answered();
    make_walks(214, 130);
    for (int i = 0; i < 48; i++) begin
      send_snoop(at(i % BANKS, 240 + i / BANKS, 201, 0), 4'(3 + i % 13), 2);
      send_local(at(i % BANKS, 215, 72, i / BANKS), OP_FILL, 2'd1);
    end
    control_in_streams(32'h0, EVENT_SNOOP | EVENT_UNKNOWN | EVENT_FILL | EVENT_BACKINV, "the unfreeze");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the unfreeze");
    check_counters();
    fill_walks(214, 130);

    // freeze again in read snoops and evicts
    for (int i = 0; i < 48; i++) begin
      send_snoop(at(i % BANKS, 240 + i / BANKS, 202, 0), SNOOP_READ, 0);
      send_local(at(i % BANKS, 215, 72, i / BANKS), OP_EVICT);
    end
    control_in_streams(32'h4, EVENT_SNOOP | EVENT_NONE | EVENT_EVICT, "the second freeze");
    check_counters();

    // Unfreeze in read snoops, direct lookups and walks. The set with the
    // parity fault is then read again, and that error counts.
    make_walks(217, 140);
    for (int i = 0; i < 48; i++) begin
      send_snoop(at(i % BANKS, 240 + i / BANKS, 203, 0), SNOOP_READ, 0);
      send_local(at(i % BANKS, 211, 70, 1 + i / BANKS), OP_READ_LOOKUP, 2'd0, 0);
    end
    control_in_streams(32'h0, EVENT_SNOOP | EVENT_NONE | EVENT_LOOKUP | EVENT_DIRECT | EVENT_BACKINV, "the second unfreeze");
    check_counters();
    fill_walks(217, 140);
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 1; l <= 6; l++) begin
        send_local(at(b, 211, 70, l), OP_FILL, 2'd0);
      end
    end
    send_snoop(at(3, 216, 91, 0), SNOOP_READ, 2);
    settle();
    check_counters();
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();
  endtask

  // A CONTROL write in the middle of the listed requests. Walks that wait
  // with backinv_ready low go on once the request is raised, so that their
  // back-invalidates pass the edge at which the write takes effect. Transfers
  // of every kind in required must be accepted at that edge.
  task automatic control_in_streams(logic [31:0] data, int required, string what);
    fork
      begin
        @(posedge reg_req);
        receivers_ready();
      end
    join_none
    control_write(data);
    wait_quiet();
    $display("%s took effect at edge %0d, with transfers of kinds %b there", what, bench.control_edge, bench.control_edge_events);
    if ((bench.control_edge_events & required) != required) begin
      fail($sformatf("%s took effect at edge %0d with transfers %b there, the case needs %b",
                     what, bench.control_edge, bench.control_edge_events, required));
    end
  endtask

  // One live victim in each of banks 4 to 7, waiting for backinv_ready.
  // Regions tag to tag + 3 hold a line each in the set, and region tag + 4
  // replaces one of them.
  task automatic make_walks(int set, int tag);
    for (int b = 4; b < BANKS; b++) begin
      for (int t = tag; t < tag + 4; t++) begin
        fetch(at(b, set, t, 0), 0, 2'd1, 1);
      end
    end
    settle();
    hold_backinvs();
    for (int b = 4; b < BANKS; b++) begin
      send_local(at(b, set, tag + 4, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_answered();
    wait_edges(40);
    for (int b = 4; b < BANKS; b++) begin
      if (bench.model.victims_in_bank(b) != 1) begin
        fail($sformatf("bank %0d has %0d live victims before a CONTROL write, expected 1", b, bench.model.victims_in_bank(b)));
      end
    end
  endtask

  task automatic fill_walks(int set, int tag);
    for (int b = 4; b < BANKS; b++) begin
      send_local(at(b, set, tag + 4, 0), OP_FILL, 2'd1);
    end
    settle();
  endtask

  task automatic run_random();
    bench.unknown_percent = 3;
    snoop_source = SOURCE_RANDOM;
    local_source = SOURCE_RANDOM;
    register_loop = 1'b1;
    fork
      register_reads();
    join_none
    for (int phase = 0; phase < 24; phase++) begin
      snoop_percent = $urandom_range(100, 30);
      local_percent = $urandom_range(100, 30);
      response_percent = $urandom_range(100, 60);
      decision_percent = $urandom_range(100, 60);
      backinv_percent = $urandom_range(100, 40);
      wait_edges(250);
    end
    register_loop = 1'b0;
  endtask

  // The derivative's two halves. Each case below leaves its sets as it
  // found them or uses sets of its own, and the parity faults come last
  // because a bad way stays bad until the next core reset.
  task automatic run_halves();
    sweep_both_halves();
    same_tag_in_both_halves();
    for (int b = 0; b < BANKS; b++) begin
      interleaved_halves(b, (b < 4) ? 3 : 3 + UPPER_BASE, (b < 4) ? 3 + UPPER_BASE : 3, b % 4);
    end
    for (int b = 0; b < BANKS; b++) begin
      same_half_hazard(b, 90 + b + UPPER_BASE, b % 3);
      same_half_hazard(b, 90 + b, b % 3);
    end
    for (int b = 0; b < BANKS; b++) begin
      plru_across_halves(b, (b < 4) ? 180 : 180 + UPPER_BASE, (b < 4) ? 180 + UPPER_BASE : 180, b % 3);
    end
    half_boundary();
    tag_top_bits(6, 125 + UPPER_BASE, 125);
    tag_top_bits(2, 126, 126 + UPPER_BASE);
    upgrades_to_absent_regions();
    upper_half_errors();
    for (int k = 0; k < 4; k++) begin
      wait_on_one_victim(100 + 2 * k, 101 + 2 * k);
    end
    upper_count_saturation(120 + UPPER_BASE);
    upper_clean_dirty_victim(110 + UPPER_BASE);
    two_bad_ways_and_plru(110);
    error_behind_victim(112, 113);

    // The derivative's list of runs has no room for write_then_read, so its
    // cases run here, in sets that the cases above leave alone.
    run_write_then_read();
  endtask

  // Init sweep of both halves. The four ways of sets 0, 255, 256 and 511 of
  // every bank hold a region each, clean here and shared, when the core
  // reset comes. From the first cycles after the sweep every one of them
  // must be absent, so snoops answer 0, and a lookup of a new region in each
  // set must take a free way, where a region left over would be walked as a
  // victim. The lookups name other regions than the snoops, because the
  // order of a snoop and a lookup of one region in flight is free.
  task automatic sweep_both_halves();
    int edge_sets [4] = '{0, SETS - 1, UPPER_BASE, UPPER_BASE + SETS - 1};
    longint fall_edge;
    longint rise_edge;
    for (int b = 0; b < BANKS; b++) begin
      foreach (edge_sets[i]) begin
        for (int t = 1; t <= 4; t++) begin
          fetch(at(b, edge_sets[i], t, 0), 0, 2'd1, 1);
        end
      end
    end
    settle();
    send_snoop(at(0, edge_sets[3], 4, 0), SNOOP_READ, 1);
    send_local(at(0, edge_sets[3], 4, 1), OP_READ_LOOKUP, 2'd0, 0);
    wait_answered();
    send_local(at(0, edge_sets[3], 4, 1), OP_FILL, 2'd1);
    settle();

    core_reset(8, fall_edge, rise_edge);
    foreach (edge_sets[i]) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int t = 1; t <= 4; t++) begin
          send_snoop(at(b, edge_sets[i], t, 1), SNOOP_READ, 0);
        end
        send_local(at(b, edge_sets[i], 5, 0), OP_READ_LOOKUP, 2'd0, 1);
      end
    end
    wait_answered();
    if (first_snoop_edge != rise_edge + 1 || first_local_edge != rise_edge + 1) begin
      fail($sformatf("the requests waiting at the end of the reset were taken at edges %0d and %0d, expected %0d",
                     first_snoop_edge, first_local_edge, rise_edge + 1));
    end
    send_local(at(2, 19, 1, 0), OP_FILL, 2'd1);
    foreach (edge_sets[i]) begin
      for (int b = 0; b < BANKS; b++) begin
        send_local(at(b, edge_sets[i], 5, 0), OP_FILL, 2'd1);
      end
    end
    settle();
    send_snoop(at(7, edge_sets[2], 5, 5), SNOOP_READ, 1);
    wait_quiet();
  endtask

  // One region tag in both halves of a set index. In every bank the lower
  // region is clean here and shared and the upper one dirty here alone, and
  // each answers and decides by its own state and count.
  task automatic same_tag_in_both_halves();
    for (int b = 0; b < BANKS; b++) begin
      fetch(at(b, 60 + b, 7, 0), 0, 2'd1, 1);
    end
    settle();
    for (int b = 0; b < BANKS; b++) begin
      send_snoop(at(b, 60 + b + UPPER_BASE, 7, 1), SNOOP_READ, 0);
      send_snoop(at(b, 60 + b, 7, 1), SNOOP_READ, 1);
    end
    wait_answered();
    for (int b = 0; b < BANKS; b++) begin
      fetch(at(b, 60 + b + UPPER_BASE, 7, 0), 1, 2'd0, 1);
    end
    settle();
    for (int b = 0; b < BANKS; b++) begin
      send_local(at(b, 60 + b, 7, 0), OP_EVICT);
    end
    settle();
    for (int b = 0; b < BANKS; b++) begin
      send_snoop(at(b, 60 + b, 7, 2), SNOOP_READ, 0);
      send_snoop(at(b, 60 + b + UPPER_BASE, 7, 2), SNOOP_READ, 2);
    end
    wait_answered();
    for (int b = 0; b < BANKS; b++) begin
      send_local(at(b, 60 + b, 7, 3), OP_READ_LOOKUP, 2'd0, 1);
      send_local(at(b, 60 + b + UPPER_BASE, 7, 3), OP_READ_LOOKUP, 2'd0, 0);
    end
    wait_answered();
    for (int b = 0; b < BANKS; b++) begin
      send_local(at(b, 60 + b, 7, 3), OP_FILL, 2'd1);
      send_local(at(b, 60 + b + UPPER_BASE, 7, 3), OP_FILL, 2'd0);
    end
    settle();
  endtask

  // One half, the other, then the first again, on consecutive cycles at the
  // bank. Set near holds four regions with a line each and set far, in the
  // other half, region 30, clean here and shared. A lookup of region 24
  // replaces a region of near and loads that half's update register, a
  // write snoop of region 30 loads the other's, and a second lookup of
  // region 24 must hit what the first allocated. A miss there would walk a
  // second victim. Gap is the number of lookups of another bank sent
  // between the two lookups: with one, the three requests reach the bank
  // on consecutive cycles. Then the same with a lookup of far in the
  // middle.
  task automatic interleaved_halves(int bank, int near, int far, int gap);
    int other;
    other = (bank + 4) % BANKS;
    for (int t = 20; t <= 23; t++) begin
      fetch(at(bank, near, t, 0), 0, 2'd1, 1);
    end
    fetch(at(bank, far, 30, 0), 0, 2'd1, 1);
    settle();

    send_local(at(bank, near, 24, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_snoop_after_local(at(bank, far, 30, 2), SNOOP_WRITE, 1, 1);
    for (int i = 0; i < gap; i++) begin
      send_local(at(other, 150 + i, 40 + bank, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    send_local(at(bank, near, 24, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_walks();
    for (int i = 0; i < gap; i++) begin
      send_local(at(other, 150 + i, 40 + bank, 0), OP_FILL, 2'd1);
    end
    send_local(at(bank, near, 24, 0), OP_FILL, 2'd1);
    send_local(at(bank, near, 24, 1), OP_FILL, 2'd1);
    settle();

    // region 24 counts two lines, and region 30 was made dirty elsewhere
    send_local(at(bank, near, 24, 0), OP_EVICT);
    settle();
    send_snoop(at(bank, near, 24, 4), SNOOP_READ, 1);
    wait_answered();
    send_local(at(bank, near, 24, 1), OP_EVICT);
    send_local(at(bank, far, 30, 3), OP_READ_LOOKUP, 2'd0, 1);
    settle();
    send_snoop(at(bank, near, 24, 4), SNOOP_READ, 0);
    wait_answered();
    send_local(at(bank, far, 30, 3), OP_FILL, 2'd1);
    settle();

    // lookups of near, far and near
    send_local(at(bank, near, 25, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(bank, far, 31, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(bank, near, 25, 1), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(bank, far, 31, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_walks();
    send_local(at(bank, near, 25, 0), OP_FILL, 2'd1);
    send_local(at(bank, far, 31, 0), OP_FILL, 2'd1);
    send_local(at(bank, near, 25, 1), OP_FILL, 2'd1);
    send_local(at(bank, far, 31, 1), OP_FILL, 2'd1);
    settle();
    send_local(at(bank, near, 25, 0), OP_EVICT);
    send_local(at(bank, far, 31, 0), OP_EVICT);
    settle();
    send_snoop(at(bank, near, 25, 4), SNOOP_READ, 1);
    send_snoop(at(bank, far, 31, 4), SNOOP_READ, 1);
    wait_quiet();
  endtask

  // The pipeline model's traces of a missed forward and of a second write of
  // a half that waits, in the bank: a lookup that allocates region 12, a
  // write snoop of region 11 in the same set and a second lookup of region
  // 12. The snoop takes another region, because the order of a snoop and a
  // lookup of one region in flight is free. Region 11 must end dirty
  // elsewhere and region 12 with two lines. Gap is the number of lookups of
  // another bank between the two lookups.
  task automatic same_half_hazard(int bank, int set, int gap);
    int other;
    int tag;
    other = (bank + 4) % BANKS;
    tag = 50 + bank + 8 * (set / SETS);
    fetch(at(bank, set, 11, 0), 0, 2'd1, 1);
    settle();
    send_local(at(bank, set, 12, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_snoop_after_local(at(bank, set, 11, 5), SNOOP_WRITE, 1, 1);
    for (int i = 0; i < gap; i++) begin
      send_local(at(other, 160 + i, tag, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    send_local(at(bank, set, 12, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    for (int i = 0; i < gap; i++) begin
      send_local(at(other, 160 + i, tag, 0), OP_FILL, 2'd1);
    end
    send_local(at(bank, set, 12, 0), OP_FILL, 2'd1);
    send_local(at(bank, set, 12, 1), OP_FILL, 2'd1);
    settle();
    send_local(at(bank, set, 12, 0), OP_EVICT);
    send_local(at(bank, set, 11, 2), OP_READ_LOOKUP, 2'd0, 1);
    settle();
    send_snoop(at(bank, set, 12, 6), SNOOP_READ, 1);
    wait_answered();
    send_local(at(bank, set, 11, 2), OP_FILL, 2'd1);
    settle();
  endtask

  // Pseudo-LRU bits stay in their half. Regions 1 to 4 fill the four ways
  // of set touched and of set allocated, in the other half with the same
  // index, with a line each, so both sets' bits name way 0. A lookup of
  // region 1 in set touched makes its bits name way 2, and a lookup of a new
  // region in set allocated, right after, must still replace way 0. Gap is
  // the number of lookups of another bank between the two.
  task automatic plru_across_halves(int bank, int touched, int allocated, int gap);
    int other;
    other = (bank + 4) % BANKS;
    for (int t = 1; t <= 4; t++) begin
      fetch(at(bank, touched, t, 0), 0, 2'd1, 1);
      fetch(at(bank, allocated, t, 0), 0, 2'd1, 1);
    end
    settle();
    send_local(at(bank, touched, 1, 1), OP_READ_LOOKUP, 2'd0, 0);
    for (int i = 0; i < gap; i++) begin
      send_local(at(other, 165 + i, 60 + bank, 0), OP_READ_LOOKUP, 2'd0, 1);
    end
    send_local(at(bank, allocated, 5, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_walks();
    for (int i = 0; i < gap; i++) begin
      send_local(at(other, 165 + i, 60 + bank, 0), OP_FILL, 2'd1);
    end
    send_local(at(bank, touched, 1, 1), OP_FILL, 2'd1);
    send_local(at(bank, allocated, 5, 0), OP_FILL, 2'd1);
    settle();
  endtask

  // Sets 255 and 256, the last of the lower half and the first of the upper,
  // with lookups, fills and evicts of region 9 alternating between them on
  // consecutive cycles. Every update is still waiting to be written when the
  // next access to the other half reads. The lower region ends clean here
  // and shared with one line, the upper one clean here with dirty holders
  // elsewhere and none.
  task automatic half_boundary();
    for (int b = 0; b < BANKS; b += 7) begin
      for (int l = 0; l < 8; l++) begin
        send_local(at(b, SETS - 1, 9, l), OP_READ_LOOKUP, 2'd0, 1);
        send_local(at(b, UPPER_BASE, 9, l), OP_READ_LOOKUP, 2'd0, 1);
      end
      wait_answered();
      for (int l = 0; l < 8; l++) begin
        send_local(at(b, SETS - 1, 9, l), OP_FILL, 2'd1);
        send_local(at(b, UPPER_BASE, 9, l), OP_FILL, (l == 7) ? 2'd2 : 2'd0);
      end
      settle();
      send_snoop(at(b, SETS - 1, 9, 0), SNOOP_READ, 1);
      send_snoop(at(b, UPPER_BASE, 9, 0), SNOOP_READ, 1);
      wait_answered();
      for (int l = 0; l < 8; l++) begin
        if (l < 7) begin
          send_local(at(b, SETS - 1, 9, l), OP_EVICT);
        end
        send_local(at(b, UPPER_BASE, 9, l), OP_EVICT);
      end
      settle();
      send_snoop(at(b, SETS - 1, 9, 0), SNOOP_READ, 1);
      send_snoop(at(b, UPPER_BASE, 9, 0), SNOOP_READ, 0);
      wait_answered();
      send_local(at(b, SETS - 1, 9, 0), OP_READ_LOOKUP, 2'd0, 0);
      send_local(at(b, UPPER_BASE, 9, 0), OP_READ_LOOKUP, 2'd0, 1);
      wait_answered();
      send_local(at(b, SETS - 1, 9, 0), OP_FILL, 2'd1);
      send_local(at(b, UPPER_BASE, 9, 0), OP_FILL, 2'd1);
      settle();
    end
  endtask

  // Tags with their top bit (address bit 45) and, for odd tags, their
  // lowest bit (address bit 21) set. Regions 1ffff01 to 1ffff04 (hex) hold
  // a line each in set victim_set, clean here and shared, and the same
  // regions in set twin_set of the other half are dirty here alone. Region
  // 1ffff05 replaces one in victim_set while the L2 takes no
  // back-invalidate. The victim's twin must neither wait for the walk nor
  // answer as the victim, and the back-invalidate and the issue compare of
  // a lookup of the victim's region must see the whole tag.
  task automatic tag_top_bits(int bank, int victim_set, int twin_set);
    int top_tag = 'h1ff_ff00;
    logic [TAG_BITS-1:0] victim_tag;
    int way;
    for (int t = top_tag + 1; t <= top_tag + 4; t++) begin
      fetch(at(bank, victim_set, t, 0), 0, 2'd1, 1);
      fetch(at(bank, twin_set, t, 0), 1, 2'd0, 1);
    end
    settle();
    way = bench.model.choose_way(bank, victim_set);
    victim_tag = bench.model.way_tag[bank][victim_set][way];
    hold_backinvs();
    send_local(at(bank, victim_set, top_tag + 5, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(bank, twin_set, int'(victim_tag), 3), OP_READ_LOOKUP, 2'd0, 0);
    send_local(at(bank, victim_set, int'(victim_tag), 2), OP_READ_LOOKUP, 2'd0, 1);
    wait_edges(60);
    send_snoop(at(bank, victim_set, int'(victim_tag), 5), SNOOP_READ, 1);
    send_snoop(at(bank, twin_set, int'(victim_tag), 5), SNOOP_READ, 2);
    wait_edges(40);
    expect_live_victim(at(bank, victim_set, int'(victim_tag), 0));
    if (bench.lookups.size() != 1 || bench.responses.size() != 0) begin
      fail($sformatf("tag top bits: the lookup of victim region %h alone should wait for its walk: %s",
                     region_of(victim_tag, victim_set, bank), bench.owed_text()));
    end
    if (backinv_valid !== 1'b1 || backinv_addr[39:3] !== region_of(victim_tag, victim_set, bank)) begin
      fail($sformatf("tag top bits: back-invalidate valid %b of line %h, expected line 0 of region %h",
                     backinv_valid, backinv_addr, region_of(victim_tag, victim_set, bank)));
    end
    receivers_ready();
    wait_answered();
    send_local(at(bank, twin_set, int'(victim_tag), 3), OP_FILL, 2'd0);
    send_local(at(bank, victim_set, int'(victim_tag), 2), OP_FILL, 2'd0);
    send_local(at(bank, victim_set, top_tag + 5, 0), OP_FILL, 2'd0);
    settle();
    send_snoop(at(bank, victim_set, int'(victim_tag), 5), SNOOP_READ, 1);
    send_snoop(at(bank, twin_set, int'(victim_tag), 6), SNOOP_READ, 2);
    wait_quiet();
  endtask

  // An upgrade of a region that is absent allocates nothing, in both halves
  // of every bank.
  task automatic upgrades_to_absent_regions();
    for (int b = 0; b < BANKS; b++) begin
      send_local(at(b, 170, 58, 0), OP_WRITE_LOOKUP, 2'd1, 1);
      send_local(at(b, 170 + UPPER_BASE, 58, 0), OP_WRITE_LOOKUP, 2'd1, 1);
    end
    settle();
    for (int b = 0; b < BANKS; b++) begin
      send_snoop(at(b, 170, 58, 1), SNOOP_READ, 0);
      send_snoop(at(b, 170 + UPPER_BASE, 58, 1), SNOOP_READ, 0);
    end
    wait_answered();
  endtask

  // Parity faults in the upper half, logged with the whole set, and kept
  // apart from the lower set of the same index. In every bank a lookup is the
  // first to read its fault. The last fault sets every bank and set bit of
  // ERROR.
  task automatic upper_half_errors();
    fetch(at(5, 44 + UPPER_BASE, 21, 0), 0, 2'd1, 1);
    fetch(at(5, 44 + UPPER_BASE, 22, 0), 0, 2'd0, 1);
    fetch(at(5, 44, 21, 0), 0, 2'd1, 1);
    settle();
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();
    inject(5, 44 + UPPER_BASE, 1, 5);
    send_snoop(at(5, 44 + UPPER_BASE, 21, 3), SNOOP_READ, 2);
    send_snoop(at(5, 44, 21, 3), SNOOP_READ, 1);
    wait_answered();
    reg_expect(REG_ERROR, error_word(5, 44 + UPPER_BASE, 1), "ERROR after a fault in the upper half");
    reg_expect(REG_STATUS, 32'h3, "STATUS with an error logged");
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();

    inject(5, 44, 0, 11);
    send_snoop(at(5, 44, 21, 4), SNOOP_READ, 2);
    send_snoop(at(5, 44 + UPPER_BASE, 22, 4), SNOOP_READ, 2);
    wait_answered();
    reg_expect(REG_ERROR, error_word(5, 44, 0), "ERROR after a fault in the lower half");
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();

    for (int b = 0; b < BANKS; b++) begin
      fetch(at(b, 52 + UPPER_BASE, 41, 0), 0, 2'd1, 1);
      settle();
      reg_write_word(REG_ERROR, 32'h8000_0000);
      bench.model.clear_error();
      inject(b, 52 + UPPER_BASE, 0, 3 + b);
      send_local(at(b, 52 + UPPER_BASE, 41, 1), OP_READ_LOOKUP, 2'd0, 1);
      wait_answered();
      send_local(at(b, 52 + UPPER_BASE, 41, 1), OP_FILL, 2'd1);
      settle();
      reg_expect(REG_ERROR, error_word(b, 52 + UPPER_BASE, 0), "ERROR after a lookup read a fault in the upper half");
      send_snoop(at(b, 52 + UPPER_BASE, 41, 2), SNOOP_READ, 2);
      wait_answered();
    end
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();

    for (int t = 71; t <= 74; t++) begin
      fetch(at(7, MODEL_SETS - 1, t, 0), 0, 2'd1, 1);
    end
    settle();
    inject(7, MODEL_SETS - 1, 3, 20);
    send_local(at(7, MODEL_SETS - 1, 71, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    send_local(at(7, MODEL_SETS - 1, 71, 1), OP_FILL, 2'd1);
    settle();
    reg_expect(REG_ERROR, error_word(7, MODEL_SETS - 1, 3), "ERROR after a fault in the last set of bank 7");
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();
  endtask

  // Lookup behind one of two live victims. In bank 0 region 150 of set_a
  // and region 160 of set_b are replaced in that order, and a lookup of line
  // 1 of region 150 waits for the first walk. Once that walk ends the lookup
  // must be decided while the second victim is still live, because
  // backinv_ready low stops walks and nothing else. Each call makes three
  // victims (the lookup replaces one more), so four calls put the first
  // victim in every slot of the bank's buffer.
  task automatic wait_on_one_victim(int set_a, int set_b);
    longint start;
    for (int t = 150; t <= 153; t++) begin
      fetch(at(0, set_a, t, 0), 0, 2'd1, 1);
      fetch(at(0, set_b, t + 10, 0), 0, 2'd1, 1);
    end
    settle();

    hold_backinvs();
    send_local(at(0, set_a, 154, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(0, set_b, 164, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(0, set_a, 150, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_edges(60);
    expect_live_victim(at(0, set_a, 150, 0));
    expect_live_victim(at(0, set_b, 160, 0));
    if (bench.lookups.size() != 1) begin
      fail($sformatf("the lookup of live victim region 150 did not wait for its walk: %s", bench.owed_text()));
    end

    // first walk only
    backinv_percent = 100;
    start = edges;
    while (bench.model.is_live_victim(at(0, set_a, 150, 0)) && edges - start < 400) begin
      @(posedge clk);
    end
    hold_backinvs();
    start = edges;
    while (bench.lookups.size() != 0 && edges - start < 60) begin
      @(posedge clk);
    end
    if (bench.lookups.size() != 0) begin
      fail($sformatf("set %0d: the lookup of region 150 was not decided within 60 edges of its walk's end: %s",
                     set_a, bench.owed_text()));
    end
    expect_live_victim(at(0, set_b, 160, 0));

    receivers_ready();
    wait_answered();
    send_local(at(0, set_a, 154, 0), OP_FILL, 2'd1);
    send_local(at(0, set_b, 164, 0), OP_FILL, 2'd1);
    send_local(at(0, set_a, 150, 1), OP_FILL, 2'd1);
    wait_quiet();
  endtask

  // Count saturation in way 3 of an upper set of bank 0. Region 193 takes
  // way 3 and looks up all eight lines, then line 7 a second time, which the
  // L2's side never does. The count must stop at 8, so eight evicts leave
  // it at 0 and a snoop finds no lines.
  task automatic upper_count_saturation(int set);
    for (int t = 190; t <= 192; t++) begin
      fetch(at(0, set, t, 0), 0, 2'd1, 1);
    end
    settle();
    for (int l = 0; l < 8; l++) begin
      fetch(at(0, set, 193, l), 0, 2'd1, (l == 0) ? 1 : 0);
    end
    settle();
    if (bench.model.find_way(0, set, 193) != 3) begin
      fail($sformatf("region 193 of set %0d is in way %0d, expected way 3", set, bench.model.find_way(0, set, 193)));
    end
    fetch(at(0, set, 193, 7), 0, 2'd1, 0);
    settle();
    for (int l = 0; l < 8; l++) begin
      send_local(at(0, set, 193, l), OP_EVICT);
    end
    settle();
    send_snoop(at(0, set, 193, 2), SNOOP_READ, 0);
    wait_quiet();
  endtask

  // Live victim in state CD in an upper set of bank 0. Region 180 is
  // filled with a dirty combined response in way 0, which the pseudo-LRU
  // bits name, and region 184 replaces it. A snoop of the victim answers 1.
  task automatic upper_clean_dirty_victim(int set);
    fetch(at(0, set, 180, 0), 0, 2'd2, 1);
    for (int t = 181; t <= 183; t++) begin
      fetch(at(0, set, t, 0), 0, 2'd1, 1);
    end
    settle();
    send_snoop(at(0, set, 180, 1), SNOOP_READ, 1);
    wait_answered();

    hold_backinvs();
    send_local(at(0, set, 184, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(20);
    expect_live_victim(at(0, set, 180, 0));
    send_snoop(at(0, set, 180, 3), SNOOP_READ, 1);
    wait_answered();
    receivers_ready();
    send_local(at(0, set, 184, 0), OP_FILL, 2'd1);
    wait_quiet();
  endtask

  // Ways 0 and 1 bad, and the pseudo-LRU bits name way 0. In a lower set of
  // bank 0 regions 170 to 173 hold a line each, so no way is free or idle,
  // and region 174 must replace region 172 in way 2, the lowest good way.
  task automatic two_bad_ways_and_plru(int set);
    for (int t = 170; t <= 173; t++) begin
      fetch(at(0, set, t, 0), 0, 2'd1, 1);
    end
    settle();
    inject(0, set, 0, 6);
    inject(0, set, 1, 17);
    wait_quiet();
    hold_backinvs();
    send_local(at(0, set, 174, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    wait_edges(40);
    expect_live_victim(at(0, set, 172, 0));
    if (backinv_valid !== 1'b1 || backinv_addr[39:3] !== region_of(172, set, 0)) begin
      fail($sformatf("two bad ways: back-invalidate valid %b of line %h, expected line 0 of region %h",
                     backinv_valid, backinv_addr, region_of(172, set, 0)));
    end
    receivers_ready();
    send_local(at(0, set, 174, 0), OP_FILL, 2'd1);
    wait_quiet();
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();
  endtask

  // Parity error behind a live victim. Way 2 of victim_set in bank 0 is bad
  // when region 115 replaces region 111, and a lookup of region 111 then
  // waits for the walk. A snoop of fault_set, whose way 0 is bad, is
  // processed while the lookup waits, so ERROR must log fault_set first.
  task automatic error_behind_victim(int victim_set, int fault_set);
    for (int t = 111; t <= 114; t++) begin
      fetch(at(0, victim_set, t, 0), 0, 2'd1, 1);
    end
    fetch(at(0, fault_set, 121, 0), 0, 2'd1, 1);
    settle();
    inject(0, victim_set, 2, 9);
    inject(0, fault_set, 0, 14);
    wait_quiet();

    hold_backinvs();
    send_local(at(0, victim_set, 115, 0), OP_READ_LOOKUP, 2'd0, 1);
    send_local(at(0, victim_set, 115, 0), OP_FILL, 2'd1);
    settle();
    expect_live_victim(at(0, victim_set, 111, 0));
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();
    send_local(at(0, victim_set, 111, 1), OP_READ_LOOKUP, 2'd0, 1);
    wait_edges(40);
    send_snoop(at(0, fault_set, 121, 1), SNOOP_READ, 2);
    wait_edges(40);
    reg_expect(REG_ERROR, error_word(0, fault_set, 0), "ERROR with a lookup waiting for a live victim");
    if (bench.lookups.size() != 1) begin
      fail($sformatf("the lookup of live victim region 111 did not wait for its walk: %s", bench.owed_text()));
    end

    receivers_ready();
    wait_answered();
    send_local(at(0, victim_set, 111, 1), OP_FILL, 2'd1);
    wait_quiet();
    reg_write_word(REG_ERROR, 32'h8000_0000);
    bench.model.clear_error();
  endtask

  // Stale fills and evicts. The victims are the regions of the failing cases
  // as they were first found, so that the derivative meets them in its upper
  // half (set 405 of bank 3) and in its lower half (set 156 of bank 6). Each
  // case takes the victim's set and the two above it, and the cases of a run
  // lie four sets apart.
  localparam logic [ADDR_BITS-1:0] WAIT_VICTIM = 46'h0a3_a7a7_957c0;
  localparam logic [ADDR_BITS-1:0] PRESENTED_VICTIM = 46'h39ac_40c9_cdc0;

  // line of the region of addr
  function automatic logic [ADDR_BITS-1:0] line_in(logic [ADDR_BITS-1:0] addr, int line);
    return {addr[ADDR_BITS-1:9], 3'(line), 6'd0};
  endfunction

  // line of region tag, step sets above that of addr in its bank
  function automatic logic [ADDR_BITS-1:0] near(logic [ADDR_BITS-1:0] addr, int step, logic [TAG_BITS-1:0] tag, int line);
    return make_addr(tag, addr_set(addr) + step, addr_bank(addr), line);
  endfunction

  // Lines of the set above the victim's whose fills the L2 holds back:
  // lines 0 to 7 of regions 11, 12 and 13 in turn, and line 0 of region 14
  // as the last of count.
  function automatic logic [ADDR_BITS-1:0] held_fill(logic [ADDR_BITS-1:0] victim, int index, int count);
    if (index == count - 1) begin
      return near(victim, 1, 26'd14, 0);
    end
    return near(victim, 1, 26'(11 + index / 8), index % 8);
  endfunction

  task automatic wait_backinv_offered(logic [ADDR_BITS-1:0] line, int limit = 400);
    longint start;
    start = edges;
    while (!(backinv_valid === 1'b1 && backinv_addr === line_of(line))) begin
      @(negedge clk);
      if (edges - start > limit) begin
        fail($sformatf("no back-invalidate of line %h offered after %0d edges: %s", line_of(line), limit, bench.owed_text()));
        return;
      end
    end
  endtask

  task automatic wait_sent(int limit = 400);
    longint start;
    start = edges;
    while (!all_sent()) begin
      @(negedge clk);
      if (edges - start > limit) begin
        fail($sformatf("listed local operations not taken after %0d edges: %s", limit, bench.owed_text()));
        return;
      end
    end
  endtask

  function automatic string op_name(logic [1:0] op);
    return (op == OP_FILL) ? "fill" : "evict";
  endfunction

  // The stale operation's own effect: an evict would bring the new count of
  // 1 to 0, so a read snoop answers 0, and a fill would turn the new
  // pending region clean-shared, so a read lookup of another line goes
  // direct.
  task automatic check_new_allocation(logic [ADDR_BITS-1:0] victim, logic [1:0] op, int response);
    if (op == OP_EVICT) begin
      send_snoop(line_in(victim, 3), SNOOP_READ, response);
    end else begin
      send_local(line_in(victim, 1), OP_READ_LOOKUP, 2'd0, 1);
    end
    wait_answered();
  endtask

  // A fill or evict of region R waits in the top's local input stage when
  // the last back-invalidate of R is accepted. R holds line 7, decided and
  // not filled, in the way that the pseudo-LRU bits name, and regions 1 to
  // 3 hold line 0 in the other ways. Region 4 replaces R while the
  // back-invalidate of line 7 is held, and a lookup of R line 0 waits for
  // the walk at the head of the bank's queue. The operations behind it
  // take the bank's other seven decision slots and one more lookup waits in
  // the input stage, or they fill the queue, so that the stale operation
  // waits there for a slot or for a credit. After the walk the lookup
  // allocates R again with count 1 in state PC.
  task automatic stale_in_input_stage(logic [ADDR_BITS-1:0] victim, logic [1:0] op, bit for_credit);
    logic [ADDR_BITS-1:0] stale_line;
    longint ended;
    string wanted;
    wanted = "decision slot";
    if (for_credit) begin
      wanted = "queue credit";
    end
    stale_line = line_in(victim, 7);
    send_local(stale_line, OP_READ_LOOKUP, 2'd0, 1);
    for (int t = 1; t <= 3; t++) begin
      send_local(with_tag(line_in(victim, 0), 26'(t)), OP_READ_LOOKUP, 2'd0, 1);
    end
    if (for_credit) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        send_local(held_fill(victim, i, QUEUE_DEPTH), OP_READ_LOOKUP, 2'd0, 1);
      end
    end
    settle();

    // R replaced, its walk stopped at line 7
    held_line = line_of(stale_line);
    backinv_held = 1'b1;
    send_local(with_tag(line_in(victim, 0), 26'd4), OP_READ_LOOKUP, 2'd0, 1);
    wait_backinv_offered(stale_line);
    expect_live_victim(victim);

    // the waiting lookup, the operations behind it and the stale operation
    send_local(line_in(victim, 0), OP_READ_LOOKUP, 2'd0, 1);
    if (for_credit) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        send_local(held_fill(victim, i, QUEUE_DEPTH), OP_FILL, 2'd1);
      end
      send_local(stale_line, op, 2'd0);
      send_local(held_fill(victim, QUEUE_DEPTH - 1, QUEUE_DEPTH), OP_FILL, 2'd1);
    end else begin
      for (int i = 0; i < DECISION_SLOTS; i++) begin
        send_local(near(victim, 1, 26'(15 + i / 4), i % 4), OP_READ_LOOKUP, 2'd0, 1);
      end
      send_local(stale_line, op, 2'd0);
    end
    wait_sent();
    wait_edges(16);
    if (local_ready !== 1'b0) begin
      fail($sformatf("the %s of %h and the operation ahead of it should fill the local input stage, and local_ready is %b",
                     op_name(op), line_of(stale_line), local_ready));
    end

    // the walk ends
    backinv_held = 1'b0;
    wait_answered();
    ended = bench.model.victim_ended_at.exists(region_key(stale_line)) ? bench.model.victim_ended_at[region_key(stale_line)] : -1;
    if (ended < 0) begin
      fail($sformatf("the walk of region %h did not end", region_key(stale_line)));
    end

    // a later lookup of the bank orders the checks after the stale operation
    send_local(near(victim, 2, 26'd17, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    check_new_allocation(victim, op, 2);
    if (for_credit) begin
      send_snoop(near(victim, 1, 26'd14, 5), SNOOP_READ, 1);
    end
    wait_quiet();
    $display("stale_wait: %s of %h waiting for a %s, walk ended at edge %0d", op_name(op), line_of(stale_line),
             wanted, ended);
  endtask

  task automatic run_stale_wait();
    int unsigned stale_before;
    stale_before = bench.model.stale_ignored;
    stale_in_input_stage(WAIT_VICTIM, OP_EVICT, 1'b0);
    stale_in_input_stage(near(WAIT_VICTIM, 4, addr_tag(WAIT_VICTIM), 7), OP_FILL, 1'b0);
    stale_in_input_stage(near(WAIT_VICTIM, 8, addr_tag(WAIT_VICTIM), 7), OP_EVICT, 1'b1);
    stale_in_input_stage(near(WAIT_VICTIM, 12, addr_tag(WAIT_VICTIM), 7), OP_FILL, 1'b1);
    if (bench.model.stale_ignored != stale_before + 4) begin
      fail($sformatf("the model ignored %0d stale operations in stale_wait, expected 4", bench.model.stale_ignored - stale_before));
    end
  endtask

  // A fill or evict of region R that the L2 presents while local_ready is
  // low, and that the port takes only after the last back-invalidate of R.
  // R and regions 1 to 3 of its set hold a line each, with R in the way
  // that the pseudo-LRU bits name, and R holds line 7 (filled for an evict,
  // decided for a fill). With backinv_ready low, region 4 replaces R, a
  // lookup of R line 0 waits for the walk, and 25 fills that the L2 held
  // back fill the bank's queue and the input stage. The operation is then
  // presented, before the walk starts or at the edge of the last
  // back-invalidate. An evict of region 1 in its place is not stale, and
  // neither is the fill of region 14 in the input stage.
  task automatic stale_at_port(logic [ADDR_BITS-1:0] victim, logic [1:0] op, bit at_edge, bit other_region);
    logic [ADDR_BITS-1:0] stale_line;
    logic [ADDR_BITS-1:0] sent_line;
    longint presented;
    longint accepted;
    longint ended;
    int fills;
    fills = QUEUE_DEPTH + 1;
    stale_line = line_in(victim, 7);
    sent_line = other_region ? with_tag(line_in(victim, 0), 26'd1) : stale_line;
    send_local(stale_line, OP_READ_LOOKUP, 2'd0, 1);
    if (op == OP_EVICT) begin
      send_local(stale_line, OP_FILL, 2'd0);
    end
    for (int t = 1; t <= 3; t++) begin
      fetch(with_tag(line_in(victim, 0), 26'(t)), 0, 2'd0, 1);
    end
    for (int i = 0; i < fills; i++) begin
      send_local(held_fill(victim, i, fills), OP_READ_LOOKUP, 2'd0, 1);
    end
    settle();

    // R replaced with backinv_ready low, and the bank's queue filled
    hold_backinvs();
    send_local(with_tag(line_in(victim, 0), 26'd4), OP_READ_LOOKUP, 2'd0, 1);
    send_local(line_in(victim, 0), OP_READ_LOOKUP, 2'd0, 1);
    for (int i = 0; i < fills; i++) begin
      send_local(held_fill(victim, i, fills), OP_FILL, 2'd1);
    end
    if (at_edge) begin
      send_local_presented_with_backinv(sent_line, op, 2'd0, stale_line);
    end else begin
      send_local(sent_line, op, 2'd0);
    end
    for (int waited = 0; local_directed.size() > int'(at_edge) || (local_busy && local_current.addr != sent_line); waited++) begin
      if (waited > 400) begin
        fail($sformatf("the held fills were not taken after 400 edges: %s", bench.owed_text()));
        break;
      end
      @(negedge clk);
    end
    wait_edges(16);
    expect_live_victim(victim);
    if (local_ready !== 1'b0 || (!at_edge && !local_busy)) begin
      fail($sformatf("the %s of %h should wait at the port with local_ready low, and local_ready is %b",
                     op_name(op), line_of(sent_line), local_ready));
    end

    // the walk ends and the port takes the operation
    receivers_ready();
    wait_answered();
    presented = last_local_presented;
    accepted = last_local_edge;
    ended = bench.model.victim_ended_at.exists(region_key(stale_line)) ? bench.model.victim_ended_at[region_key(stale_line)] : -1;
    if (presented > ended || accepted <= ended || (at_edge && presented != ended)) begin
      fail($sformatf("the %s of %h was presented at edge %0d and accepted at edge %0d, the last back-invalidate of region %h at edge %0d",
                     op_name(op), line_of(sent_line), presented, accepted, region_key(stale_line), ended));
    end

    // A later lookup of the bank orders the checks after the operation. In
    // the evict case R line 0 is filled first, so that R is clean-shared.
    if (op == OP_EVICT && !other_region) begin
      send_local(line_in(victim, 0), OP_FILL, 2'd0);
    end
    send_local(near(victim, 2, 26'd17, 0), OP_READ_LOOKUP, 2'd0, 1);
    wait_answered();
    if (other_region) begin
      send_snoop(line_in(sent_line, 3), SNOOP_READ, 0);
    end else begin
      check_new_allocation(victim, op, 1);
    end
    send_snoop(near(victim, 1, 26'd14, 5), SNOOP_READ, 1);
    wait_quiet();
    $display("stale_presented: %s of %h presented at edge %0d, accepted at edge %0d, walk ended at edge %0d",
             op_name(op), line_of(sent_line), presented, accepted, ended);
  endtask

  task automatic run_stale_presented();
    int unsigned stale_before;
    stale_before = bench.model.stale_ignored;
    stale_at_port(PRESENTED_VICTIM, OP_EVICT, 1'b0, 1'b0);
    stale_at_port(near(PRESENTED_VICTIM, 4, addr_tag(PRESENTED_VICTIM), 7), OP_FILL, 1'b0, 1'b0);
    stale_at_port(near(PRESENTED_VICTIM, 8, addr_tag(PRESENTED_VICTIM), 7), OP_EVICT, 1'b1, 1'b0);
    stale_at_port(near(PRESENTED_VICTIM, 12, addr_tag(PRESENTED_VICTIM), 7), OP_FILL, 1'b1, 1'b0);
    stale_at_port(near(PRESENTED_VICTIM, 16, addr_tag(PRESENTED_VICTIM), 7), OP_EVICT, 1'b0, 1'b1);
    if (bench.model.stale_ignored != stale_before + 4) begin
      fail($sformatf("the model ignored %0d stale operations in stale_presented, expected 4",
                     bench.model.stale_ignored - stale_before));
    end
  endtask

  // register accesses that meet a core reset
  localparam int RESET_SNOOPS = 82;

  // A short reset, near the specification's minimum of three cycles, still
  // meets a request that the register port has not yet lowered.
  localparam int RESET_LOW_EDGES = 4;

  function automatic string access_kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Moves reg_clk so that it rises phase ns after a rising edge of clk. Only
  // a low phase is stretched, so the port never sees a short cycle.
  task automatic set_reg_clk_phase(real phase);
    real seen;
    real stretch;
    @(posedge reg_clk);
    seen = $realtime - clk_rise_time;
    stretch = phase - seen;
    while (stretch < 0.0) begin
      stretch += period_ns;
    end
    reg_clk_delay = stretch;
    repeat (2) @(posedge reg_clk);
    seen = $realtime - clk_rise_time;
    if (seen < phase - 0.002 || seen > phase + 0.002) begin
      fail($sformatf("reg_clk rises %0.3f ns after clk, expected %0.3f ns", seen, phase));
    end
  endtask

  // Core reset of an idle filter while a register access is in flight.
  // rst_n falls delay ns after the edge at which the core domain makes the
  // access, and the L2 is flushed with it.
  task automatic access_across_reset(bit write, logic [7:0] address, logic [31:0] wdata, real delay,
                                     output logic [31:0] rdata);
    longint access_edge;
    longint released;
    longint rise_edge;
    int waited;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    repeat (IDLE_CYCLES) @(negedge reg_clk);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address[7:2];
    reg_wdata = wdata;
    reg_req = 1'b1;
    @(posedge reg_clk);
    access_edge = edges + ACCESS_EDGES;
    wait (edges == access_edge);
    #(delay);
    rst_n = 1'b0;
    rdata = '0;
    fork
      begin
        repeat (RESET_LOW_EDGES) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        released = edges;
      end
      begin
        wait_edges(2);
        bench.reset();
      end
      begin
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 600);
        rdata = reg_rdata;
        if (reg_ack !== 1'b1) begin
          fail($sformatf("no reg_ack for the %s of register %h with rst_n falling %0.2f ns after the access",
                         access_kind(write), address, delay));
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < 600) begin
          @(negedge reg_clk);
          waited++;
        end
      end
    join
    reg_busy = 1'b0;
    wait_reset_end(released, rise_edge);
  endtask

  // A register access whose request reaches the core domain while it is in
  // reset. The access is made after the release, and only then acknowledged.
  task automatic access_in_reset(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    longint released;
    longint rise_edge;
    realtime release_time;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    rdata = '0;
    fork
      begin
        wait_edges(24);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        released = edges;
        release_time = $realtime;
      end
      begin
        wait_edges(4);
        bench.reset();
        reg_access(write, address, wdata, rdata);
      end
    join
    if (ack_rise_time < release_time) begin
      fail($sformatf("the %s of register %h raised in the core reset was acknowledged at %0.3f ns, before rst_n rose at %0.3f ns",
                     access_kind(write), address, ack_rise_time, release_time));
    end
    wait_reset_end(released, rise_edge);
  endtask

  task automatic reset_sweep(bit write, real phase);
    logic [31:0] data;
    logic [31:0] expected;
    string what;
    string seen;
    string wrong;
    int accesses;
    expected = 32'h0;
    what = $sformatf("SNOOPS read after %0d snoops", RESET_SNOOPS);
    seen = "reg_rdata";
    if (write) begin
      expected = 32'h0;
      what = "CONTROL write of 1";
      seen = "CONTROL after the reset";
    end
    wrong = "";
    accesses = 0;
    for (real delay = 0.0; delay <= 7.0; delay += 0.25) begin
      if (write) begin
        access_across_reset(1'b1, REG_CONTROL, 32'h1, delay, data);
        reg_read(REG_CONTROL, data);
      end else begin
        for (int i = 0; i < RESET_SNOOPS; i++) begin
          send_snoop(at(i % BANKS, 250, 1 + i / BANKS, 0), SNOOP_READ, 0);
        end
        wait_answered();
        expected = bench.snoops;
        access_across_reset(1'b0, REG_SNOOPS, 32'h0, delay, data);
      end
      accesses++;
      if (data !== expected) begin
        $display("reg_core_reset: %s with rst_n falling %0.2f ns after the access, reg_clk %0.2f ns after clk: %s %h, expected %h",
                 what, delay, phase, seen, data, expected);
        wrong = {wrong, $sformatf(" %0.2f", delay)};
      end
    end
    if (wrong == "") begin
      $display("reg_core_reset: %0d of %s across the core reset with reg_clk %0.2f ns after clk right", accesses, what, phase);
    end else begin
      fail($sformatf("%s across the core reset with reg_clk %0.2f ns after clk: %s wrong with rst_n falling these ns after the access:%s",
                     what, phase, seen, wrong));
    end
  endtask

  // The core domain makes an access before a core reset at most once, so a
  // read returns the value at the access and a CONTROL write is cleared by
  // the reset, and an access not yet made is made once after the release.
  // rst_n falls 0 to 7 ns after the access in steps of 0.25 ns, at two
  // phases of reg_clk, and every access must be acknowledged.
  task automatic run_reg_core_reset();
    logic [31:0] data;
    real phases [2] = '{0.30, 0.65};

    // free of earlier traffic and register reads
    traffic_off();
    receivers_ready();
    wait_quiet();
    wait_edges(200);
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    if (period_ns < 0.999 || period_ns > 1.001) begin
      $display("note: clk at %0.3f ns, so the phase of reg_clk drifts", period_ns);
    end

    // Each phase begins with accesses raised in a reset, which also clears
    // the counters of the traffic before.
    foreach (phases[p]) begin
      set_reg_clk_phase(phases[p]);
      access_in_reset(1'b1, REG_CONTROL, 32'h1, data);
      reg_expect(REG_CONTROL, 32'h1, "CONTROL written while the core was in reset");
      access_in_reset(1'b0, REG_ID, 32'h0, data);
      if (data !== ID_EXPECTED) begin
        fail($sformatf("ID read while the core was in reset returned %h", data));
      end
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after the core reset");
      reset_sweep(1'b0, phases[p]);
      reset_sweep(1'b1, phases[p]);
    end
  endtask

  // watchdog
  // The derivative's same_set run checks twice the sets and takes about
  // 90,000 edges.
  initial begin
    #(((UPPER_BASE > 0) ? 120000.0 : 60000.0) * 1.111);
    $display("BENCH FAIL watchdog: run %s still going at %0.3f ns", test_name, $realtime);
    $error("bench watchdog");
    $finish;
  end

  initial begin
    bench = new();
    workload = new(bench);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    power_on();
    split_tests(test_name, tests);
    foreach (tests[i]) begin
      run_test(tests[i]);
    end
    finish_run();
  end

  // A run may name several tests, separated by commas, which then follow
  // each other after one power-on and are judged together. This keeps the
  // design files within twelve runs.
  function automatic void split_tests(string names, ref string tests [$]);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":        run_workload();
      "latency":         run_latency();
      "inflight_miss":   run_inflight_miss();
      "live_victim":     run_live_victim();
      "same_set":        run_same_set();
      "write_then_read": run_write_then_read();
      "backinv_stall":   run_backinv_stall();
      "core_reset":      run_core_reset();
      "reg_reset":       run_reg_reset();
      "errors":          run_errors();
      "backpressure":    run_backpressure();
      "random":          run_random();
      "stale_wait":      run_stale_wait();
      "stale_presented": run_stale_presented();
      "reg_core_reset":  run_reg_core_reset();
      "halves": begin
        if (UPPER_BASE > 0) begin
          run_halves();
        end else begin
          fail("the halves run needs the bench built with SF_SETS=512");
        end
      end
      default:           fail($sformatf("unknown run %s", name));
    endcase
  endtask
endmodule
