diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=backpressure",
       "+test=stats_small",
       "+test=stats_mid",
-      "+test=ahb",
+      "+test=ahb +then=a1_status",
       "+test=reset_core",
       "+test=reset_ahb",
       "+test=reset_both"
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -23,6 +23,66 @@
         self.assertEqual(wm.pack_result(cand, 261888, 3, 1, 0x5A), 0x5ABFFC01C100F0B0)
 
 
+class Revisions(unittest.TestCase):
+    def test_block_id(self):
+        self.assertEqual({revision: wm.BLOCK_ID[revision] for revision in wm.REVISIONS},
+                         {"base": 0x57504501, "margin": 0x57504501, "b0": 0x57504501, "a1": 0x57504502})
+
+    def test_a1_data_path_is_the_base(self):
+        stream = []
+        for tag, (ctx, size, gap) in enumerate([(0, 4, 0), (1, 2, 3), (0, 1, 0)]):
+            for index in range(size):
+                cand = wm.Candidate(40 + 8 * index, 20, 60, 20 + tag, round_size=size,
+                                    last=int(index == size - 1), first_block=1, ctx=ctx, tag=tag)
+                stream.append((gap if index == 0 else 0, cand))
+        buffers = flat_buffers(600, 400, 500)
+        base = wm.BlockModel(buffers, wm.Weights()).run(stream)
+        a1 = wm.BlockModel(buffers, wm.Weights(), revision="a1").run(stream)
+        self.assertEqual(wm.summarize(a1), wm.summarize(base))
+        self.assertEqual([r.result_word() for r in a1.rounds], [r.result_word() for r in base.rounds])
+        with self.assertRaises(AssertionError):
+            wm.BlockModel(buffers, wm.Weights(), revision="a1", margin=1)
+
+
+class StatusBits(unittest.TestCase):
+    def test_solve_ignored(self):
+        status = wm.Status("a1")
+        self.assertTrue(status.write_solve(solver_busy=False))
+        self.assertEqual(status.read(solver_busy=True), 0x02)
+        self.assertFalse(status.write_solve(solver_busy=True))
+        self.assertEqual(status.read(solver_busy=True), 0x12)
+        self.assertEqual(status.read(), 0x10)
+
+        # Bit 3 alone keeps bit 4, bit 4 alone keeps bit 3
+        status.picture_done()
+        status.write_status(0x08)
+        self.assertEqual(status.read(), 0x10)
+        status.picture_done()
+        status.write_status(0xFFFF_FFE7)
+        self.assertEqual(status.read(), 0x18)
+        status.write_status(0x10)
+        self.assertEqual(status.read(), 0x08)
+        status.write_solve(solver_busy=True)
+        status.write_status(0x18)
+        self.assertEqual(status.read(), 0x00)
+
+    def test_core_reset(self):
+        status = wm.Status("a1")
+        status.write_solve(solver_busy=True)
+        status.picture_done()
+        status.core_reset()
+        self.assertEqual(status.read(), 0x00)
+
+    def test_other_revisions_have_no_bit_4(self):
+        for revision in ("base", "margin", "b0"):
+            status = wm.Status(revision)
+            status.write_solve(solver_busy=True)
+            status.picture_done()
+            self.assertEqual(status.read(stats_busy=True, solve_error=True), 0x0D, revision)
+            status.write_status(0x10)
+            self.assertEqual(status.read(), 0x08, revision)
+
+
 class WeightedSample(unittest.TestCase):
     def test_one_sample_by_hand(self):
         # D = 3, entry 0: delta -2, offset 5 (w0 = 6, o0 = 20); entry 1: delta 3, offset -3 (w1 = 11, o1 = -12).
diff -ruN a/model/wpe_model.py b/model/wpe_model.py
--- a/model/wpe_model.py
+++ b/model/wpe_model.py
@@ -23,11 +23,23 @@
 ROTATE_AFTER_ACCEPT = 2
 DRAIN_IDLE = 4
 
-# Revisions: the frozen design, the cost-margin ECO on it, and B0 with both ECOs
-REVISIONS = ("base", "margin", "b0")
+# Revisions: the frozen design, the cost-margin ECO on it, B0 with both ECOs, and A1, the base with
+# two register changes made in metal
+REVISIONS = ("base", "margin", "b0", "a1")
+MARGIN_REVISIONS = ("margin", "b0")
 MARGIN_UNIT = 16
 MARGIN_MAX = 255
 
+# Value of the ID register
+BLOCK_ID = {"base": 0x57504501, "margin": 0x57504501, "b0": 0x57504501, "a1": 0x57504502}
+
+# STATUS bits
+STATUS_STATS_BUSY = 1 << 0
+STATUS_SOLVER_BUSY = 1 << 1
+STATUS_SOLVE_ERROR = 1 << 2
+STATUS_PICTURE_DONE = 1 << 3
+STATUS_SOLVE_IGNORED = 1 << 4
+
 DEST_L0 = 0
 DEST_L1 = 1
 DEST_CTU0 = 2
@@ -42,6 +54,39 @@
     return min(COST_NONE, best + MARGIN_UNIT * margin)
 
 
+class Status:
+    """Sticky bits of STATUS, set and cleared by register writes and core events.
+
+    Every revision has picture_done (bit 3). A1 adds solve_ignored (bit 4), which a SOLVE write
+    ignored by the busy solver sets and a STATUS write with bit 4 clears. The core reset clears
+    both, and an AHB reset alone has no method here because it keeps them.
+    """
+
+    def __init__(self, revision="base"):
+        assert revision in REVISIONS, f"revision {revision}"
+        self.sticky_bits = STATUS_PICTURE_DONE | (STATUS_SOLVE_IGNORED if revision == "a1" else 0)
+        self.sticky = 0
+
+    def picture_done(self):
+        self.sticky |= STATUS_PICTURE_DONE
+
+    def write_solve(self, solver_busy):
+        """Returns whether the write starts the solver."""
+        if solver_busy:
+            self.sticky |= STATUS_SOLVE_IGNORED & self.sticky_bits
+        return not solver_busy
+
+    def write_status(self, data):
+        self.sticky &= ~(data & self.sticky_bits)
+
+    def core_reset(self):
+        self.sticky = 0
+
+    def read(self, stats_busy=False, solver_busy=False, solve_error=False):
+        return (self.sticky | STATUS_STATS_BUSY * bool(stats_busy) | STATUS_SOLVER_BUSY * bool(solver_busy)
+                | STATUS_SOLVE_ERROR * bool(solve_error))
+
+
 # Link fields
 
 @dataclass
@@ -418,14 +463,15 @@
     The stream is a list of (gap, Candidate). Candidate i is offered `gap` cycles after the
     cycle in which candidate i-1 was accepted, plus one.
 
-    `revision` is one of REVISIONS. From "margin" on, the threshold adds 16 x `margin`. In "b0"
-    the grant order rotates by one engine at every block unless `priority` is given.
+    `revision` is one of REVISIONS. In "margin" and "b0" the threshold adds 16 x `margin`. In "b0"
+    the grant order rotates by one engine at every block unless `priority` is given. "a1" has the
+    data path of "base".
     """
 
     def __init__(self, buffers, weights, engines=ENGINES, priority=None, writes=None, queue_depth=4,
                  revision="base", margin=0):
         assert revision in REVISIONS, f"revision {revision}"
-        assert revision != "base" or margin == 0, "the base revision has no cost margin"
+        assert revision in MARGIN_REVISIONS or margin == 0, f"{revision} has no cost margin"
         assert 0 <= margin <= MARGIN_MAX
         self.buffers = buffers
         self.weights = weights
@@ -483,7 +529,7 @@
         """
         self.check_rounds(stream)
         margins = dict(margins or {})
-        assert self.revision != "base" or not margins, "the base revision has no cost margin"
+        assert self.revision in MARGIN_REVISIONS or not margins, f"{self.revision} has no cost margin"
         assert all(0 <= value <= MARGIN_MAX for value in margins.values())
         margin = self.margin
         lead = self.engine_count - 1
diff -ruN a/tb/unit/ahb/tb_ahb.sv b/tb/unit/ahb/tb_ahb.sv
--- a/tb/unit/ahb/tb_ahb.sv
+++ b/tb/unit/ahb/tb_ahb.sv
@@ -32,6 +32,7 @@
   localparam logic [11:0] STATS_LO = 12'h134;
   localparam logic [11:0] STATS_HI = 12'h138;
   localparam logic [11:0] DMAX = 12'h13C;
+  localparam logic [31:0] ID_VALUE = 32'h5750_4502;
 
   localparam int RESULT_OKAY = 0;
   localparam int RESULT_ERROR = 1;
@@ -508,7 +509,7 @@
 
     // Reset values
     measure_waits = 1'b1;
-    expect_read(ID, 32'h5750_4501);
+    expect_read(ID, ID_VALUE);
     expect_read(HSTAT, 32'h0);
     expect_read(PIC_SIZE, 32'h0);
     expect_read(REGION, 32'h0);
@@ -567,7 +568,7 @@
     ahb_write(STATS_LO, 32'hFFFF_FFFF);
     ahb_write(12'h140, 32'hFFFF_FFFF);
     ahb_write(12'h080, 32'hFFFF_FFFF);
-    expect_read(ID, 32'h5750_4501);
+    expect_read(ID, ID_VALUE);
     expect_read(HSTAT, 32'h0);
     expect_read(DMAX, 32'h0);
     expect_read(12'h140, 32'h0);
@@ -605,7 +606,7 @@
       end
     end
     check(list_rdata[1], 32'h0000_0102, "pipelined RATIO");
-    check(list_rdata[2], 32'h5750_4501, "pipelined ID");
+    check(list_rdata[2], ID_VALUE, "pipelined ID");
     check(list_rdata[4], 32'h0, "pipelined HSTAT");
     check(list_rdata[6], 32'h3, "pipelined DENOM");
     check(list_rdata[9], 32'h0000_0304, "pipelined RATIO again");
@@ -640,7 +641,7 @@
     check(32'(solve_starts), 32'd1, "SOLVE while busy");
     check(32'(solve_mask), 32'hB, "solve mask after a refused SOLVE");
     expect_read(SOLVE, 32'h0);
-    expect_read(STATUS, 32'h6);
+    expect_read(STATUS, 32'h16);
     weight_wr_index = 2'd2;
     weight_wr_delta = 8'hF6;
     weight_wr_offset = 8'h07;
@@ -657,7 +658,8 @@
     expect_read(WEIGHT_0 + 12'h8, 32'h0000_07F6);
     expect_read(DENOM, 32'h5);
     expect_read(DMAX, 32'h0000_6002);
-    expect_read(STATUS, 32'h4);
+    expect_read(STATUS, 32'h14);
+    ahb_write(STATUS, 32'h0000_0010);
     solve_error = 1'b0;
 
     // Same-cycle writes to one weight entry: the solver wins
@@ -730,7 +732,7 @@
       fail("core read during core reset not refused");
     end
     expect_read(HSTAT, 32'h1);
-    expect_read(ID, 32'h5750_4501);
+    expect_read(ID, ID_VALUE);
     rst_n = 1'b1;
     ahb_write(RATIO, 32'h0000_4321, RESULT_ERROR);
     wait_core_ready();
@@ -748,7 +750,7 @@
     if (list_result[0] != RESULT_OKAY) begin
       fail("ID read in the first cycle after hresetn rises not answered");
     end else begin
-      check(list_rdata[0], 32'h5750_4501, "ID in the first cycle after hresetn rises");
+      check(list_rdata[0], ID_VALUE, "ID in the first cycle after hresetn rises");
     end
     if (list_result[1] != RESULT_ERROR) begin
       fail("byte read in the second cycle after hresetn rises not refused");
+++ b/tb/wpe_tb.sv
@@ -22,12 +22,13 @@
   localparam logic [11:0] ADDR_STATS_LO = 12'h134;
   localparam logic [11:0] ADDR_STATS_HI = 12'h138;
   localparam logic [11:0] ADDR_DMAX = 12'h13C;
-  localparam logic [31:0] ID_VALUE = 32'h5750_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5750_4502;
   localparam logic [31:0] RATIO_RESET = 32'h0000_5530;
 
   localparam logic [31:0] STATUS_STATS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_SOLVER_BUSY = 32'h2;
   localparam logic [31:0] STATUS_PICTURE_DONE = 32'h8;
+  localparam logic [31:0] STATUS_SOLVE_IGNORED = 32'h10;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -2078,6 +2079,129 @@
     check_stats_words(1);
   endtask
 
+  // STATUS.solve_ignored
+  // A picture of the smallest size (59 beats by 17 lines, REG_W 2 and REG_H 1 by the region rule) sets
+  // picture_done about 1,050 cycles after its first beat. It goes into slots 1 and 0 alike, so that a
+  // SOLVE of slot 1 with slot 0 current keeps every region and gives r = 1: LOG2_DENOM 7, DMAX 0x0070,
+  // weights 0 and no solve_error. The SOLVE writes made while the solver is busy name slot 3, whose
+  // statistics were never written, so that one taken by mistake would change DMAX.
+  localparam logic [31:0] SHORT_PIC_SIZE = 32'h0011_003B;
+  localparam logic [31:0] SHORT_REGION = 32'h0001_0002;
+  localparam int SHORT_BEATS = 59 * 17;
+  localparam logic [31:0] SOLVE_SLOT_1 = 32'h2;
+  localparam logic [31:0] SOLVE_SLOT_3 = 32'h8;
+
+  task automatic send_short_picture(input logic [31:0] status_midway);
+    @(negedge clk);
+    for (int i = 0; i < SHORT_BEATS; i++) begin
+      if (i == SHORT_BEATS / 2) begin
+        pic_valid = 1'b0;
+        reg_expect(ADDR_STATUS, status_midway, REGS, "a1_status: STATUS in the middle of a picture");
+        @(negedge clk);
+      end
+      pic_valid = 1'b1;
+      pic_sof = i == 0;
+      pic_data = {8{10'(64 + 8 * (i % 59) + i / 59)}};
+      do
+        @(posedge clk);
+      while (pic_ready !== 1'b1);
+      @(negedge clk);
+    end
+    pic_valid = 1'b0;
+    pic_sof = 1'b0;
+    wait_status_clear(STATUS_STATS_BUSY, 100, "short picture");
+  endtask
+
+  task automatic test_a1_status();
+    logic [31:0] expected [6];
+
+    reg_expect(ADDR_ID, ID_VALUE, REGS, "a1_status: ID");
+    reg_expect(ADDR_STATUS, 32'h0, REGS, "a1_status: STATUS after reset");
+
+    reg_write(ADDR_PIC_SIZE, SHORT_PIC_SIZE);
+    reg_write(ADDR_REGION, SHORT_REGION);
+    reg_write(ADDR_STATS_SLOT, 32'h1);
+    send_short_picture(STATUS_STATS_BUSY);
+    reg_write(ADDR_STATS_SLOT, 32'h0);
+    send_short_picture(STATUS_STATS_BUSY | STATUS_PICTURE_DONE);
+    reg_expect(ADDR_STATUS, STATUS_PICTURE_DONE, REGS, "a1_status: STATUS after the pictures");
+    reg_write(ADDR_STATUS, STATUS_SOLVE_IGNORED);
+    reg_expect(ADDR_STATUS, STATUS_PICTURE_DONE, REGS, "a1_status: picture_done after a write of bit 4");
+
+    // An accepted SOLVE leaves bit 4 clear, and one while the solver is busy sets it
+    reg_write(ADDR_SOLVE, SOLVE_SLOT_1);
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_PICTURE_DONE, REGS,
+               "a1_status: STATUS after an accepted SOLVE");
+    reg_write(ADDR_SOLVE, SOLVE_SLOT_3);
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_PICTURE_DONE | STATUS_SOLVE_IGNORED, REGS,
+               "a1_status: STATUS after a SOLVE while the solver is busy");
+
+    // Only a STATUS write with bit 4 clears it
+    reg_write(ADDR_STATUS, STATUS_PICTURE_DONE);
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_SOLVE_IGNORED, REGS,
+               "a1_status: STATUS after a write of bit 3");
+    reg_write(ADDR_STATUS, ~STATUS_SOLVE_IGNORED);
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_SOLVE_IGNORED, REGS,
+               "a1_status: STATUS after a write of every bit but 4");
+    reg_write(ADDR_STATS_SLOT, STATUS_SOLVE_IGNORED);
+    reg_write(12'h11C, 32'hFFFF_FFFF);
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_SOLVE_IGNORED, REGS,
+               "a1_status: STATUS after writes of bit 4 to other addresses");
+    reg_write(ADDR_STATUS, STATUS_SOLVE_IGNORED);
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY, REGS, "a1_status: STATUS after a write of bit 4");
+    reg_write(ADDR_SOLVE, SOLVE_SLOT_3);
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_SOLVE_IGNORED, REGS,
+               "a1_status: STATUS after a second SOLVE while the solver is busy");
+
+    bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
+    wait_bus_ready();
+    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_SOLVE_IGNORED, RESET,
+               "a1_status: STATUS after an AHB reset");
+
+    // Bit 4 outlasts the solve, which the ignored writes left alone
+    wait_status_clear(STATUS_SOLVER_BUSY, 4000, "a1_status SOLVE");
+    $display("a1_status: the solve ended %0d reads of STATUS after the AHB reset", status_reads);
+    reg_expect(ADDR_STATUS, STATUS_SOLVE_IGNORED, REGS, "a1_status: STATUS after the solve");
+    reg_expect(ADDR_DMAX, 32'h0000_0070, REGS, "a1_status: DMAX after the solve");
+    reg_expect(ADDR_DENOM, 32'h7, REGS, "a1_status: DENOM after the solve");
+    send_short_picture(STATUS_STATS_BUSY | STATUS_SOLVE_IGNORED);
+    reg_expect(ADDR_STATUS, STATUS_PICTURE_DONE | STATUS_SOLVE_IGNORED, REGS,
+               "a1_status: STATUS after a picture with bit 4 set");
+
+    // Back to back, so that each read is the address phase taken with the write's OKAY
+    u_ahb.clear();
+    u_ahb.add(ADDR_SOLVE, 1'b1, SOLVE_SLOT_1);
+    u_ahb.add(ADDR_STATUS, 1'b0, '0);
+    u_ahb.add(ADDR_STATUS, 1'b1, STATUS_SOLVE_IGNORED);
+    u_ahb.add(ADDR_STATUS, 1'b0, '0);
+    u_ahb.add(ADDR_SOLVE, 1'b1, SOLVE_SLOT_3);
+    u_ahb.add(ADDR_STATUS, 1'b0, '0);
+    u_ahb.add(ADDR_STATUS, 1'b1, STATUS_PICTURE_DONE);
+    u_ahb.add(ADDR_STATUS, 1'b0, '0);
+    u_ahb.add(ADDR_STATUS, 1'b1, STATUS_SOLVE_IGNORED);
+    u_ahb.add(ADDR_STATUS, 1'b0, '0);
+    u_ahb.add(ADDR_SOLVE, 1'b1, SOLVE_SLOT_3);
+    u_ahb.add(ADDR_STATUS, 1'b0, '0);
+    u_ahb.run();
+    expected = '{STATUS_SOLVER_BUSY | STATUS_PICTURE_DONE | STATUS_SOLVE_IGNORED,
+                 STATUS_SOLVER_BUSY | STATUS_PICTURE_DONE,
+                 STATUS_SOLVER_BUSY | STATUS_PICTURE_DONE | STATUS_SOLVE_IGNORED,
+                 STATUS_SOLVER_BUSY | STATUS_SOLVE_IGNORED, STATUS_SOLVER_BUSY,
+                 STATUS_SOLVER_BUSY | STATUS_SOLVE_IGNORED};
+    for (int i = 0; i < 6; i++) begin
+      check(AHB, u_ahb.result(2 * i) == OKAY && u_ahb.result(2 * i + 1) == OKAY,
+            $sformatf("a1_status: back-to-back pair %0d without OKAY", i));
+      check(REGS, u_ahb.list_rdata[2 * i + 1] === expected[i],
+            $sformatf("a1_status: STATUS reads %h right after write %0d (%h to %h), expected %h",
+                      u_ahb.list_rdata[2 * i + 1], i, u_ahb.list_wdata[2 * i], u_ahb.list_addr[2 * i],
+                      expected[i]));
+    end
+
+    core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
+    wait_core_seen(20);
+    reg_expect(ADDR_STATUS, 32'h0, RESET, "a1_status: STATUS after a core reset");
+  endtask
+
   // Watchdog
   longint watchdog_cycles = 1000000;
   int     quiet_limit = 40000;
@@ -2107,6 +2231,7 @@
   endtask
 
   string test = "workload";
+  string then_test = "";
   int    seed = 1;
 
   initial begin
@@ -2148,6 +2273,15 @@
       "reset_both": test_reset_sweeps();
       default: ;
     endcase
+
+    // Revision tests, after a fresh reset
+    if ($value$plusargs("then=%s", then_test)) begin
+      start_up();
+      case (then_test)
+        "a1_status": test_a1_status();
+        default: fail(CASE, $sformatf("unknown test %s", then_test));
+      endcase
+    end
     repeat (16)
       @(posedge clk);
     finish_test();
