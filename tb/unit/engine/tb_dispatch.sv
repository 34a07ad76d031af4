// Unit test of the dispatch with ENGINES engines: acceptance timing, ties,
// drops, result order and back-pressure
`timescale 1ns / 1ps

module tb_dispatch;
  import wpe_pkg::*;
  import tb_engine_pkg::*;

  parameter int ENGINES = 4;

  typedef struct {
    pair_spec_t spec;
    int         ref0;
    int         ref1;
    int         ctx;
    int         first_block;
    int         size;
    int         last;
    int         tag;
    int         gap;
  } candidate_t;

  typedef struct {
    logic [63:0] data;
    int          completed_min;
    int          completed_max;
  } result_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Links
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [63:0] cand_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;

  // Weight table: entry k has delta 3k - 4, offset 5 - 2k, denominator 2
  logic [3:0][7:0] weight_delta;
  logic [3:0][7:0] weight_offset;
  logic [2:0]      log2_denom = 3'd2;

  for (genvar k = 0; k < 4; k++) begin : g_table
    assign weight_delta[k] = 8'(3 * k - 4);
    assign weight_offset[k] = 8'(5 - 2 * k);
  end

  // Dispatch to engines
  logic [ENGINES-1:0]             assign_valid;
  logic                           assign_ctx;
  logic [2:0]                     assign_order;
  logic [1:0][6:0]                assign_y;
  logic [1:0][3:0]                assign_column;
  logic [1:0][3:0]                assign_offset;
  logic                           assign_ctu_buf;
  logic [1:0]                     assign_bx;
  logic [1:0]                     assign_by;
  logic [1:0][8:0]                assign_weight;
  logic [10:0]                    assign_offset_sum;
  logic [2:0]                     assign_denom;
  logic [ENGINES-1:0][5:0]        engine_remaining;
  logic [ENGINES-1:0]             engine_reserved;
  logic [ENGINES-1:0][1:0]        engine_ctx_busy;
  logic [ENGINES-1:0]             engine_drop;
  logic [ENGINES-1:0]             engine_finish;
  logic [ENGINES-1:0][17:0]       engine_cost;
  logic [ENGINES-1:0]             engine_final_ctx;
  logic [ENGINES-1:0][2:0]        engine_final_order;
  logic [1:0][17:0]               threshold;

  // Engines to crossbar
  logic [ENGINES-1:0]             refuse = '0;
  logic [ENGINES-1:0]             req_valid;
  logic [ENGINES-1:0][1:0]        req_l0_valid;
  logic [ENGINES-1:0][1:0][2:0]   req_l0_bank;
  logic [ENGINES-1:0][1:0][7:0]   req_l0_addr;
  logic [ENGINES-1:0][3:0]        req_l0_offset;
  logic [ENGINES-1:0][1:0]        req_l1_valid;
  logic [ENGINES-1:0][1:0][2:0]   req_l1_bank;
  logic [ENGINES-1:0][1:0][7:0]   req_l1_addr;
  logic [ENGINES-1:0][3:0]        req_l1_offset;
  logic [ENGINES-1:0]             req_ctu_valid;
  logic [ENGINES-1:0][2:0]        req_ctu_macro;
  logic [ENGINES-1:0][5:0]        req_ctu_addr;
  logic [ENGINES-1:0]             grant;
  logic [ENGINES-1:0]             rd_valid;
  logic [ENGINES-1:0][79:0]       rd_l0;
  logic [ENGINES-1:0][79:0]       rd_l1;
  logic [ENGINES-1:0]             rd_ctu_valid;
  logic [ENGINES-1:0][159:0]      rd_ctu;

  wpe_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_rst_n         (rst_n),
    .scan_en            (1'b0),
    .cand_valid         (cand_valid),
    .cand_ready         (cand_ready),
    .cand_data          (cand_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .weight_delta       (weight_delta),
    .weight_offset      (weight_offset),
    .log2_denom         (log2_denom),
    .assign_valid       (assign_valid),
    .assign_ctx         (assign_ctx),
    .assign_order       (assign_order),
    .assign_y           (assign_y),
    .assign_column      (assign_column),
    .assign_offset      (assign_offset),
    .assign_ctu_buf     (assign_ctu_buf),
    .assign_bx          (assign_bx),
    .assign_by          (assign_by),
    .assign_weight      (assign_weight),
    .assign_offset_sum  (assign_offset_sum),
    .assign_denom       (assign_denom),
    .engine_remaining   (engine_remaining),
    .engine_reserved    (engine_reserved),
    .engine_ctx_busy    (engine_ctx_busy),
    .engine_finish      (engine_finish),
    .engine_cost        (engine_cost),
    .engine_final_ctx   (engine_final_ctx),
    .engine_final_order (engine_final_order),
    .threshold          (threshold)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    wpe_engine u_engine (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .assign_valid      (assign_valid[e]),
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
      .remaining         (engine_remaining[e]),
      .reserved          (engine_reserved[e]),
      .ctx_busy          (engine_ctx_busy[e]),
      .threshold         (threshold),
      .drop              (engine_drop[e]),
      .finish            (engine_finish[e]),
      .cost              (engine_cost[e]),
      .final_ctx         (engine_final_ctx[e]),
      .final_order       (engine_final_order[e]),
      .req_valid         (req_valid[e]),
      .req_l0_valid      (req_l0_valid[e]),
      .req_l0_bank       (req_l0_bank[e]),
      .req_l0_addr       (req_l0_addr[e]),
      .req_l0_offset     (req_l0_offset[e]),
      .req_l1_valid      (req_l1_valid[e]),
      .req_l1_bank       (req_l1_bank[e]),
      .req_l1_addr       (req_l1_addr[e]),
      .req_l1_offset     (req_l1_offset[e]),
      .req_ctu_valid     (req_ctu_valid[e]),
      .req_ctu_macro     (req_ctu_macro[e]),
      .req_ctu_addr      (req_ctu_addr[e]),
      .grant             (grant[e]),
      .rd_valid          (rd_valid[e]),
      .rd_l0             (rd_l0[e]),
      .rd_l1             (rd_l1[e]),
      .rd_ctu_valid      (rd_ctu_valid[e]),
      .rd_ctu            (rd_ctu[e])
    );
  end

  tb_xbar_model #(
    .ENGINES (ENGINES)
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

  // Reference: context best since first_block, earliest accepted on a tie
  int          best_cost[2] = '{262143, 262143};
  logic [33:0] best_pair[2] = '{'0, '0};
  result_t     expected[2][$];

  function automatic logic [33:0] pair_bits(candidate_t c);
    return {2'(c.ref1), 2'(c.ref0), 7'(c.spec.y1), 8'(c.spec.x1), 7'(c.spec.y0), 8'(c.spec.x0)};
  endfunction

  function automatic logic [63:0] cand_bits(candidate_t c);
    logic [63:0] d;
    d = '0;
    d[33:0] = pair_bits(c);
    d[F_CTU_BUF] = 1'(c.spec.ctu_buf);
    d[F_BX_LO +: 2] = 2'(c.spec.bx);
    d[F_BY_LO +: 2] = 2'(c.spec.by);
    d[F_SIZE_LO +: 3] = 3'(c.size);
    d[F_LAST] = 1'(c.last);
    d[F_FIRST_BLOCK] = 1'(c.first_block);
    d[F_CTX] = 1'(c.ctx);
    d[F_TAG_LO +: 8] = 8'(c.tag);
    return d;
  endfunction

  function automatic int cost_of(candidate_t c);
    running_t r;
    r = running_cost(c.spec);
    return r[31];
  endfunction

  // A round's candidates share ctx, block and first_block; the model result
  // and the allowed completed range follow the specification's rule
  candidate_t pending[$];
  int         next_tag = 1;

  task automatic add_round(candidate_t round[$], int ctx, int first_block, int gap);
    int         best_before;
    int         completed_min;
    int         completed_max;
    result_t    r;
    if (first_block) begin
      best_cost[ctx] = 262143;
      best_pair[ctx] = '0;
    end
    best_before = best_cost[ctx];
    foreach (round[i]) begin
      int c;
      round[i].ctx = ctx;
      round[i].first_block = first_block;
      round[i].size = round.size();
      round[i].last = i == round.size() - 1;
      round[i].tag = next_tag++;
      round[i].gap = i == 0 ? gap : 0;
      round[i].spec.delta0 = 3 * round[i].ref0 - 4;
      round[i].spec.delta1 = 3 * round[i].ref1 - 4;
      round[i].spec.offset0 = 5 - 2 * round[i].ref0;
      round[i].spec.offset1 = 5 - 2 * round[i].ref1;
      round[i].spec.denom = 2;
      c = cost_of(round[i]);
      if (c < best_cost[ctx]) begin
        best_cost[ctx] = c;
        best_pair[ctx] = pair_bits(round[i]);
      end
      pending.push_back(round[i]);
    end
    completed_min = 0;
    completed_max = 0;
    foreach (round[i]) begin
      int c;
      c = cost_of(round[i]);
      if (c <= best_cost[ctx]) completed_min++;
      if (c <= best_before) completed_max++;
    end
    r.data = {8'(round[round.size()-1].tag), 1'(ctx), 3'd0, 18'(best_cost[ctx]), best_pair[ctx]};
    r.completed_min = completed_min;
    r.completed_max = completed_max;
    expected[ctx].push_back(r);
  endtask

  // Candidate driver; accepted[n] is the acceptance cycle of candidate n
  int accepted[$];
  int offered = 0;

  initial begin
    @(posedge rst_n);
    forever begin
      candidate_t c;
      @(negedge clk);
      if (pending.size() == 0) continue;
      c = pending.pop_front();
      repeat (c.gap) @(negedge clk);
      cand_valid = 1'b1;
      cand_data = cand_bits(c);
      @(posedge clk);
      while (!cand_ready) @(posedge clk);
      offered++;
      #0.1;
      cand_valid = 1'b0;
      cand_data = 'x;
    end
  end

  always @(posedge clk) begin
    if (rst_n && cand_valid && cand_ready) accepted.push_back(cycle);
  end

  // Result checks, in order per context
  int presented[$];
  int results = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      result_t e;
      int      ctx;
      int      completed;
      ctx = int'(res_data[F_CTX]);
      completed = int'(res_data[F_COMPLETED_LO +: 3]);
      results++;
      presented.push_back(cycle);
      if (expected[ctx].size() == 0) begin
        $error("unexpected result %h", res_data);
        errors++;
      end else begin
        e = expected[ctx].pop_front();
        if ({res_data[63:55], res_data[51:0]} != {e.data[63:55], e.data[51:0]}) begin
          $error("context %0d result %h, expected %h", ctx, res_data, e.data);
          errors++;
        end
        if (completed < e.completed_min || completed > e.completed_max) begin
          $error("context %0d completed %0d outside %0d..%0d", ctx, completed, e.completed_min,
                 e.completed_max);
          errors++;
        end
      end
    end
  end

  // First cycle of res_valid for each new result
  int res_rise[$];
  logic res_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && res_valid && !res_seen) res_rise.push_back(cycle);
    res_seen <= res_valid && !res_ready ? 1'b1 : 1'b0;
  end

  task automatic expect_equal(string what, int got, int want);
    if (got != want) begin
      $error("%s: %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic wait_results(int count);
    while (results < count) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  function automatic candidate_t plain(int x0, int y0, int x1, int y1, int ref0 = 0, int ref1 = 1);
    candidate_t c;
    c.spec = plain_pair(x0, y0, x1, y1);
    c.ref0 = ref0;
    c.ref1 = ref1;
    return c;
  endfunction

  initial begin
    candidate_t round[$];
    int         base;
    int         base_results;

    fill_random(0, 1023);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Round of ENGINES from idle: accepted back to back, result within 44 + ENGINES
    round = {};
    for (int i = 0; i < ENGINES; i++) round.push_back(plain(10 + 7 * i, 20 + i, 40 + 3 * i, 30, i % 4, (i + 1) % 4));
    add_round(round, 0, 1, 0);
    wait_results(1);
    for (int i = 1; i < ENGINES; i++) expect_equal("back to back acceptance", accepted[i], accepted[0] + i);
    if (res_rise[0] - accepted[0] > 44 + ENGINES) begin
      $error("latency of a full round: %0d", res_rise[0] - accepted[0]);
      errors++;
    end
    $display("full round: accepted from %0d, result after %0d cycles", accepted[0], res_rise[0] - accepted[0]);

    // Equal costs everywhere, so nothing drops: rounds on alternating contexts
    // are accepted every 32 cycles, and each round's latency stays 44 + ENGINES
    fill_constant(0);
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 64; r++)
        for (int x = 0; x < 64; x++)
          ctu[b][r][x] = 100 + x;
    base = accepted.size();
    base_results = res_rise.size();
    for (int n = 0; n < 4; n++) begin
      round = {};
      for (int i = 0; i < ENGINES; i++) round.push_back(plain(8 * i + n, 50 + n, 100 - 8 * i, 60, i % 4, 3 - i % 4));
      add_round(round, n % 2, 1, 0);
    end
    wait_results(5);
    for (int n = 1; n < 4; n++)
      expect_equal("round start spacing", accepted[base + n * ENGINES] - accepted[base + (n - 1) * ENGINES], 32);
    for (int n = 0; n < 4; n++)
      expect_equal("round latency", res_rise[base_results + n] - accepted[base + n * ENGINES], 44 + ENGINES);
    $display("throughput: rounds %0d cycles apart", accepted[base + ENGINES] - accepted[base]);

    // Tie: engine 0 is held back so that the first accepted pair finishes last;
    // it must still be the result
    base = accepted.size();
    round = {};
    for (int i = 0; i < ENGINES; i++) round.push_back(plain(30 + i, 10, 60, 10 + i));
    add_round(round, 1, 1, 0);
    wait (accepted.size() == base + 1);
    @(negedge clk);
    refuse = ENGINES'(1);
    repeat (12) @(negedge clk);
    refuse = '0;
    wait_results(6);
    $display("tie: result from order 0 with engine 0 refused 12 cycles");

    // A context's next round waits for the previous result; a first candidate
    // that arrives fresh while a round is still being dispatched waits one cycle
    base = accepted.size();
    base_results = res_rise.size();
    round = {plain(1, 1, 2, 2)};
    add_round(round, 0, 1, 0);
    round = {plain(3, 3, 4, 4)};
    add_round(round, 0, 0, 0);
    wait_results(8);
    expect_equal("next round of a context", accepted[base + 1], res_rise[base_results]);
    base = accepted.size();
    round = {plain(5, 5, 6, 6)};
    add_round(round, 0, 1, 0);
    round = {plain(7, 7, 8, 8)};
    add_round(round, 1, 1, 0);
    wait_results(10);
    expect_equal("fresh round after a lone candidate", accepted[base + 1], accepted[base] + 2);
    $display("previous result rule: next round accepted with the result");

    // Drops: random pictures, a block's first round, then two rounds of
    // worse pairs that are dropped with nothing completed
    fill_random(0, 1023);
    round = {plain(20, 20, 20, 20), plain(21, 20, 20, 21)};
    add_round(round, 1, 1, 0);
    round = {plain(100, 90, 5, 3), plain(150, 11, 80, 70)};
    add_round(round, 1, 0, 3);
    round = {plain(120, 80, 15, 3)};
    add_round(round, 1, 0, 0);
    wait_results(13);
    $display("drops: results checked");

    // Back-pressure: with res_ready low, at most four results are owed
    res_ready = 1'b0;
    base = accepted.size();
    for (int n = 0; n < 5; n++) begin
      round = {plain(10 + n, 10, 30, 30 + n)};
      add_round(round, n % 2, 1, 0);
    end
    repeat (200) @(negedge clk);
    expect_equal("rounds accepted while results wait", accepted.size() - base, 4);
    res_ready = 1'b1;
    wait_results(18);
    expect_equal("rounds accepted in the end", accepted.size() - base, 5);
    $display("back-pressure: four results owed at most");

    if (errors == 0 && results == 18)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors, %0d results", errors, results);
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL: timeout with %0d results, %0d accepted, ready %b valid %b", results, accepted.size(), cand_ready, cand_valid);
    $finish;
  end

endmodule
