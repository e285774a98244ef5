// Known limitation: a stale evict that crosses a back-invalidate
`timescale 1ns / 1ps

module sf_stale_evict_tb;

  import sf_pkg::*;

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
  logic                         response_ready = 1'b1;
  logic [1:0]                   response_region;
  logic                         local_valid = 1'b0;
  logic                         local_ready;
  logic [ADDR_BITS-1:0]         local_addr = '0;
  logic [1:0]                   local_op = '0;
  logic [1:0]                   local_region = '0;
  logic [LOOKUP_TAG_BITS-1:0]   local_tag = '0;
  logic                         decision_valid;
  logic                         decision_ready = 1'b1;
  logic                         decision_broadcast;
  logic [LOOKUP_TAG_BITS-1:0]   decision_tag;
  logic                         backinv_valid;
  logic                         backinv_ready = 1'b1;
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

  sf_top dut (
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

  // clocks
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.0 reg_clk = !reg_clk;
    end
  end

  // receivers, one transfer at most at each rising edge
  bit take_backinvs = 1'b1;
  int decisions [int];
  logic [BACKINV_ADDR_BITS-1:0] backinvs [$];
  int responses [$];

  always @(negedge clk) begin
    if (rst_n) begin
      backinv_ready = take_backinvs;
      if (decision_valid === 1'b1) begin
        decisions[int'(decision_tag)] = int'(decision_broadcast);
      end
      if (backinv_valid === 1'b1 && take_backinvs) begin
        backinvs.push_back(backinv_addr);
      end
      if (response_valid === 1'b1) begin
        responses.push_back(int'(response_region));
      end
    end
  end

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
  endfunction

  function automatic logic [ADDR_BITS-1:0] line_address(int tag, int line);
    return {26'(tag), 8'd33, 3'd1, 3'(line), 6'd0};
  endfunction

  // senders hold valid until the edge at which ready is high
  task automatic send_local(logic [ADDR_BITS-1:0] addr, logic [1:0] op, logic [1:0] region, int lookup_tag);
    @(negedge clk);
    local_valid = 1'b1;
    local_addr = addr;
    local_op = op;
    local_region = region;
    local_tag = 8'(lookup_tag);
    while (local_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    local_valid = 1'b0;
  endtask

  task automatic lookup(logic [ADDR_BITS-1:0] addr, int lookup_tag, bit wait_decision);
    send_local(addr, OP_READ_LOOKUP, 2'd0, lookup_tag);
    if (wait_decision) begin
      await_decision(lookup_tag);
    end
  endtask

  task automatic await_decision(int lookup_tag);
    for (int i = 0; i < 200 && !decisions.exists(lookup_tag); i++) begin
      @(negedge clk);
    end
    if (!decisions.exists(lookup_tag)) begin
      fail($sformatf("no decision for the lookup with tag %0d", lookup_tag));
    end else if (decisions[lookup_tag] != 1) begin
      fail($sformatf("lookup with tag %0d of an absent region went direct", lookup_tag));
    end
  endtask

  initial begin
    #(20000.0 * 1.111);
    $display("BENCH FAIL watchdog");
    $error("bench watchdog");
    $finish;
  end

  initial begin
    int response;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int i = 0; i < 2000 && !(snoop_ready === 1'b1 && local_ready === 1'b1); i++) begin
      @(negedge clk);
    end

    // Set 33 of bank 1: region 1 holds line 0 in way 0, and regions 2 to 4
    // take ways 1 to 3 with no line, so the pseudo-LRU bits name way 0.
    lookup(line_address(1, 0), 1, 1'b1);
    send_local(line_address(1, 0), OP_FILL, 2'd0, 0);
    for (int tag = 2; tag <= 4; tag++) begin
      lookup(line_address(tag, 0), tag, 1'b1);
      send_local(line_address(tag, 0), OP_EVICT, 2'd0, 0);
    end
    repeat (20) @(negedge clk);

    // Region 5 replaces region 1 while the L2 takes no back-invalidate. The
    // L2 then misses on line 1 of region 1 and replaces its line 0, whose
    // evict is stale because the back-invalidate of that line is pending.
    take_backinvs = 1'b0;
    lookup(line_address(5, 0), 5, 1'b1);
    lookup(line_address(1, 1), 6, 1'b0);
    send_local(line_address(1, 0), OP_EVICT, 2'd0, 0);
    repeat (40) @(negedge clk);
    if (decisions.exists(6)) begin
      fail("the lookup of the live victim's region did not wait for its walk");
    end

    // The walk ends, region 1 comes back with the new miss, and the stale
    // evict follows it.
    take_backinvs = 1'b1;
    await_decision(6);
    repeat (20) @(negedge clk);
    if (backinvs.size() != 8 || backinvs[0] != line_address(1, 0) >> 6 || backinvs[7] != line_address(1, 7) >> 6) begin
      fail($sformatf("%0d back-invalidates, expected the eight lines of region 1", backinvs.size()));
    end
    send_local(line_address(1, 1), OP_FILL, 2'd0, 0);
    repeat (20) @(negedge clk);

    // The L2 holds line 1 of region 1, so a snoop must see a dirty line.
    @(negedge clk);
    snoop_valid = 1'b1;
    snoop_addr = line_address(1, 3);
    snoop_type = SNOOP_READ;
    while (snoop_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    snoop_valid = 1'b0;
    for (int i = 0; i < 100 && responses.size() == 0; i++) begin
      @(negedge clk);
    end
    response = (responses.size() > 0) ? responses[0] : -1;
    if (response != 2) begin
      fail($sformatf("the snoop of a region whose line the L2 holds answers %0d, expected 2; the stale evict lowered its count",
                     response));
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("known limitation still present");
    end
    $finish;
  end

endmodule
