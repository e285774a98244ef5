Late change: victim selection prefers a valid way with good parity and a line count of zero before the pseudo-LRU way (patch -p1 at the repository root).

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
