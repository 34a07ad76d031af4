// Unit test of wpe_solver on hand-made region sums, and of wpe_limit_search on random keys
`timescale 1ns / 1ps

module tb_solver;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        solve_start = 1'b0;
  logic [3:0]  solve_mask = '0;
  logic [1:0]  stats_slot = '0;
  logic [7:0]  ratio_lo = 8'h30;
  logic [7:0]  ratio_hi = 8'h55;
  logic [9:0]  pic_w = 10'd60;
  logic [12:0] pic_h = 13'd34;
  logic [5:0]  reg_w = 6'd2;
  logic [8:0]  reg_h = 9'd2;
  logic        solver_busy;
  logic        solve_error;
  logic        weight_wr;
  logic [1:0]  weight_wr_index;
  logic [7:0]  weight_wr_delta;
  logic [7:0]  weight_wr_offset;
  logic        denom_wr;
  logic [2:0]  denom_wr_value;
  logic        dmax_wr;
  logic [1:0]  dmax_wr_index;
  logic [2:0]  dmax_wr_value;
  logic        sol_rd_req;
  logic [3:0]  sol_rd_macro;
  logic [7:0]  sol_rd_addr;
  logic        sol_rd_gnt;
  logic        sol_rd_valid = 1'b0;
  logic [61:0] sol_rd_data = '0;

  always #0.3367 clk = !clk;

  wpe_solver dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .solve_start      (solve_start),
    .solve_mask       (solve_mask),
    .stats_slot       (stats_slot),
    .ratio_lo         (ratio_lo),
    .ratio_hi         (ratio_hi),
    .pic_w            (pic_w),
    .pic_h            (pic_h),
    .reg_w            (reg_w),
    .reg_h            (reg_h),
    .solver_busy      (solver_busy),
    .solve_error      (solve_error),
    .weight_wr        (weight_wr),
    .weight_wr_index  (weight_wr_index),
    .weight_wr_delta  (weight_wr_delta),
    .weight_wr_offset (weight_wr_offset),
    .denom_wr         (denom_wr),
    .denom_wr_value   (denom_wr_value),
    .dmax_wr          (dmax_wr),
    .dmax_wr_index    (dmax_wr_index),
    .dmax_wr_value    (dmax_wr_value),
    .sol_rd_req       (sol_rd_req),
    .sol_rd_macro     (sol_rd_macro),
    .sol_rd_addr      (sol_rd_addr),
    .sol_rd_gnt       (sol_rd_gnt),
    .sol_rd_valid     (sol_rd_valid),
    .sol_rd_data      (sol_rd_data)
  );

  int errors = 0;

  task automatic step();
    @(posedge clk);
    #0.01;
  endtask

  // Stats macros as the read port sees them, granted at random
  logic [61:0] memory [12][256];
  logic        grant_ok = 1'b0;
  logic        pipe_valid = 1'b0;
  logic [61:0] pipe_data;

  assign sol_rd_gnt = sol_rd_req && grant_ok;

  always @(posedge clk) begin
    grant_ok <= $urandom_range(0, 2) != 0;
    pipe_valid <= sol_rd_gnt;
    pipe_data <= memory[sol_rd_macro][sol_rd_addr];
    sol_rd_valid <= pipe_valid;
    sol_rd_data <= pipe_data;
  end

  function automatic void set_region(int slot, int k, longint sum, longint squares);
    memory[3 * slot + k % 2][k / 2] = {squares[35:0], sum[25:0]};
  endfunction

  function automatic longint region_samples(int k);
    longint width;
    longint height;
    width = (k % 30 == 29) ? 8 * longint'(pic_w) - 232 * longint'(reg_w) : 8 * longint'(reg_w);
    height = (k / 30 == 16) ? longint'(pic_h) - 16 * longint'(reg_h) : longint'(reg_h);
    return width * height;
  endfunction

  // Regions of samples at two levels, a and b, with n_a of the region's samples at a
  function automatic void fill_region(int slot, int k, longint a, longint b, longint fraction_a);
    longint n;
    longint n_a;
    n = region_samples(k);
    n_a = n * fraction_a / 100;
    set_region(slot, k, n_a * a + (n - n_a) * b, n_a * a * a + (n - n_a) * b * b);
  endfunction

  // Reference computation of the solver's integer algorithm
  bit     exp_solved [4];
  bit     exp_error;
  int     exp_dmax [4];
  int     exp_denom;
  int     exp_delta [4];
  int     exp_offset [4];

  function automatic longint isqrt(longint x);
    longint r;
    r = 0;
    for (int b = 31; b >= 0; b--) begin
      longint t;
      t = r + (longint'(1) << b);
      if (t * t <= x) begin
        r = t;
      end
    end
    return r;
  endfunction

  function automatic void model(int mask, int cur, int lo, int hi);
    longint mc [4];
    longint mr [4];
    longint root [4];
    exp_error = 0;
    exp_denom = 7;
    for (int s = 0; s < 4; s++) begin
      longint m1c;
      longint m2c;
      longint m1r;
      longint m2r;
      longint n;
      longint ec;
      longint er;
      longint vc;
      longint vr;
      longint q;
      exp_solved[s] = 0;
      if (mask[s] && s != cur) begin
        m1c = 0;
        m2c = 0;
        m1r = 0;
        m2r = 0;
        n = 0;
        for (int k = 0; k < 510; k++) begin
          logic [61:0] wc;
          logic [61:0] wr;
          longint sc;
          longint sr;
          longint key;
          wc = memory[3 * cur + k % 2][k / 2];
          wr = memory[3 * s + k % 2][k / 2];
          sc = longint'(wc[25:0]);
          sr = longint'(wr[25:0]);
          key = (sr == 0) ? 255 : 64 * sc / sr;
          if (key > 255) key = 255;
          if (key >= lo && key <= hi) begin
            n += region_samples(k);
            m1c += sc;
            m2c += longint'(wc[61:26]);
            m1r += sr;
            m2r += longint'(wr[61:26]);
          end
        end
        if (n == 0) begin
          exp_error = 1;
        end else begin
          mc[s] = (m1c << 8) / n;
          mr[s] = (m1r << 8) / n;
          ec = (m2c << 16) / n;
          er = (m2r << 16) / n;
          vc = ec - mc[s] * mc[s];
          vr = er - mr[s] * mr[s];
          if (vc < 0) vc = 0;
          if (vr < 0) vr = 0;
          if (vr == 0) begin
            q = 65536;
          end else begin
            q = (vc << 16) / vr;
            if (q > 1048575) q = 1048575;
          end
          root[s] = isqrt(q << 16);
          exp_dmax[s] = 0;
          for (int d = 7; d >= 0; d--) begin
            longint w;
            w = ((root[s] << d) + 32768) >> 16;
            if (w - (1 << d) >= -128 && w - (1 << d) <= 127) begin
              exp_dmax[s] = d;
              break;
            end
          end
          exp_solved[s] = 1;
          if (exp_dmax[s] < exp_denom) exp_denom = exp_dmax[s];
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (exp_solved[s]) begin
        longint w;
        longint onum;
        longint o;
        w = ((root[s] << exp_denom) + 32768) >> 16;
        exp_delta[s] = int'(w - (1 << exp_denom));
        onum = (mc[s] << exp_denom) - w * mr[s];
        o = (onum + (longint'(1) << (exp_denom + 9))) >>> (exp_denom + 10);
        if (o > 127) o = 127;
        if (o < -128) o = -128;
        exp_offset[s] = int'(o);
      end
    end
  endfunction

  // Results seen at the outputs
  bit got_weight [4];
  int got_delta [4];
  int got_offset [4];
  bit got_dmax [4];
  int got_dmax_value [4];
  int got_denom_writes;
  int got_denom;

  always @(posedge clk) begin
    if (rst_n && weight_wr) begin
      got_weight[weight_wr_index] <= 1;
      got_delta[weight_wr_index] <= int'($signed(weight_wr_delta));
      got_offset[weight_wr_index] <= int'($signed(weight_wr_offset));
    end
    if (rst_n && dmax_wr) begin
      got_dmax[dmax_wr_index] <= 1;
      got_dmax_value[dmax_wr_index] <= int'(dmax_wr_value);
    end
    if (rst_n && denom_wr) begin
      got_denom_writes <= got_denom_writes + 1;
      got_denom <= int'(denom_wr_value);
    end
  end

  task automatic run_solve(string name, int mask, int cur);
    int cycles;
    for (int s = 0; s < 4; s++) begin
      got_weight[s] = 0;
      got_dmax[s] = 0;
    end
    got_denom_writes = 0;
    model(mask, cur, int'(ratio_lo), int'(ratio_hi));
    solve_mask = 4'(mask);
    stats_slot = 2'(cur);
    solve_start = 1'b1;
    step();
    solve_start = 1'b0;
    step();
    // A second start while busy is ignored
    solve_start = 1'b1;
    step();
    solve_start = 1'b0;
    cycles = 0;
    while (solver_busy) begin
      step();
      cycles++;
      if (cycles > 400000) begin
        $error("%s: solver still busy", name);
        break;
      end
    end
    step();
    $display("%s: %0d cycles, error %0d, denominator %0d", name, cycles, solve_error, got_denom);
    if (solve_error !== exp_error) begin
      $error("%s: solve_error %0d, expected %0d", name, solve_error, exp_error);
      errors++;
    end
    for (int s = 0; s < 4; s++) begin
      if (got_weight[s] != exp_solved[s] || !got_dmax[s]) begin
        $error("%s: slot %0d weight written %0d, dmax written %0d, expected %0d 1", name, s,
               got_weight[s], got_dmax[s], exp_solved[s]);
        errors++;
      end else if (!exp_solved[s] && got_dmax_value[s] != 0) begin
        $error("%s: slot %0d not solved, dmax %0d", name, s, got_dmax_value[s]);
        errors++;
      end else if (exp_solved[s]) begin
        $display("  slot %0d: dmax %0d delta %0d offset %0d", s, got_dmax_value[s], got_delta[s], got_offset[s]);
        if (got_dmax_value[s] != exp_dmax[s] || got_delta[s] != exp_delta[s] || got_offset[s] != exp_offset[s]) begin
          $error("%s: slot %0d dmax %0d delta %0d offset %0d, expected %0d %0d %0d", name, s,
                 got_dmax_value[s], got_delta[s], got_offset[s], exp_dmax[s], exp_delta[s], exp_offset[s]);
          errors++;
        end
      end
    end
    if (exp_solved.sum() with (int'(item)) != 0) begin
      if (got_denom_writes != 1 || got_denom != exp_denom) begin
        $error("%s: %0d denominator writes of %0d, expected one of %0d", name, got_denom_writes, got_denom, exp_denom);
        errors++;
      end
    end else if (got_denom_writes != 0) begin
      $error("%s: denominator written with no slot solved", name);
      errors++;
    end
  endtask

  // Between-limits search on its own
  logic       ls_key_valid = 1'b0;
  logic [7:0] ls_key = '0;
  logic       ls_start = 1'b0;
  logic [7:0] ls_lower = '0;
  logic [7:0] ls_upper = '0;
  logic       ls_done;
  logic [29:0] ls_hit;

  wpe_limit_search u_search (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .key_valid (ls_key_valid),
    .key       (ls_key),
    .start     (ls_start),
    .lower     (ls_lower),
    .upper     (ls_upper),
    .done      (ls_done),
    .hit       (ls_hit)
  );

  task automatic search_check(int rounds);
    for (int round = 0; round < rounds; round++) begin
      logic [7:0]  keys [30];
      logic [29:0] expect_hit;
      ls_lower = 8'($urandom_range(0, 255));
      ls_upper = 8'($urandom_range(0, 255));
      if (round % 4 == 0 && ls_lower > ls_upper) begin
        {ls_lower, ls_upper} = {ls_upper, ls_lower};
      end
      for (int w = 0; w < 30; w++) begin
        case ($urandom_range(0, 3))
          0: keys[w] = ls_lower;
          1: keys[w] = ls_upper;
          default: keys[w] = 8'($urandom_range(0, 255));
        endcase
        expect_hit[w] = keys[w] >= ls_lower && keys[w] <= ls_upper;
        ls_key_valid = 1'b1;
        ls_key = keys[w];
        step();
      end
      ls_key_valid = 1'b0;
      ls_start = 1'b1;
      step();
      ls_start = 1'b0;
      while (!ls_done) begin
        step();
      end
      if (ls_hit !== expect_hit) begin
        $error("limit search: lower %0d upper %0d hit %b expected %b", ls_lower, ls_upper, ls_hit, expect_hit);
        errors++;
      end
    end
    $display("limit search: %0d rounds checked", rounds);
  endtask

  initial begin
    repeat (4) step();
    rst_n = 1'b1;
    step();

    search_check(500);

    // Flat regions: reference at 400, current at 500, so the weight is 1 and the offset +100 samples
    for (int k = 0; k < 510; k++) begin
      fill_region(0, k, 500, 500, 100);
      fill_region(1, k, 400, 400, 100);
    end
    run_solve("flat", 4'b0011, 0);
    if (got_denom != 7 || got_delta[1] != 0 || got_offset[1] != 25) begin
      $error("flat: denominator %0d delta %0d offset %0d, expected 7 0 25", got_denom, got_delta[1], got_offset[1]);
      errors++;
    end

    // Half the samples at 300 and half at 500 in the reference, 350 and 650 in the current picture:
    // sigma ratio 1.5, so w = 192 at D = 7 (delta 64) and offset (500 - 1.5 * 400) / 4 = -25.
    // Outlier regions (dark current, empty reference) must not count.
    for (int k = 0; k < 510; k++) begin
      fill_region(2, k, 350, 650, 50);
      fill_region(3, k, 300, 500, 50);
    end
    for (int k = 0; k < 510; k += 7) begin
      fill_region(2, k, 10, 10, 100);
    end
    for (int k = 3; k < 510; k += 11) begin
      set_region(3, k, 0, 0);
    end
    run_solve("contrast", 4'b1100, 2);
    if (got_denom != 7 || got_delta[3] != 64 || got_offset[3] != -25) begin
      $error("contrast: denominator %0d delta %0d offset %0d, expected 7 64 -25", got_denom, got_delta[3], got_offset[3]);
      errors++;
    end

    // No region between the limits
    ratio_lo = 8'h60;
    ratio_hi = 8'h20;
    run_solve("empty", 4'b0010, 0);
    ratio_lo = 8'h30;
    ratio_hi = 8'h55;

    // Sigma ratios 1.5, 5 (the variance ratio saturates) and 2.5: denominators 7, 5 and 6, so D = 5
    for (int k = 0; k < 510; k++) begin
      fill_region(0, k, 200, 800, 50);
      fill_region(1, k, 300, 700, 50);
      fill_region(2, k, 440, 560, 50);
      fill_region(3, k, 380, 620, 50);
    end
    run_solve("denominators", 4'b1111, 0);
    if (got_denom != 5 || got_dmax_value[1] != 7 || got_dmax_value[2] != 5 || got_dmax_value[3] != 6) begin
      $error("denominators: D %0d, Dmax %0d %0d %0d, expected 5, 7 5 6", got_denom,
             got_dmax_value[1], got_dmax_value[2], got_dmax_value[3]);
      errors++;
    end

    // Offsets beyond the 8-bit range, a flat reference (ratio taken as 1) and a flat current picture
    ratio_lo = 8'h00;
    ratio_hi = 8'hff;
    for (int k = 0; k < 510; k++) begin
      fill_region(0, k, 200, 800, 50);
      fill_region(1, k, 1000, 1000, 100);
      fill_region(2, k, 100, 100, 100);
      fill_region(3, k, 50, 150, 50);
    end
    run_solve("clip high", 4'b1100, 1);
    if (got_offset[2] != 127 || got_offset[3] != 127 || got_delta[3] != -128) begin
      $error("clip high: offsets %0d %0d delta %0d, expected 127 127 -128", got_offset[2], got_offset[3], got_delta[3]);
      errors++;
    end
    run_solve("clip low", 4'b0010, 2);
    if (got_offset[1] != -128) begin
      $error("clip low: offset %0d, expected -128", got_offset[1]);
      errors++;
    end
    run_solve("flat reference", 4'b0010, 0);
    ratio_lo = 8'h30;
    ratio_hi = 8'h55;

    // One reference with no usable region and two that solve
    pic_w = 10'd120;
    pic_h = 13'd544;
    reg_w = 6'd4;
    reg_h = 9'd32;
    for (int k = 0; k < 510; k++) begin
      longint a;
      longint b;
      a = $urandom_range(100, 900);
      b = $urandom_range(100, 900);
      fill_region(1, k, a, b, 30);
      fill_region(0, k, a * 9 / 10 + 20, b * 9 / 10 + 20, 30);
      fill_region(2, k, a * 2 / 3 + 300, b * 2 / 3 + 300, 30);
      set_region(3, k, 0, 0);
    end
    for (int k = 0; k < 510; k += 5) begin
      fill_region(0, k, 1000, 1000, 100);
    end
    run_solve("three", 4'b1111, 1);

    // Ragged last column (8 samples) and last row (5 lines), wide limits, random regions
    pic_w = 10'd59;
    pic_h = 13'd37;
    reg_w = 6'd2;
    reg_h = 9'd2;
    ratio_lo = 8'h00;
    ratio_hi = 8'hff;
    for (int k = 0; k < 510; k++) begin
      for (int s = 0; s < 4; s++) begin
        fill_region(s, k, $urandom_range(0, 1023), $urandom_range(0, 1023), $urandom_range(0, 100));
      end
    end
    run_solve("random", 4'b1101, 2);
    ratio_lo = 8'h38;
    ratio_hi = 8'h48;
    run_solve("random narrow", 4'b1011, 2);

    if (errors == 0) begin
      $display("PASS tb_solver");
    end else begin
      $display("FAIL tb_solver: %0d errors", errors);
    end
    $finish;
  end

endmodule
