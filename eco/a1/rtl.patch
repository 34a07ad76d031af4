diff -ruN a/rtl/wpe_ahb_slave.sv b/rtl/wpe_ahb_slave.sv
--- a/rtl/wpe_ahb_slave.sv
+++ b/rtl/wpe_ahb_slave.sv
@@ -35,7 +35,7 @@
   input  logic [31:0] reg_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5750_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5750_4502;
   localparam logic [11:0] ID = 12'h000;
   localparam logic [11:0] HSTAT = 12'h004;
 
diff -ruN a/rtl/wpe_regs.sv b/rtl/wpe_regs.sv
--- a/rtl/wpe_regs.sv
+++ b/rtl/wpe_regs.sv
@@ -108,6 +108,7 @@
   logic [3:0][2:0] dmax_q;
 
   logic            picture_done_q;
+  logic            solve_ignored_q;
   logic            readback_pending_q;
   logic            rb_req_q;
   logic            solve_start_q;
@@ -212,6 +213,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       picture_done_q <= 1'b0;
+      solve_ignored_q <= 1'b0;
       readback_pending_q <= 1'b0;
       rb_req_q <= 1'b0;
       solve_start_q <= 1'b0;
@@ -221,6 +223,11 @@
       end else if (status_write && wdata[3]) begin
         picture_done_q <= 1'b0;
       end
+      if (solve_write && solver_busy) begin
+        solve_ignored_q <= 1'b1;
+      end else if (status_write && wdata[4]) begin
+        solve_ignored_q <= 1'b0;
+      end
       if (readback_begin) begin
         readback_pending_q <= 1'b1;
       end else if (rb_done) begin
@@ -251,6 +258,7 @@
         rdata[1] = solver_busy;
         rdata[2] = solve_error;
         rdata[3] = picture_done_q;
+        rdata[4] = solve_ignored_q;
       end
       RATIO[11:2]: begin
         rdata[7:0] = ratio_lo_q;
