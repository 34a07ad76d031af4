diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=backpressure",
       "+test=stats_small",
       "+test=stats_mid",
-      "+test=ahb",
+      "+test=ahb +then=margin",
       "+test=reset_core",
       "+test=reset_ahb",
       "+test=reset_both"
diff -ruN a/rtl/wpe.sv b/rtl/wpe.sv
--- a/rtl/wpe.sv
+++ b/rtl/wpe.sv
@@ -120,6 +120,7 @@
   logic [3:0][7:0] weight_delta;
   logic [3:0][7:0] weight_offset;
   logic [2:0]      log2_denom;
+  logic [7:0]      margin;
   logic [9:0]      pic_w;
   logic [12:0]     pic_h;
   logic [5:0]      reg_w;
@@ -161,6 +162,7 @@
     .weight_delta    (weight_delta),
     .weight_offset   (weight_offset),
     .log2_denom      (log2_denom),
+    .margin          (margin),
     .pic_w           (pic_w),
     .pic_h           (pic_h),
     .reg_w           (reg_w),
@@ -297,6 +299,7 @@
     .weight_delta      (weight_delta),
     .weight_offset     (weight_offset),
     .log2_denom        (log2_denom),
+    .margin            (margin),
     .assign_valid      (assign_valid),
     .assign_ctx        (assign_ctx),
     .assign_order      (assign_order),
diff -ruN a/rtl/wpe_context.sv b/rtl/wpe_context.sv
--- a/rtl/wpe_context.sv
+++ b/rtl/wpe_context.sv
@@ -22,6 +22,9 @@
   input  pair_t                          load_pair,
   input  logic [7:0]                     load_tag,
 
+  // Cost margin in units of 16
+  input  logic [7:0]                     margin,
+
   // Pairs of this context in the engines
   input  logic                           engines_busy,
   input  logic [ENGINES-1:0]             finish,
@@ -115,14 +118,19 @@
   end
 
   // Threshold register
-  // The drop compares read this register, never the best cost itself.
+  // The drop compares read this register, never the best cost itself. It holds the best plus
+  // 16 x margin, held at the all-ones cost where the sum overflows. A first-of-block best of all
+  // ones would otherwise wrap to a small threshold and drop every pair at its first compare.
   logic [COST_W-1:0] threshold_q;
+  logic [COST_W-4:0] threshold_sum;
+
+  assign threshold_sum = {1'b0, best_cost_q[COST_W-1:4]} + (COST_W-3)'(margin);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || threshold_sum[COST_W-4]) begin
       threshold_q <= COST_NONE;
     end else begin
-      threshold_q <= best_cost_q;
+      threshold_q <= {threshold_sum[COST_W-5:0], best_cost_q[3:0]};
     end
   end
 
diff -ruN a/rtl/wpe_dispatch.sv b/rtl/wpe_dispatch.sv
--- a/rtl/wpe_dispatch.sv
+++ b/rtl/wpe_dispatch.sv
@@ -29,6 +29,7 @@
   input  logic [3:0][7:0]                weight_delta,
   input  logic [3:0][7:0]                weight_offset,
   input  logic [2:0]                     log2_denom,
+  input  logic [7:0]                     margin,
 
   // Pair to an engine
   output logic [ENGINES-1:0]             assign_valid,
@@ -278,6 +279,7 @@
       .load_order       (in_order),
       .load_pair        (in_data_q[$bits(pair_t)-1:0]),
       .load_tag         (in_data_q[F_TAG_LO +: 8]),
+      .margin           (margin),
       .engines_busy     (engines_busy),
       .finish           (finish),
       .finish_cost      (engine_cost),
diff -ruN a/rtl/wpe_regs.sv b/rtl/wpe_regs.sv
--- a/rtl/wpe_regs.sv
+++ b/rtl/wpe_regs.sv
@@ -23,6 +23,7 @@
   output logic [3:0][7:0] weight_delta,
   output logic [3:0][7:0] weight_offset,
   output logic [2:0]      log2_denom,
+  output logic [7:0]      margin,
 
   // statistics
   output logic [9:0]      pic_w,
@@ -106,6 +107,7 @@
   logic [1:0]      readback_macro_q;
   logic [1:0]      readback_slot_q;
   logic [3:0][2:0] dmax_q;
+  logic [7:0]      margin_q;
 
   logic            picture_done_q;
   logic            readback_pending_q;
@@ -208,6 +210,17 @@
     end
   end
 
+  // Cost margin
+  // The spare flops of the register file are on the free clock, so the margin loads through an
+  // enable and not behind the configuration gate.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      margin_q <= '0;
+    end else if (denom_write) begin
+      margin_q <= wdata[15:8];
+    end
+  end
+
   // Status, read-back and solver start
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -258,6 +271,7 @@
       end
       DENOM[11:2]: begin
         rdata[2:0] = log2_denom_q;
+        rdata[15:8] = margin_q;
       end
       WEIGHT_0[11:2]: begin
         rdata[7:0] = delta_q[0];
@@ -302,6 +316,7 @@
   assign weight_delta = delta_q;
   assign weight_offset = offset_q;
   assign log2_denom = log2_denom_q;
+  assign margin = margin_q;
 
   assign pic_w = pic_w_q;
   assign pic_h = pic_h_q;
diff -ruN a/tb/wpe_tb.sv b/tb/wpe_tb.sv
--- a/tb/wpe_tb.sv
+++ b/tb/wpe_tb.sv
@@ -235,6 +235,7 @@
   logic [43:0]  picreg_mem [AHB_DEPTH];
   logic [83:0]  pic_mem [PIC_DEPTH];
   logic [79:0]  stats_mem [STATS_DEPTH];
+  logic [59:0]  pause_mem [AHB_DEPTH];
   int ahb_count = 0;
   int win_count = 0;
   int cand_count = 0;
@@ -245,6 +246,24 @@
   int picreg_count = 0;
   int pic_count = 0;
   int stats_count = 0;
+  int pause_count = 0;
+
+  // A register write of pause.hex is made once every earlier result has left. It starts a segment,
+  // whose timing counts from the segment's first acceptance.
+  int segment_first [CAND_DEPTH];
+
+  task automatic plan_segments();
+    int pause;
+
+    pause = 0;
+    for (int i = 0; i < cand_count; i++) begin
+      segment_first[i] = i == 0 ? 0 : segment_first[i - 1];
+      if (pause < pause_count && int'(pause_mem[1 + pause][59:44]) == i) begin
+        segment_first[i] = i;
+        pause++;
+      end
+    end
+  endtask
 
   function automatic int entry_count(input logic [143:0] first, input int width, input int depth,
                                      input string path, input bit required);
@@ -286,6 +305,12 @@
     timing_count = entry_count(144'(timing_mem[0]), 32, CAND_DEPTH, path, 1'b1);
     check(CASE, timing_count == cand_count, $sformatf("%s: timing.hex has %0d entries for %0d candidates",
                                                       name, timing_count, cand_count));
+    path = {"tests/cases/", name, "/pause.hex"};
+    pause_mem[0] = '1;
+    if (check_log::readable(path))
+      $readmemh(path, pause_mem);
+    pause_count = entry_count(144'(pause_mem[0]), 60, AHB_DEPTH, path, 1'b0);
+    plan_segments();
     plan_rounds();
   endtask
 
@@ -488,7 +513,7 @@
                       result_seen[0], expect_total[0], result_seen[1], expect_total[1]));
   endtask
 
-  // Acceptance and presentation cycles against the model, relative to the first acceptance.
+  // Acceptance and presentation cycles against the model, relative to the first acceptance of the segment.
   // Results of the two contexts ready in one cycle may leave in either order. With the
   // model's timing the completed count is exact too.
   task automatic check_case_timing(input string name);
@@ -498,9 +523,9 @@
     int     late;
     bit     swapped;
 
-    base = accept_cycle[0];
     late = 0;
-    for (int i = 0; i < cand_count; i++)
+    for (int i = 0; i < cand_count; i++) begin
+      base = accept_cycle[segment_first[i]];
       if (accept_cycle[i] - base != longint'(timing_mem[1 + i][15:0])) begin
         late++;
         if (late <= 4)
@@ -509,10 +534,11 @@
       end else begin
         check_log::pass(TIMING);
       end
+    end
     for (int c = 0; c < 2; c++)
       for (int r = 0; r < result_seen[c]; r++) begin
         model[c][r] = longint'(timing_mem[1 + round_first[c][r]][31:16]);
-        seen[c][r] = present_cycle[c][r] - base;
+        seen[c][r] = present_cycle[c][r] - accept_cycle[segment_first[round_first[c][r]]];
       end
     for (int c = 0; c < 2; c++)
       for (int r = 0; r < result_seen[c]; r++) begin
@@ -555,9 +581,19 @@
   // Each step starts on a falling edge, so back-to-back transfers keep valid high
   task automatic send_candidates();
     int gap;
+    int pause;
 
+    pause = 0;
     @(negedge clk);
     for (int i = 0; i < cand_count && !links_abort; i++) begin
+      if (pause < pause_count && int'(pause_mem[1 + pause][59:44]) == i) begin
+        cand_valid = 1'b0;
+        while (result_seen[0] + result_seen[1] < rounds_sent() && !links_abort)
+          @(posedge clk);
+        reg_write(pause_mem[1 + pause][43:32], pause_mem[1 + pause][31:0]);
+        pause++;
+        @(negedge clk);
+      end
       gap = int'(cand_mem[1 + i][79:64]) + random_below(cand_gap_max + 1);
       if (gap > 0) begin
         cand_valid = 1'b0;
@@ -1290,7 +1326,7 @@
 
     rw_addr = '{ADDR_PIC_SIZE, ADDR_REGION, ADDR_STATS_SLOT, ADDR_RATIO, ADDR_DENOM, ADDR_WEIGHT0,
                 ADDR_WEIGHT0 + 12'h4, ADDR_WEIGHT0 + 12'h8, ADDR_WEIGHT0 + 12'hC};
-    rw_mask = '{32'h1FFF_03FF, 32'h01FF_003F, 32'h3, 32'hFFFF, 32'h7, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
+    rw_mask = '{32'h1FFF_03FF, 32'h01FF_003F, 32'h3, 32'hFFFF, 32'hFF07, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
     pattern = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
     dead_addr = '{12'h008, 12'h0F0, 12'h0FC, 12'h11C, 12'h140, 12'h200, 12'h7FC, 12'hFFC};
     map_addr = '{ADDR_ID, ADDR_HSTAT, ADDR_PIC_SIZE, ADDR_REGION, ADDR_STATS_SLOT, ADDR_STATUS, ADDR_RATIO,
@@ -2107,6 +2143,7 @@
   endtask
 
   string test = "workload";
+  string then_test = "";
   int    seed = 1;
 
   initial begin
@@ -2148,6 +2185,15 @@
       "reset_both": test_reset_sweeps();
       default: ;
     endcase
+
+    // ECO tests, after a fresh reset
+    if ($value$plusargs("then=%s", then_test)) begin
+      start_up();
+      case (then_test)
+        "margin": test_case(then_test);
+        default: fail(CASE, $sformatf("unknown test %s", then_test));
+      endcase
+    end
     repeat (16)
       @(posedge clk);
     finish_test();
