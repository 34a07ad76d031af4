// Unit test of one engine against the direct cost computation
`timescale 1ns / 1ps

module tb_engine;
  import wpe_pkg::*;
  import tb_engine_pkg::*;

  typedef struct {
    pair_spec_t spec;
    running_t   running;
    int         threshold;
    int         drop_position;
    int         ctx;
    int         order;
  } expect_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   checked = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Dispatch side
  logic                  assign_valid = 1'b0;
  logic                  assign_ctx;
  logic [2:0]            assign_order;
  logic [1:0][6:0]       assign_y;
  logic [1:0][3:0]       assign_column;
  logic [1:0][3:0]       assign_offset;
  logic                  assign_ctu_buf;
  logic [1:0]            assign_bx;
  logic [1:0]            assign_by;
  logic [1:0][8:0]       assign_weight;
  logic [10:0]           assign_offset_sum;
  logic [2:0]            assign_denom;
  logic [5:0]            remaining;
  logic                  reserved;
  logic [1:0]            ctx_busy;
  logic [1:0][17:0]      threshold = {18'h3ffff, 18'h3ffff};
  logic                  drop;
  logic                  finish;
  logic [17:0]           cost;
  logic                  final_ctx;
  logic [2:0]            final_order;

  // Crossbar side
  logic                  refuse = 1'b0;
  logic                  req_valid;
  logic [1:0]            req_l0_valid;
  logic [1:0][2:0]       req_l0_bank;
  logic [1:0][7:0]       req_l0_addr;
  logic [3:0]            req_l0_offset;
  logic [1:0]            req_l1_valid;
  logic [1:0][2:0]       req_l1_bank;
  logic [1:0][7:0]       req_l1_addr;
  logic [3:0]            req_l1_offset;
  logic                  req_ctu_valid;
  logic [2:0]            req_ctu_macro;
  logic [5:0]            req_ctu_addr;
  logic                  grant;
  logic                  rd_valid;
  logic [79:0]           rd_l0;
  logic [79:0]           rd_l1;
  logic                  rd_ctu_valid;
  logic [159:0]          rd_ctu;

  wpe_engine u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .assign_valid      (assign_valid),
    .assign_ctx        (assign_ctx),
    .assign_order      (assign_order),
    .assign_y          (assign_y),
    .assign_column     (assign_column),
    .assign_offset     (assign_offset),
    .assign_ctu_buf    (assign_ctu_buf),
    .assign_bx         (assign_bx),
    .assign_by         (assign_by),
    .assign_weight     (assign_weight),
    .assign_offset_sum (assign_offset_sum),
    .assign_denom      (assign_denom),
    .remaining         (remaining),
    .reserved          (reserved),
    .ctx_busy          (ctx_busy),
    .threshold         (threshold),
    .drop              (drop),
    .finish            (finish),
    .cost              (cost),
    .final_ctx         (final_ctx),
    .final_order       (final_order),
    .req_valid         (req_valid),
    .req_l0_valid      (req_l0_valid),
    .req_l0_bank       (req_l0_bank),
    .req_l0_addr       (req_l0_addr),
    .req_l0_offset     (req_l0_offset),
    .req_l1_valid      (req_l1_valid),
    .req_l1_bank       (req_l1_bank),
    .req_l1_addr       (req_l1_addr),
    .req_l1_offset     (req_l1_offset),
    .req_ctu_valid     (req_ctu_valid),
    .req_ctu_macro     (req_ctu_macro),
    .req_ctu_addr      (req_ctu_addr),
    .grant             (grant),
    .rd_valid          (rd_valid),
    .rd_l0             (rd_l0),
    .rd_l1             (rd_l1),
    .rd_ctu_valid      (rd_ctu_valid),
    .rd_ctu            (rd_ctu)
  );

  tb_xbar_model #(
    .ENGINES (1)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .refuse        (refuse),
    .req_valid     (req_valid),
    .req_l0_valid  (req_l0_valid),
    .req_l0_bank   (req_l0_bank),
    .req_l0_addr   (req_l0_addr),
    .req_l0_offset (req_l0_offset),
    .req_l1_valid  (req_l1_valid),
    .req_l1_bank   (req_l1_bank),
    .req_l1_addr   (req_l1_addr),
    .req_l1_offset (req_l1_offset),
    .req_ctu_valid (req_ctu_valid),
    .req_ctu_macro (req_ctu_macro),
    .req_ctu_addr  (req_ctu_addr),
    .grant         (grant),
    .rd_valid      (rd_valid),
    .rd_l0         (rd_l0),
    .rd_l1         (rd_l1),
    .rd_ctu_valid  (rd_ctu_valid),
    .rd_ctu        (rd_ctu)
  );

  // Grant cycle of every position, by pair tag
  int grant_at[2][32];
  int refuse_percent = 0;

  always @(posedge clk) begin
    if (rst_n && grant)
      grant_at[u_dut.tag_q][u_dut.position] = cycle;
  end

  always @(negedge clk) refuse <= ($urandom % 100) < refuse_percent;

  // Expected outcome of every assigned pair, in order
  expect_t expected[$];
  int      last_sent;

  task automatic send_pair(pair_spec_t p, int t, int ctx, int order);
    expect_t entry;
    entry.spec = p;
    entry.running = running_cost(p);
    entry.threshold = t;
    entry.drop_position = -1;
    for (int position = 0; position < 32; position++) begin
      if (entry.running[position] > t) begin
        entry.drop_position = position;
        break;
      end
    end
    entry.ctx = ctx;
    entry.order = order;
    @(negedge clk);
    expected.push_back(entry);
    last_sent = cycle;
    assign_valid <= 1'b1;
    assign_ctx <= 1'(ctx);
    assign_order <= 3'(order);
    assign_y <= {7'(p.y1), 7'(p.y0)};
    assign_column <= {4'(p.x1 / 12), 4'(p.x0 / 12)};
    assign_offset <= {4'(p.x1 % 12), 4'(p.x0 % 12)};
    assign_ctu_buf <= 1'(p.ctu_buf);
    assign_bx <= 2'(p.bx);
    assign_by <= 2'(p.by);
    assign_weight <= {9'((1 << p.denom) + p.delta1), 9'((1 << p.denom) + p.delta0)};
    assign_offset_sum <= 11'(4 * p.offset0 + 4 * p.offset1 + 1);
    assign_denom <= 3'(p.denom);
    threshold[ctx] <= 18'(t);
    @(negedge clk);
    assign_valid <= 1'b0;
  endtask

  // Outcome checks
  int last_done = 0;

  always @(posedge clk) begin
    if (rst_n && (drop || finish)) begin
      expect_t e;
      int      tag;
      int      position;
      e = expected.pop_front();
      tag = int'(u_dut.compare_tag_q);
      position = e.drop_position < 0 ? 31 : e.drop_position;
      checked++;
      if (finish != (e.drop_position < 0)) begin
        $error("pair %0d: finish %0b drop %0b, expected drop at %0d", checked, finish, drop, e.drop_position);
        errors++;
      end else if (finish && cost != 18'(e.running[31])) begin
        $error("pair %0d: cost %0d, expected %0d", checked, cost, e.running[31]);
        errors++;
      end else if (drop && cost != 18'(e.running[position])) begin
        $error("pair %0d: dropped with cost %0d, expected C%0d = %0d", checked, cost, position, e.running[position]);
        errors++;
      end else if (cycle != grant_at[tag][position] + 9) begin
        $error("pair %0d: outcome in cycle %0d, position %0d granted in %0d", checked, cycle, position,
               grant_at[tag][position]);
        errors++;
      end else if (final_ctx != 1'(e.ctx) || final_order != 3'(e.order)) begin
        $error("pair %0d: context %0d order %0d", checked, final_ctx, final_order);
        errors++;
      end
      last_done = cycle;
    end
  end

  // A dropped pair issues nothing after the compare: the engine is idle in the
  // next cycle or already requests position 0 of the waiting pair
  int drop_cycle = -100;

  always @(posedge clk) begin
    if (rst_n && drop && u_dut.compare_tag_q == u_dut.tag_q && req_valid)
      drop_cycle = cycle;
    if (rst_n && cycle == drop_cycle + 1 && (req_valid || remaining != 0)
        && !(req_valid && remaining == 6'd32 && u_dut.position == 5'd0)) begin
      $error("engine still busy with the dropped pair");
      errors++;
    end
  end

  task automatic wait_idle();
    while (expected.size() != 0 || reserved || req_valid)
      @(posedge clk);
    repeat (12) @(posedge clk);
  endtask

  function automatic void fill_extreme();
    for (int list = 0; list < 2; list++)
      for (int r = 0; r < 128; r++)
        for (int x = 0; x < 192; x++)
          window[list][r][x] = ($urandom % 3 == 0) ? 0 : ($urandom % 2 == 0) ? 1023 : $urandom % 1024;
  endfunction

  initial begin
    pair_spec_t a;
    pair_spec_t b;
    running_t   r;

    fill_random(0, 1023);
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Random pairs, no refusals, fixed latency
    for (int n = 0; n < 6; n++) begin
      a = random_pair();
      send_pair(a, 262143, n % 2, n % 4);
      wait (expected.size() == 0);
      if (last_done != last_sent + 42) begin
        $error("lone pair done in cycle %0d after assignment, expected 42", last_done - last_sent);
        errors++;
      end
      repeat (3) @(posedge clk);
    end
    $display("random pairs: %0d checked", checked);

    // Clipping at both ends
    fill_extreme();
    for (int n = 0; n < 4; n++) begin
      send_pair(random_pair(), 262143, 0, 0);
      wait_idle();
    end
    fill_random(0, 1023);
    $display("clipping: %0d checked", checked);

    // Random refusals
    refuse_percent = 30;
    for (int n = 0; n < 4; n++) begin
      send_pair(random_pair(), 262143, 1, n);
      wait_idle();
    end
    refuse_percent = 0;
    $display("refusals: %0d checked", checked);

    // Drops at several positions, at position 31, and a finish at exactly T
    a = random_pair();
    r = running_cost(a);
    foreach (r[p]) begin
      if (p == 0 || p == 7 || p == 22 || p == 30) begin
        send_pair(a, r[p] - 1, 0, 0);
        wait_idle();
      end
    end
    send_pair(a, r[31] - 1, 0, 0);
    wait_idle();
    send_pair(a, r[31], 0, 0);
    wait_idle();
    $display("drops: %0d checked", checked);

    // Back to back: the second pair waits in the next pair register
    a = random_pair();
    b = random_pair();
    send_pair(a, 262143, 0, 0);
    repeat (3) @(posedge clk);
    send_pair(b, 262143, 1, 1);
    wait_idle();
    if (grant_at[0][0] != grant_at[1][31] + 1 && grant_at[1][0] != grant_at[0][31] + 1) begin
      $error("second pair did not start right after the first");
      errors++;
    end

    // A drop with a pair waiting, and with refusals
    r = running_cost(a);
    send_pair(a, r[5] - 1, 0, 0);
    repeat (2) @(posedge clk);
    send_pair(b, 262143, 1, 1);
    wait_idle();
    if (grant_at[0][0] != grant_at[1][5] + 10 && grant_at[1][0] != grant_at[0][5] + 10) begin
      $error("waiting pair did not start ten cycles after the dropped position");
      errors++;
    end
    refuse_percent = 20;
    send_pair(a, r[12] - 1, 0, 0);
    repeat (2) @(posedge clk);
    send_pair(b, 262143, 1, 1);
    wait_idle();
    refuse_percent = 0;
    $display("back to back: %0d checked", checked);

    if (errors == 0 && checked == 26)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors, %0d pairs checked", errors, checked);
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL: timeout");
    $finish;
  end

endmodule
