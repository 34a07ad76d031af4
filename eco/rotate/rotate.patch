diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
     "plusargs": [
       "+test=workload",
       "+test=conflicts",
-      "+test=order",
+      "+test=order +then=rotate",
       "+test=contexts",
       "+test=weights",
       "+test=backpressure",
diff -ruN a/rtl/wpe.sv b/rtl/wpe.sv
--- a/rtl/wpe.sv
+++ b/rtl/wpe.sv
@@ -282,6 +282,7 @@
   logic [ENGINES-1:0]             engine_final_ctx;
   logic [ENGINES-1:0][2:0]        engine_final_order;
   logic [1:0][COST_W-1:0]         threshold;
+  logic                           block_start;
 
   wpe_dispatch #(
     .ENGINES(ENGINES)
@@ -319,7 +320,8 @@
     .engine_cost       (engine_cost),
     .engine_final_ctx  (engine_final_ctx),
     .engine_final_order(engine_final_order),
-    .threshold         (threshold)
+    .threshold         (threshold),
+    .block_start       (block_start)
   );
 
   // Engines
@@ -412,6 +414,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
+    .block_start  (block_start),
     .req_valid    (req_valid),
     .req_l0_valid (req_l0_valid),
     .req_l0_bank  (req_l0_bank),
diff -ruN a/rtl/wpe_dispatch.sv b/rtl/wpe_dispatch.sv
--- a/rtl/wpe_dispatch.sv
+++ b/rtl/wpe_dispatch.sv
@@ -53,7 +53,10 @@
   input  logic [ENGINES-1:0][COST_W-1:0] engine_cost,
   input  logic [ENGINES-1:0]             engine_final_ctx,
   input  logic [ENGINES-1:0][2:0]        engine_final_order,
-  output logic [1:0][COST_W-1:0]         threshold
+  output logic [1:0][COST_W-1:0]         threshold,
+
+  // First candidate of a block, in its dispatch cycle
+  output logic                           block_start
 );
 
   localparam int RESULT_DEPTH = 4;
@@ -244,6 +247,7 @@
   end
 
   assign assign_valid = {ENGINES{in_valid_q}} & in_engine_q;
+  assign block_start = in_valid_q & in_first_q & in_data_q[F_FIRST_BLOCK];
   assign assign_ctx = in_ctx;
   assign assign_order = in_order;
   assign assign_ctu_buf = in_data_q[F_CTU_BUF];
diff -ruN a/rtl/wpe_grant.sv b/rtl/wpe_grant.sv
--- a/rtl/wpe_grant.sv
+++ b/rtl/wpe_grant.sv
@@ -1,12 +1,17 @@
-// Central read grant. Engines are taken in index order, and an engine is
+// Central read grant. Engines are taken in a rotating order, and an engine is
 // granted only when every read it asks for is free: no DMA write to that macro
-// this cycle, and no granted lower-index engine on that macro at another
-// address. Reads of the same word share one macro access.
+// this cycle, and no granted engine ahead of it on that macro at another
+// address. Reads of the same word share one macro access. The engine first in
+// line moves on by one at every block.
 module wpe_grant
   import wpe_pkg::*;
 #(
-  parameter int ENGINES = 4
+  parameter int ENGINES = 4,
+  localparam int LEAD_W = $clog2(ENGINES)
 ) (
+  input  logic                                      clk,
+  input  logic                                      rst_n,
+  input  logic                                      block_start,
   input  logic [ENGINES-1:0]                        req_valid,
   input  logic [ENGINES-1:0][1:0]                   req_l0_valid,
   input  logic [ENGINES-1:0][1:0][2:0]              req_l0_bank,
@@ -62,16 +67,39 @@
     end
   end
 
-  // Fixed priority, engine 0 first
+  // Engine first in line
+  // It moves on when the dispatch takes a block's first candidate, so every pair of the block is
+  // granted under the new order. Reset puts the last engine first, so the first block after reset
+  // starts from engine 0.
+  logic [LEAD_W-1:0] lead_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lead_q <= LEAD_W'(ENGINES - 1);
+    end else if (block_start) begin
+      lead_q <= lead_q == LEAD_W'(ENGINES - 1) ? '0 : lead_q + 1'b1;
+    end
+  end
+
+  // Grants under each lead, taken from the lead onwards
+  logic [ENGINES-1:0][ENGINES-1:0] chain;
+
   always_comb begin
-    for (int e = 0; e < ENGINES; e++) begin
-      granted[e] = req_valid[e] & ~blocked[e];
-      for (int f = 0; f < e; f++) begin
-        granted[e] = granted[e] & ~(granted[f] & clash[e][f]);
+    int e;
+    int f;
+    for (int lead = 0; lead < ENGINES; lead++) begin
+      for (int k = 0; k < ENGINES; k++) begin
+        e = (lead + k) % ENGINES;
+        chain[lead][e] = req_valid[e] & ~blocked[e];
+        for (int j = 0; j < k; j++) begin
+          f = (lead + j) % ENGINES;
+          chain[lead][e] = chain[lead][e] & ~(chain[lead][f] & (e > f ? clash[e][f] : clash[f][e]));
+        end
       end
     end
   end
 
+  assign granted = chain[lead_q];
   assign grant = granted;
 
 endmodule
diff -ruN a/rtl/wpe_xbar.sv b/rtl/wpe_xbar.sv
--- a/rtl/wpe_xbar.sv
+++ b/rtl/wpe_xbar.sv
@@ -15,6 +15,7 @@
   input  logic                                      clk,
   input  logic                                      rst_n,
   input  logic                                      scan_en,
+  input  logic                                      block_start,
 
   // Engine requests, grant cycle
   input  logic [ENGINES-1:0]                        req_valid,
@@ -83,6 +84,9 @@
   wpe_grant #(
     .ENGINES (ENGINES)
   ) u_grant (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .block_start   (block_start),
     .req_valid     (req_valid),
     .req_l0_valid  (req_l0_valid),
     .req_l0_bank   (req_l0_bank),
diff -ruN a/tb/wpe_tb.sv b/tb/wpe_tb.sv
--- a/tb/wpe_tb.sv
+++ b/tb/wpe_tb.sv
@@ -280,6 +280,14 @@
     ahb_count = entry_count(144'(ahb_mem[0]), 44, AHB_DEPTH, path, 1'b0);
   endtask
 
+  // B0 grants in a rotating order. A case whose timing or completed counts move with it keeps
+  // B0's own res.hex and timing.hex in its folder b0.
+  function automatic string expect_folder(input string name);
+    if (check_log::readable({"tests/cases/", name, "/b0/timing.hex"}))
+      return {name, "/b0"};
+    return name;
+  endfunction
+
   task automatic load_candidates(input string name);
     string path;
 
@@ -293,12 +301,12 @@
     if (check_log::readable(path))
       $readmemh(path, cand_mem);
     cand_count = entry_count(144'(cand_mem[0]), 80, CAND_DEPTH, path, 1'b1);
-    path = {"tests/cases/", name, "/res.hex"};
+    path = {"tests/cases/", expect_folder(name), "/res.hex"};
     res_mem[0] = '1;
     if (check_log::readable(path))
       $readmemh(path, res_mem);
     res_count = entry_count(144'(res_mem[0]), 96, CAND_DEPTH, path, 1'b1);
-    path = {"tests/cases/", name, "/timing.hex"};
+    path = {"tests/cases/", expect_folder(name), "/timing.hex"};
     timing_mem[0] = '1;
     if (check_log::readable(path))
       $readmemh(path, timing_mem);
@@ -1071,7 +1079,11 @@
   endtask
 
   // Candidate runs
+  // The engine first in line is state that a case leaves behind, and B0's expectations start from
+  // reset, so every case starts with a core reset.
   task automatic prepare_case(input string name);
+    core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
+    wait_core_seen(20);
     load_writes(name);
     load_candidates(name);
     load_expected(name);
@@ -2175,7 +2187,9 @@
 
     // Directed cases added to related runs, since the bench has no run to spare
     case (test)
-      "conflicts": test_refusals();
+      // Under the rotating grant a round's refused cycles can fall on any of its pairs, so the
+      // refusals case is held to B0's own timing alone
+      "conflicts": test_case("refusals");
       "contexts": begin
         test_case("handover");
         test_push_tie();
@@ -2190,7 +2204,7 @@
     if ($value$plusargs("then=%s", then_test)) begin
       start_up();
       case (then_test)
-        "margin": test_case(then_test);
+        "margin", "rotate": test_case(then_test);
         default: fail(CASE, $sformatf("unknown test %s", then_test));
       endcase
     end
