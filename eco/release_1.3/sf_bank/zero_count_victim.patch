Late change: victim selection prefers a valid way with good parity and a line count of zero before the pseudo-LRU way, with the reference model's rule and the testbench's cases for it (patch -p1 at the repository root).

--- a/rtl/sf_victim_select.sv
+++ b/rtl/sf_victim_select.sv
@@ -4,22 +4,25 @@ module sf_victim_select
 (
   input  logic [WAYS-1:0]                 way_valid,
   input  logic [WAYS-1:0]                 way_good,
-  // counts are not used by the present rules
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [WAYS-1:0][COUNT_BITS-1:0] way_count,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [2:0]                      plru,
   output logic [WAYS-1:0]                 victim,
   output logic                            found
 );
 
   logic [WAYS-1:0] free;
+  logic [WAYS-1:0] idle;
   logic [WAYS-1:0] plru_way;
   logic [WAYS-1:0] plru_choice;
 
   // free ways
   assign free = ~way_valid & way_good;
 
+  // valid ways whose regions hold no lines
+  for (genvar w = 0; w < WAYS; w++) begin : g_idle
+    assign idle[w] = way_valid[w] && way_good[w] && way_count[w] == '0;
+  end
+
   // way named by the pseudo-LRU bits
   assign plru_way[0] = !plru[0] && !plru[1];
   assign plru_way[1] = !plru[0] && plru[1];
@@ -31,6 +34,8 @@ module sf_victim_select
   always_comb begin
     if (free != '0) begin
       victim = free & (~free + 1'b1);
+    end else if (idle != '0) begin
+      victim = idle & (~idle + 1'b1);
     end else if (plru_choice != '0) begin
       victim = plru_choice;
     end else begin
--- a/tb/sf_model_pkg.sv
+++ b/tb/sf_model_pkg.sv
@@ -418,6 +418,8 @@ package sf_model_pkg;
     endfunction
 
     // victim selection
+    // The counts are those left by every earlier fill, evict and lookup, as
+    // the bank's forwarding gives them.
     function int choose_way(int bank, int set);
       int chosen;
       chosen = -1;
@@ -426,6 +428,11 @@ package sf_model_pkg;
           chosen = w;
         end
       end
+      for (int w = 0; w < WAYS && chosen < 0; w++) begin
+        if (!way_bad[bank][set][w] && way_state[bank][set][w] != REGION_INVALID && way_count[bank][set][w] == 0) begin
+          chosen = w;
+        end
+      end
       if (chosen < 0 && !way_bad[bank][set][plru_way(plru[bank][set])]) begin
         chosen = plru_way(plru[bank][set]);
       end
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -1425,6 +1425,8 @@ module sf_tb;
       end
     end
 
+    zero_count_victims();
+
     // Victim with the upper tag bits set. The tags above are all small, so
     // here regions 3ffff01 to 3ffff04 (hex) hold a line each in set 125 of
     // bank 6 and region 3ffff05 replaces one of them. The back-invalidates
@@ -1461,6 +1463,164 @@ module sf_tb;
     end
   endtask
 
+  // Victims chosen by their line count. Each case has a bank of its own, so
+  // that a wrong choice in one leaves the others' sets as they were.
+  task automatic zero_count_victims();
+
+    // Zero-count way over the pseudo-LRU way. In set 120 of bank 0 regions
+    // 61 to 63 hold 8, 4 and 2 lines in ways 0 to 2, and region 64 in way 3
+    // has evicted its one line. The pseudo-LRU bits name way 0. Region 65
+    // takes way 3 and forgets region 64 without a walk, and region 61 keeps
+    // its lines. Counts 8, 4 and 2 in the lower ways tell a count compare
+    // that misses a bit.
+    for (int l = 0; l < 8; l++) begin
+      fetch(at(0, 120, 61, l), 0, 2'd0, (l == 0) ? 1 : 0);
+    end
+    for (int l = 0; l < 4; l++) begin
+      fetch(at(0, 120, 62, l), 0, 2'd0, (l == 0) ? 1 : 0);
+    end
+    for (int l = 0; l < 2; l++) begin
+      fetch(at(0, 120, 63, l), 0, 2'd0, (l == 0) ? 1 : 0);
+    end
+    fetch(at(0, 120, 64, 0), 0, 2'd0, 1);
+    send_local(at(0, 120, 64, 0), OP_EVICT);
+    settle();
+    hold_backinvs();
+    send_local(at(0, 120, 65, 0), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    wait_edges(40);
+    if (backinv_valid !== 1'b0) begin
+      fail("zero-count way over the pseudo-LRU way: a back-invalidate is offered, so a region with lines was replaced");
+    end
+    receivers_ready();
+    send_local(at(0, 120, 65, 0), OP_FILL, 2'd0);
+    settle();
+    send_snoop(at(0, 120, 61, 5), SNOOP_READ, 1);
+    send_snoop(at(0, 120, 63, 5), SNOOP_READ, 1);
+    wait_answered();
+    send_local(at(0, 120, 64, 1), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    send_local(at(0, 120, 64, 1), OP_FILL, 2'd0);
+    wait_quiet();
+
+    // Count brought to 0 by an evict that is still in the update register.
+    // In set 121 of bank 1 regions 71 to 74 hold a line each and the
+    // pseudo-LRU bits name way 0. The evict of region 73 and the lookup of
+    // region 75 follow each other, so the lookup reads the count of way 2
+    // from the update register, not from the SRAM.
+    for (int t = 71; t <= 74; t++) begin
+      fetch(at(1, 121, t, 0), 0, 2'd0, 1);
+    end
+    settle();
+    hold_backinvs();
+    send_local(at(1, 121, 73, 0), OP_EVICT);
+    send_local(at(1, 121, 75, 0), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    wait_edges(40);
+    if (backinv_valid !== 1'b0) begin
+      fail("count brought to 0 by an evict in the update register: a back-invalidate is offered, so the evict was not seen");
+    end
+    receivers_ready();
+    send_local(at(1, 121, 75, 0), OP_FILL, 2'd0);
+    settle();
+    for (int t = 71; t <= 74; t++) begin
+      if (t != 73) begin
+        send_snoop(at(1, 121, t, 2), SNOOP_READ, 1);
+      end
+    end
+    wait_answered();
+    send_local(at(1, 121, 73, 1), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    send_local(at(1, 121, 73, 1), OP_FILL, 2'd0);
+    wait_quiet();
+
+    // The reverse in set 122: region 83 has a count of 0 in the SRAM, and a
+    // lookup of it raises the count to 1 just before the lookup of region
+    // 85. Region 85 must then take way 0, which the pseudo-LRU bits name,
+    // and make region 81 a live victim.
+    for (int t = 81; t <= 84; t++) begin
+      fetch(at(1, 122, t, 0), 0, 2'd0, 1);
+    end
+    send_local(at(1, 122, 83, 0), OP_EVICT);
+    settle();
+    hold_backinvs();
+    send_local(at(1, 122, 83, 1), OP_READ_LOOKUP, 2'd0, 0);
+    send_local(at(1, 122, 85, 0), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    wait_edges(40);
+    expect_live_victim(at(1, 122, 81, 0));
+    if (backinv_valid !== 1'b1) begin
+      fail("count raised from 0 by a lookup in the update register: no back-invalidate is offered, so a region with a line was forgotten");
+    end
+    receivers_ready();
+    send_local(at(1, 122, 83, 1), OP_FILL, 2'd0);
+    send_local(at(1, 122, 85, 0), OP_FILL, 2'd0);
+    settle();
+    send_snoop(at(1, 122, 83, 4), SNOOP_READ, 1);
+    wait_quiet();
+
+    // Zero-count way with bad parity. In set 123 of bank 2 regions 92 and 94
+    // in ways 1 and 3 have evicted their lines, and way 1 then takes a
+    // parity fault in its tag. Region 95 passes over way 1 and takes way 3.
+    // A later miss of region 94 then finds no zero-count way and replaces
+    // region 91 in way 0, which the pseudo-LRU bits name.
+    for (int t = 91; t <= 94; t++) begin
+      fetch(at(2, 123, t, 0), 0, 2'd0, 1);
+    end
+    send_local(at(2, 123, 92, 0), OP_EVICT);
+    send_local(at(2, 123, 94, 0), OP_EVICT);
+    settle();
+    inject(2, 123, 1, 20);
+    hold_backinvs();
+    send_local(at(2, 123, 95, 0), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    wait_edges(40);
+    if (backinv_valid !== 1'b0) begin
+      fail("zero-count way with bad parity: a back-invalidate is offered, so the good zero-count way was passed over");
+    end
+    send_local(at(2, 123, 94, 1), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    wait_edges(40);
+    expect_live_victim(at(2, 123, 91, 0));
+    if (backinv_valid !== 1'b1) begin
+      fail("zero-count way with bad parity: no back-invalidate after the miss of region 94, so its region was not replaced");
+    end
+    receivers_ready();
+    send_local(at(2, 123, 95, 0), OP_FILL, 2'd0);
+    send_local(at(2, 123, 94, 1), OP_FILL, 2'd0);
+    wait_quiet();
+
+    // All four ways at count 0. In set 124 of bank 4 a second lookup of
+    // region 101 in way 0 leaves the pseudo-LRU bits naming way 2, and then
+    // every line is evicted. Region 105 takes way 0, the lowest. Regions 103
+    // and 104 still hit and go direct, while region 101 misses and takes
+    // way 1, the lowest of the two zero-count ways left.
+    for (int t = 101; t <= 104; t++) begin
+      fetch(at(4, 124, t, 0), 0, 2'd0, 1);
+    end
+    fetch(at(4, 124, 101, 1), 0, 2'd0, 0);
+    send_local(at(4, 124, 101, 0), OP_EVICT);
+    send_local(at(4, 124, 101, 1), OP_EVICT);
+    for (int t = 102; t <= 104; t++) begin
+      send_local(at(4, 124, t, 0), OP_EVICT);
+    end
+    settle();
+    fetch(at(4, 124, 105, 0), 0, 2'd0, 1);
+    settle();
+    send_local(at(4, 124, 103, 1), OP_READ_LOOKUP, 2'd0, 0);
+    wait_answered();
+    send_local(at(4, 124, 101, 2), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    send_local(at(4, 124, 104, 1), OP_READ_LOOKUP, 2'd0, 0);
+    send_local(at(4, 124, 102, 1), OP_READ_LOOKUP, 2'd0, 1);
+    wait_answered();
+    send_local(at(4, 124, 103, 1), OP_FILL, 2'd0);
+    send_local(at(4, 124, 101, 2), OP_FILL, 2'd0);
+    send_local(at(4, 124, 104, 1), OP_FILL, 2'd0);
+    send_local(at(4, 124, 102, 1), OP_FILL, 2'd0);
+    wait_quiet();
+  endtask
+
   task automatic run_same_set();
     // Bank 1, sets 20 (s), 21 (t) and 22 (u). Eight lookups of one region
     // interleaved with lookups of another set, then their fills, then the
