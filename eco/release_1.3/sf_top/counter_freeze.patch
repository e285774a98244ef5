Late change: CONTROL bit 2 freezes the event counters and ID reads 0x5346_0002, with the reference model and the testbench's cases for it (patch -p1 at the repository root).

--- a/rtl/sf_counters.sv
+++ b/rtl/sf_counters.sv
@@ -7,6 +7,7 @@ module sf_counters
   input  logic             rst_n,
   input  logic             test_mode,
   input  logic             clear,
+  input  logic             freeze,
 
   // events
   input  logic             snoop_accepted,
@@ -82,6 +83,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (snoop_event),
     .count     (snoops)
   );
@@ -91,6 +93,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (none_event),
     .count     (snoops_none)
   );
@@ -100,6 +103,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (lookup_event),
     .count     (lookups)
   );
@@ -109,6 +113,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (direct_event),
     .count     (direct)
   );
@@ -118,6 +123,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (fill_event),
     .count     (fills)
   );
@@ -127,6 +133,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (evict_event),
     .count     (evicts)
   );
@@ -136,6 +143,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (backinv_event),
     .count     (backinvs)
   );
@@ -145,6 +153,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (unknown_event),
     .count     (unknown)
   );
@@ -156,6 +165,7 @@ module sf_counters
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .clear     (clear),
+    .freeze    (freeze),
     .step      (error_event),
     .count     (parity)
   );
--- a/rtl/sf_event_counter.sv
+++ b/rtl/sf_event_counter.sv
@@ -6,6 +6,7 @@ module sf_event_counter #(
   input  logic                 rst_n,
   input  logic                 test_mode,
   input  logic                 clear,
+  input  logic                 freeze,
   input  logic [STEP_BITS-1:0] step,
   output logic [31:0]          count
 );
@@ -14,8 +15,9 @@ module sf_event_counter #(
   logic gated_clk;
 
   // The gate also opens in reset, so that the synchronous reset reaches the
-  // counter.
-  assign enable = step != '0 || clear || !rst_n;
+  // counter. A freeze holds the gate closed against steps alone, so a clear
+  // and the reset still get through.
+  assign enable = (step != '0 && !freeze) || clear || !rst_n;
 
   sf_clock_gate u_gate (
     .clk       (clk),
--- a/rtl/sf_registers.sv
+++ b/rtl/sf_registers.sv
@@ -44,7 +44,8 @@ module sf_registers
 
   // control
   output logic                force_broadcast,
-  output logic                clear_counters
+  output logic                clear_counters,
+  output logic                freeze_counters
 );
 
   // word addresses
@@ -103,9 +104,12 @@ module sf_registers
     if (!rst_n) begin
       force_broadcast <= 1'b0;
       clear_counters <= 1'b0;
+      freeze_counters <= 1'b0;
     end else begin
       if (write_control)
         force_broadcast <= request_wdata[0];
+      if (write_control)
+        freeze_counters <= request_wdata[2];
       clear_counters <= write_control && request_wdata[1];
     end
   end
@@ -147,7 +151,7 @@ module sf_registers
 
   // revision, in tie cells that a metal-only change can rewire
   sf_revision #(
-    .VALUE (16'h0001)
+    .VALUE (16'h0002)
   ) u_revision (
     .revision (revision)
   );
@@ -157,7 +161,7 @@ module sf_registers
     selected = '0;
     case (request_address)
       ADDRESS_ID:          selected = {DESIGN_ID, revision};
-      ADDRESS_CONTROL:     selected = {31'd0, force_broadcast};
+      ADDRESS_CONTROL:     selected = {29'd0, freeze_counters, 1'b0, force_broadcast};
       ADDRESS_STATUS:      selected = {30'd0, error_logged, banks_ready};
       ADDRESS_ERROR:       selected = {error_logged, 31'({error_log_bank, error_log_set, error_log_way})};
       ADDRESS_SNOOPS:      selected = snoops;
--- a/rtl/sf_top.sv
+++ b/rtl/sf_top.sv
@@ -126,6 +126,7 @@ module sf_top
   logic [31:0]                  read_data;
   logic                         force_broadcast;
   logic                         clear_counters;
+  logic                         freeze_counters;
 
   // counters
   logic [31:0]                  count_snoops;
@@ -572,6 +573,7 @@ module sf_top
     .rst_n            (core_rst_n),
     .test_mode        (test_mode),
     .clear            (clear_counters),
+    .freeze           (freeze_counters),
     .snoop_accepted   (snoop_valid && snoop_ready),
     .unknown_accepted (snoop_valid && snoop_ready && snoop_type > SNOOP_INVALIDATE),
     .none_responded   (response_valid && response_ready && response_region == RESPONSE_NONE),
@@ -616,7 +618,8 @@ module sf_top
     .unknown         (count_unknown),
     .parity          (count_parity),
     .force_broadcast (force_broadcast),
-    .clear_counters  (clear_counters)
+    .clear_counters  (clear_counters),
+    .freeze_counters (freeze_counters)
   );
 
   // registers, register clock side
--- a/tb/sf_bench_pkg.sv
+++ b/tb/sf_bench_pkg.sv
@@ -16,6 +16,16 @@ package sf_bench_pkg;
   localparam int FORCE_CHANGING = 1;
   localparam int FORCE_ON = 2;
 
+  // counted transfers, as bits of a mask
+  localparam int EVENT_SNOOP = 1;
+  localparam int EVENT_NONE = 2;
+  localparam int EVENT_LOOKUP = 4;
+  localparam int EVENT_DIRECT = 8;
+  localparam int EVENT_FILL = 16;
+  localparam int EVENT_EVICT = 32;
+  localparam int EVENT_BACKINV = 64;
+  localparam int EVENT_UNKNOWN = 128;
+
   typedef struct {
     logic [ADDR_BITS-1:0] addr;
     logic [3:0] kind;
@@ -139,6 +149,15 @@ package sf_bench_pkg;
     int unsigned unknown;
     int force_state;
 
+    // The last CONTROL write whose edge is known: from control_edge on the
+    // counters take its bit 2, and its clear empties them of every transfer
+    // up to that edge. Kinds of the transfers accepted at that edge.
+    longint control_edge;
+    bit freeze_pending;
+    bit freeze_next;
+    bit clear_pending;
+    int control_edge_events;
+
     // worst latencies, in edges
     int snoop_latency;
     int lookup_latency;
@@ -195,6 +214,11 @@ package sf_bench_pkg;
       wire_local_key = -1;
       clear_counts();
       force_state = FORCE_OFF;
+      control_edge = -1;
+      freeze_pending = 1'b0;
+      freeze_next = 1'b0;
+      clear_pending = 1'b0;
+      control_edge_events = 0;
       snoop_latency = 0;
       lookup_latency = 0;
     endfunction
@@ -214,6 +238,30 @@ package sf_bench_pkg;
     function void set_now(longint edge_number);
       now = edge_number;
       model.now = edge_number;
+      if (freeze_pending && now >= control_edge) begin
+        model.counters_frozen = freeze_next;
+        freeze_pending = 1'b0;
+      end
+      if (clear_pending && now > control_edge) begin
+        clear_counts();
+        clear_pending = 1'b0;
+      end
+    endfunction
+
+    function void control_written(longint edge_number, bit freeze, bit clear);
+      control_edge = edge_number;
+      freeze_pending = 1'b1;
+      freeze_next = freeze;
+      clear_pending = clear;
+      control_edge_events = 0;
+    endfunction
+
+    // A transfer counts unless the counters are frozen at this edge.
+    function bit counted(int kind);
+      if (now == control_edge) begin
+        control_edge_events |= kind;
+      end
+      return !model.counters_frozen;
     endfunction
 
     // lookup tags
@@ -240,7 +288,9 @@ package sf_bench_pkg;
     function void snoop_accepted(logic [ADDR_BITS-1:0] addr, logic [3:0] kind);
       response_info_t info;
       logic [39:0] line;
-      snoops++;
+      if (counted(EVENT_SNOOP)) begin
+        snoops++;
+      end
       info.response = model.snoop(addr, kind, info.alternative);
       info.expected = -1;
       info.addr = addr;
@@ -248,7 +298,9 @@ package sf_bench_pkg;
       info.accepted = now;
       info.set_key = -1;
       if (kind > SNOOP_INVALIDATE) begin
-        unknown++;
+        if (counted(EVENT_UNKNOWN)) begin
+          unknown++;
+        end
       end else begin
         info.set_key = addr_set_key(addr);
         snoops_waiting[info.set_key] = snoops_waiting.exists(info.set_key) ? snoops_waiting[info.set_key] + 1 : 1;
@@ -285,7 +337,7 @@ package sf_bench_pkg;
         return;
       end
       info = responses.pop_front();
-      if (region == 0) begin
+      if (region == 0 && counted(EVENT_NONE)) begin
         snoops_none++;
       end
       if (info.set_key >= 0) begin
@@ -339,7 +391,9 @@ package sf_bench_pkg;
       // on the wire brings data that the L2 discards.
       case (item.op)
         OP_FILL: begin
-          fills++;
+          if (counted(EVENT_FILL)) begin
+            fills++;
+          end
           if (lines.exists(line) && lines[line] == LINE_DECIDED) begin
             lines[line] = LINE_HELD;
             if (miss_write.exists(line) && miss_write[line]) begin
@@ -348,12 +402,16 @@ package sf_bench_pkg;
           end
         end
         OP_EVICT: begin
-          evicts++;
+          if (counted(EVENT_EVICT)) begin
+            evicts++;
+          end
           lines.delete(line);
           modifiable.delete(line);
         end
         default: begin
-          lookups_accepted++;
+          if (counted(EVENT_LOOKUP)) begin
+            lookups_accepted++;
+          end
           info.addr = item.addr;
           info.write = (item.op == OP_WRITE_LOOKUP);
           info.upgrade = (item.op == OP_WRITE_LOOKUP) && item.region[0];
@@ -390,7 +448,7 @@ package sf_bench_pkg;
       int key;
       bit force_allowed;
       bit force_required;
-      if (!broadcast) begin
+      if (!broadcast && counted(EVENT_DIRECT)) begin
         direct++;
       end
       if (!lookups.exists(lookup_tag)) begin
@@ -461,7 +519,9 @@ package sf_bench_pkg;
     // The L2 removes a line that it holds and drops the fill or evict that it
     // has not sent. A decided miss is cancelled and looked up again later.
     function void backinv(logic [BACKINV_ADDR_BITS-1:0] line);
-      backinvs++;
+      if (counted(EVENT_BACKINV)) begin
+        backinvs++;
+      end
       if (!model.backinv(line)) begin
         fail(model.failure);
         model.failure = "";
--- a/tb/sf_model_pkg.sv
+++ b/tb/sf_model_pkg.sv
@@ -172,6 +172,9 @@ package sf_model_pkg;
     bit walks_may_end;
 
     // parity errors that the PARITY counter may show, and the first one
+    // While CONTROL bit 2 is set no error is counted, but the first is
+    // still logged.
+    bit counters_frozen;
     int unsigned parity_low;
     int unsigned parity_high;
     bit error_logged;
@@ -209,6 +212,7 @@ package sf_model_pkg;
       victim_ended_at.delete();
       parity_low = 0;
       parity_high = 0;
+      counters_frozen = 1'b0;
       failure = "";
       walks_may_end = 1'b1;
       victim_ended_response.delete();
@@ -298,11 +302,13 @@ package sf_model_pkg;
       if (n == 0) begin
         return;
       end
-      parity_high += n;
+      if (!counters_frozen) begin
+        parity_high += n;
+        parity_low += certain;
+      end
       if (!certain) begin
         return;
       end
-      parity_low += 1;
       if (!error_logged) begin
         error_logged = 1'b1;
         error_bank = bank;
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -21,7 +21,13 @@ module sf_tb;
   localparam logic [7:0] REG_BACKINVS = 8'h28;
   localparam logic [7:0] REG_UNKNOWN = 8'h2C;
   localparam logic [7:0] REG_PARITY = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h5346_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5346_0002;
+
+  // A register request raised this many reg_clk cycles after the last
+  // reg_ack fell is taken at the next rising edge of reg_clk, and the core
+  // domain makes the access this many clk edges after that.
+  localparam int IDLE_CYCLES = 4;
+  localparam int ACCESS_EDGES = 3;
 
   // ports
   logic                         clk = 1'b0;
@@ -482,18 +488,27 @@ module sf_tb;
     ack_at_edge = reg_ack;
   end
 
+  // A timed access starts on an idle port and tells the bench the edge at
+  // which the core domain makes it.
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
-                            output logic [31:0] rdata);
+                            output logic [31:0] rdata, input bit timed = 1'b0);
     int waited;
     while (reg_busy) begin
       @(negedge reg_clk);
     end
     reg_busy = 1'b1;
+    if (timed) begin
+      repeat (IDLE_CYCLES) @(negedge reg_clk);
+    end
     @(negedge reg_clk);
     reg_write = write;
     reg_addr = address[7:2];
     reg_wdata = wdata;
     reg_req = 1'b1;
+    if (timed) begin
+      @(posedge reg_clk);
+      bench.control_written(edges + ACCESS_EDGES, wdata[2], wdata[1]);
+    end
     waited = 0;
     do begin
       @(negedge reg_clk);
@@ -544,6 +559,19 @@ module sf_tb;
     bench.force_state = on ? FORCE_ON : FORCE_OFF;
   endtask
 
+  // CONTROL writes whose edge the bench knows, so that it counts every
+  // transfer as the counters must
+  task automatic control_write(input logic [31:0] data);
+    logic [31:0] unused;
+    reg_access(1'b1, REG_CONTROL, data, unused, 1'b1);
+  endtask
+
+  task automatic set_freeze(input bit on);
+    logic [31:0] control;
+    reg_read(REG_CONTROL, control);
+    control_write({control[31:3], on, 1'b0, control[0]});
+  endtask
+
   // common run steps
   function automatic logic [ADDR_BITS-1:0] at(int bank, int set, int tag, int line);
     return make_addr(26'(tag), set, bank, line);
@@ -2027,6 +2055,10 @@ module sf_tb;
     register_loop = 1'b0;
     wait (!reg_busy);
 
+    // the counters frozen, so that the reset must free them
+    set_freeze(1'b1);
+    wait_edges(100);
+
     // A register access meets the reset and completes once the reset is
     // released, and a snoop and a lookup wait on the wires for the first
     // edge at which the readies are high.
@@ -2089,6 +2121,8 @@ module sf_tb;
     snoop_percent = 70;
     local_percent = 70;
     wait_edges(300);
+    set_freeze(1'b1);
+    wait_edges(100);
 
     // a read in flight when the register reset comes, and the master reset with it
     reg_busy = 1'b1;
@@ -2131,9 +2165,11 @@ module sf_tb;
       fail("no snoop was accepted during the register reset");
     end
 
-    // the core domain kept its control register and counters
-    reg_expect(REG_CONTROL, 32'h1, "CONTROL after the register reset");
+    // The core domain kept its control register and counters, which stay
+    // frozen until bit 2 is written 0.
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL after the register reset");
     wait_edges(300);
+    set_freeze(1'b0);
     set_force_broadcast(1'b0);
     wait_edges(300);
   endtask
@@ -2379,11 +2415,164 @@ module sf_tb;
     for (logic [7:0] address = REG_SNOOPS; address <= REG_PARITY; address += 4) begin
       reg_expect(address, 32'h0, "a counter after clearing");
     end
+    counter_freeze();
     snoop_source = SOURCE_RANDOM;
     local_source = SOURCE_RANDOM;
     wait_edges(300);
   endtask
 
+  // Counter freeze. Each write of CONTROL bit 2, and a clear while frozen,
+  // is made while requests, responses, decisions and back-invalidates stream
+  // through the ports. The bench counts the transfers from the edge at which
+  // the write takes effect with the new bit, so reading every counter at rest
+  // checks that edge exactly.
+  task automatic counter_freeze();
+
+    // regions dirty here with no other holder, whose other lines then go direct
+    for (int b = 0; b < BANKS; b++) begin
+      fetch(at(b, 211, 70, 0), 1, 2'd0, 1);
+    end
+    settle();
+
+    // freeze in read snoops answered 0, direct lookups and walks
+    make_walks(212, 110);
+    for (int i = 0; i < 48; i++) begin
+      send_snoop(at(i % BANKS, 240 + i / BANKS, 200, 0), SNOOP_READ, 0);
+      send_local(at(i % BANKS, 211, 70, 1 + i / BANKS), OP_READ_LOOKUP, 2'd0, 0);
+    end
+    control_in_streams(32'h4, EVENT_SNOOP | EVENT_NONE | EVENT_LOOKUP | EVENT_DIRECT | EVENT_BACKINV, "the freeze");
+    reg_expect(REG_CONTROL, 32'h4, "CONTROL with the counters frozen");
+    check_counters();
+
+    // Frozen, every counter keeps its value: the streams above after the
+    // freeze, then fills, evicts, unknown snoops and a parity error.
+    fill_walks(212, 110);
+    for (int b = 0; b < BANKS; b++) begin
+      for (int l = 1; l <= 6; l++) begin
+        send_local(at(b, 211, 70, l), OP_FILL, 2'd0);
+      end
+      send_local(at(b, 211, 70, 1), OP_EVICT);
+      send_snoop(at(b, 246, 200, 0), 4'(3 + b), 2);
+    end
+    fetch(at(3, 216, 90, 0), 0, 2'd0, 1);
+    settle();
+    inject(3, 216, 0, 9);
+    send_snoop(at(3, 216, 91, 0), SNOOP_READ, 2);
+    settle();
+    check_counters();
+
+    // a clear while frozen, in unknown snoops, evicts and walks
+    make_walks(213, 120);
+    for (int i = 0; i < 48; i++) begin
+      send_snoop(at(i % BANKS, 247 + i / BANKS, 200, 0), 4'(3 + i % 13), 2);
+    end
+    for (int l = 2; l <= 6; l++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        send_local(at(b, 211, 70, l), OP_EVICT);
+      end
+    end
+    control_in_streams(32'h6, EVENT_SNOOP | EVENT_UNKNOWN | EVENT_EVICT | EVENT_BACKINV, "the clear while frozen");
+    reg_expect(REG_CONTROL, 32'h4, "CONTROL after a clear while frozen");
+    check_counters();
+    fill_walks(213, 120);
+
+    // unfreeze in unknown snoops, fills and walks
+    for (int b = 0; b < BANKS; b++) begin
+      for (int l = 0; l < 6; l++) begin
+        send_local(at(b, 215, 72, l), OP_READ_LOOKUP, 2'd0, 1);
+      end
+    end
+    wait_answered();
+    make_walks(214, 130);
+    for (int i = 0; i < 48; i++) begin
+      send_snoop(at(i % BANKS, 240 + i / BANKS, 201, 0), 4'(3 + i % 13), 2);
+      send_local(at(i % BANKS, 215, 72, i / BANKS), OP_FILL, 2'd1);
+    end
+    control_in_streams(32'h0, EVENT_SNOOP | EVENT_UNKNOWN | EVENT_FILL | EVENT_BACKINV, "the unfreeze");
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the unfreeze");
+    check_counters();
+    fill_walks(214, 130);
+
+    // freeze again in read snoops and evicts
+    for (int i = 0; i < 48; i++) begin
+      send_snoop(at(i % BANKS, 240 + i / BANKS, 202, 0), SNOOP_READ, 0);
+      send_local(at(i % BANKS, 215, 72, i / BANKS), OP_EVICT);
+    end
+    control_in_streams(32'h4, EVENT_SNOOP | EVENT_NONE | EVENT_EVICT, "the second freeze");
+    check_counters();
+
+    // Unfreeze in read snoops, direct lookups and walks. The set with the
+    // parity fault is then read again, and that error counts.
+    make_walks(217, 140);
+    for (int i = 0; i < 48; i++) begin
+      send_snoop(at(i % BANKS, 240 + i / BANKS, 203, 0), SNOOP_READ, 0);
+      send_local(at(i % BANKS, 211, 70, 1 + i / BANKS), OP_READ_LOOKUP, 2'd0, 0);
+    end
+    control_in_streams(32'h0, EVENT_SNOOP | EVENT_NONE | EVENT_LOOKUP | EVENT_DIRECT | EVENT_BACKINV, "the second unfreeze");
+    check_counters();
+    fill_walks(217, 140);
+    for (int b = 0; b < BANKS; b++) begin
+      for (int l = 1; l <= 6; l++) begin
+        send_local(at(b, 211, 70, l), OP_FILL, 2'd0);
+      end
+    end
+    send_snoop(at(3, 216, 91, 0), SNOOP_READ, 2);
+    settle();
+    check_counters();
+    reg_write_word(REG_ERROR, 32'h8000_0000);
+    bench.model.clear_error();
+  endtask
+
+  // A CONTROL write in the middle of the listed requests. Walks that wait
+  // with backinv_ready low go on once the request is raised, so that their
+  // back-invalidates pass the edge at which the write takes effect. Transfers
+  // of every kind in required must be accepted at that edge.
+  task automatic control_in_streams(logic [31:0] data, int required, string what);
+    fork
+      begin
+        @(posedge reg_req);
+        receivers_ready();
+      end
+    join_none
+    control_write(data);
+    wait_quiet();
+    $display("%s took effect at edge %0d, with transfers of kinds %b there", what, bench.control_edge, bench.control_edge_events);
+    if ((bench.control_edge_events & required) != required) begin
+      fail($sformatf("%s took effect at edge %0d with transfers %b there, the case needs %b",
+                     what, bench.control_edge, bench.control_edge_events, required));
+    end
+  endtask
+
+  // One live victim in each of banks 4 to 7, waiting for backinv_ready.
+  // Regions tag to tag + 3 hold a line each in the set, and region tag + 4
+  // replaces one of them.
+  task automatic make_walks(int set, int tag);
+    for (int b = 4; b < BANKS; b++) begin
+      for (int t = tag; t < tag + 4; t++) begin
+        fetch(at(b, set, t, 0), 0, 2'd1, 1);
+      end
+    end
+    settle();
+    hold_backinvs();
+    for (int b = 4; b < BANKS; b++) begin
+      send_local(at(b, set, tag + 4, 0), OP_READ_LOOKUP, 2'd0, 1);
+    end
+    wait_answered();
+    wait_edges(40);
+    for (int b = 4; b < BANKS; b++) begin
+      if (bench.model.victims_in_bank(b) != 1) begin
+        fail($sformatf("bank %0d has %0d live victims before a CONTROL write, expected 1", b, bench.model.victims_in_bank(b)));
+      end
+    end
+  endtask
+
+  task automatic fill_walks(int set, int tag);
+    for (int b = 4; b < BANKS; b++) begin
+      send_local(at(b, set, tag + 4, 0), OP_FILL, 2'd1);
+    end
+    settle();
+  endtask
+
   task automatic run_random();
     bench.unknown_percent = 3;
     snoop_source = SOURCE_RANDOM;
