// Top-level testbench of wpe
module wpe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wpe_tb_pkg::*;

  localparam int ENGINES = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_HSTAT = 12'h004;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h100;
  localparam logic [11:0] ADDR_REGION = 12'h104;
  localparam logic [11:0] ADDR_STATS_SLOT = 12'h108;
  localparam logic [11:0] ADDR_STATUS = 12'h10C;
  localparam logic [11:0] ADDR_RATIO = 12'h110;
  localparam logic [11:0] ADDR_SOLVE = 12'h114;
  localparam logic [11:0] ADDR_DENOM = 12'h118;
  localparam logic [11:0] ADDR_WEIGHT0 = 12'h120;
  localparam logic [11:0] ADDR_STATS_ADDR = 12'h130;
  localparam logic [11:0] ADDR_STATS_LO = 12'h134;
  localparam logic [11:0] ADDR_STATS_HI = 12'h138;
  localparam logic [11:0] ADDR_DMAX = 12'h13C;
  localparam logic [31:0] ID_VALUE = 32'h5750_4501;
  localparam logic [31:0] RATIO_RESET = 32'h0000_5530;

  localparam logic [31:0] STATUS_STATS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_SOLVER_BUSY = 32'h2;
  localparam logic [31:0] STATUS_PICTURE_DONE = 32'h8;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam logic [2:0] BYTE = 3'b000;
  localparam logic [2:0] HALF = 3'b001;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic [2:0] DOUBLE = 3'b011;

  // Limits from the interface specification
  localparam int CORE_ACCESS_WAITS = 16;
  localparam int HSTAT_DELAY = 8;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 4;

  // Case file capacities, entry 0 holds the count
  localparam int AHB_DEPTH = 256;
  localparam int WIN_DEPTH = 8192;
  localparam int CAND_DEPTH = 2048;
  localparam int ROUND_DEPTH = 1024;
  localparam int PIC_DEPTH = 131072;
  localparam int STATS_DEPTH = 4096;
  localparam int WORDS = 4608;

  // Clocks and resets
  real  period_ns = 0.6734;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk starts at an odd offset so that its edges drift across clk
  initial begin
    #0.913;
    forever #1.25 hclk = ~hclk;
  end

  // Ports
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [63:0]  cand_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         pic_valid = 1'b0;
  logic         pic_ready;
  logic         pic_sof = 1'b0;
  logic [79:0]  pic_data = '0;
  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [1:0]   win_dest = '0;
  logic [10:0]  win_addr = '0;
  logic [127:0] win_data = '0;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  wpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pic_valid     (pic_valid),
    .pic_ready     (pic_ready),
    .pic_sof       (pic_sof),
    .pic_data      (pic_data),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_dest      (win_dest),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wpe_tb_ahb_master u_ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hburst  (ahb_hburst),
    .hprot   (ahb_hprot),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  wpe_tb_monitor #(.ENGINES(ENGINES)) u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pic_valid     (pic_valid),
    .pic_ready     (pic_ready),
    .pic_sof       (pic_sof),
    .pic_data      (pic_data),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_dest      (win_dest),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_mode     (scan_mode),
    .scan_out      (scan_out)
  );

  function automatic void fail(input int group, input string message);
    check_log::fail(group, message);
  endfunction

  function automatic void check(input int group, input bit ok, input string message);
    check_log::check(group, ok, message);
  endfunction

  // Repeatable random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    if (limit <= 1)
      return 0;
    return int'(random_state % limit);
  endfunction

  // Cycle count and progress
  longint cycle = 0;
  int     quiet_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((cand_valid && cand_ready) || (res_valid && res_ready) || (pic_valid && pic_ready)
        || (win_valid && win_ready) || ahb_htrans[1] || rst_n !== 1'b1 || hresetn !== 1'b1)
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;
  end

  // Case files
  logic [43:0]  ahb_mem [AHB_DEPTH];
  logic [143:0] win_mem [WIN_DEPTH];
  logic [79:0]  cand_mem [CAND_DEPTH];
  logic [95:0]  res_mem [CAND_DEPTH];
  logic [31:0]  timing_mem [CAND_DEPTH];
  logic [43:0]  regs_mem [AHB_DEPTH];
  logic [47:0]  solve_mem [AHB_DEPTH];
  logic [43:0]  picreg_mem [AHB_DEPTH];
  logic [83:0]  pic_mem [PIC_DEPTH];
  logic [79:0]  stats_mem [STATS_DEPTH];
  int ahb_count = 0;
  int win_count = 0;
  int cand_count = 0;
  int res_count = 0;
  int timing_count = 0;
  int regs_count = 0;
  int solve_count = 0;
  int picreg_count = 0;
  int pic_count = 0;
  int stats_count = 0;

  function automatic int entry_count(input logic [143:0] first, input int width, input int depth,
                                     input string path, input bit required);
    return check_log::entry_count(first, width, depth, path, required);
  endfunction

  task automatic load_writes(input string name);
    string path;

    path = {"tests/cases/", name, "/ahb.hex"};
    ahb_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, ahb_mem);
    ahb_count = entry_count(144'(ahb_mem[0]), 44, AHB_DEPTH, path, 1'b0);
  endtask

  task automatic load_candidates(input string name);
    string path;

    path = {"tests/cases/", name, "/win.hex"};
    win_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, win_mem);
    win_count = entry_count(144'(win_mem[0]), 144, WIN_DEPTH, path, 1'b1);
    path = {"tests/cases/", name, "/cand.hex"};
    cand_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, cand_mem);
    cand_count = entry_count(144'(cand_mem[0]), 80, CAND_DEPTH, path, 1'b1);
    path = {"tests/cases/", name, "/res.hex"};
    res_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, res_mem);
    res_count = entry_count(144'(res_mem[0]), 96, CAND_DEPTH, path, 1'b1);
    path = {"tests/cases/", name, "/timing.hex"};
    timing_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, timing_mem);
    timing_count = entry_count(144'(timing_mem[0]), 32, CAND_DEPTH, path, 1'b1);
    check(CASE, timing_count == cand_count, $sformatf("%s: timing.hex has %0d entries for %0d candidates",
                                                      name, timing_count, cand_count));
    plan_rounds();
  endtask

  task automatic load_expected(input string name);
    string path;

    path = {"tests/cases/", name, "/regs.hex"};
    regs_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, regs_mem);
    regs_count = entry_count(144'(regs_mem[0]), 44, AHB_DEPTH, path, 1'b0);
    path = {"tests/cases/", name, "/solve.hex"};
    solve_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, solve_mem);
    solve_count = entry_count(144'(solve_mem[0]), 48, AHB_DEPTH, path, 1'b0);
  endtask

  task automatic load_pictures(input string name, input bit required);
    string path;

    path = {"tests/cases/", name, "/pic.hex"};
    pic_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, pic_mem);
    pic_count = entry_count(144'(pic_mem[0]), 84, PIC_DEPTH, path, required);
    path = {"tests/cases/", name, "/picreg.hex"};
    picreg_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, picreg_mem);
    picreg_count = entry_count(144'(picreg_mem[0]), 44, AHB_DEPTH, path, required);
    path = {"tests/cases/", name, "/stats.hex"};
    stats_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, stats_mem);
    stats_count = entry_count(144'(stats_mem[0]), 80, STATS_DEPTH, path, required);
  endtask

  // Rounds by context, in link order
  int round_first [2][ROUND_DEPTH];
  int round_last [2][ROUND_DEPTH];
  int round_total [2];
  int expect_entry [2][ROUND_DEPTH];
  int expect_total [2];
  longint accept_cycle [CAND_DEPTH];
  longint present_cycle [2][ROUND_DEPTH];
  int     completed_seen [2][ROUND_DEPTH];

  task automatic plan_rounds();
    int ctx;
    int first;

    round_total = '{0, 0};
    expect_total = '{0, 0};
    first = 0;
    for (int i = 0; i < cand_count; i++) begin
      if (cand_mem[1 + i][42]) begin
        ctx = int'(cand_mem[1 + i][55]);
        round_first[ctx][round_total[ctx]] = first;
        round_last[ctx][round_total[ctx]] = i;
        round_total[ctx]++;
        first = i + 1;
      end
    end
    for (int i = 0; i < res_count; i++) begin
      ctx = int'(res_mem[1 + i][55]);
      expect_entry[ctx][expect_total[ctx]] = 1 + i;
      expect_total[ctx]++;
    end
    check(CASE, first == cand_count, "cand.hex ends inside a round");
    for (int c = 0; c < 2; c++)
      check(CASE, round_total[c] == expect_total[c],
            $sformatf("context %0d has %0d rounds but %0d results", c, round_total[c], expect_total[c]));
  endtask

  // Link drivers
  // Inputs change on the falling edge, away from the rising edge at which the block
  // samples them. A core reset sets links_abort, and every driver then drops valid.
  int cand_gap_max = 0;
  int win_gap_max = 0;
  int pic_gap_max = 0;
  int res_stall_percent = 0;
  int cand_sent = 0;
  int win_sent = 0;
  int pic_sent = 0;
  bit links_abort = 1'b0;

  // Results, compared per context in order
  bit     replay_on = 1'b0;
  int     replay_count = 0;
  logic [63:0] replay_data;
  bit     results_on = 1'b0;
  int     result_seen [2] = '{0, 0};
  int     result_stray = 0;
  bit     presented = 1'b0;
  longint presented_at = 0;

  function automatic string pair_text(input logic [63:0] data);
    return $sformatf("(%0d,%0d)(%0d,%0d) ref %0d/%0d cost %0d completed %0d ctx %0d tag %0d",
                     data[7:0], data[14:8], data[22:15], data[29:23], data[31:30], data[33:32],
                     data[51:34], data[54:52], data[55], data[63:56]);
  endfunction

  function automatic void check_result(input logic [63:0] data, input longint at);
    logic [63:0] mask;
    logic [95:0] entry;
    int          ctx;
    int          index;
    int          completed;

    mask = ~(64'h7 << 52);
    ctx = int'(data[55]);
    index = result_seen[ctx];
    if (replay_on) begin
      replay_data = data;
      replay_count++;
      return;
    end
    if (!results_on || index >= expect_total[ctx]) begin
      result_stray++;
      fail(RESULTS, $sformatf("unexpected result %s", pair_text(data)));
      return;
    end
    entry = res_mem[expect_entry[ctx][index]];
    completed = int'(data[54:52]);
    if ((data & mask) !== (entry[63:0] & mask))
      fail(RESULTS, $sformatf("context %0d result %0d: got %s, expected %s", ctx, index,
                              pair_text(data), pair_text(entry[63:0])));
    else if (completed < int'(entry[79:64]) || completed > int'(entry[95:80]))
      fail(RESULTS, $sformatf("context %0d result %0d: completed %0d outside %0d..%0d", ctx, index,
                              completed, entry[79:64], entry[95:80]));
    else
      check_log::pass(RESULTS);
    present_cycle[ctx][index] = at;
    completed_seen[ctx][index] = completed;
    result_seen[ctx]++;
  endfunction

  // A result taken at the first edges after rst_n falls has left the block, so it is checked
  // like any other. res_valid falls without a transfer only in reset.
  always @(posedge clk) begin
    if (res_valid === 1'b1 && !presented) begin
      presented = 1'b1;
      presented_at = cycle;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      presented = 1'b0;
      check_result(res_data, presented_at);
    end else if (res_valid !== 1'b1) begin
      presented = 1'b0;
    end
  end

  // Link transfers after rst_n falls, bit n - 1 for edge n and bit 15 for every later edge
  int          fall_edges = 0;
  logic [15:0] fall_bit;
  logic [15:0] cand_taken_low = '0;
  logic [15:0] res_taken_low = '0;
  logic [15:0] pic_taken_low = '0;
  logic [15:0] win_taken_low = '0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (fall_edges == 0) begin
        cand_taken_low = '0;
        res_taken_low = '0;
        pic_taken_low = '0;
        win_taken_low = '0;
      end
      fall_bit = 16'h1 << (fall_edges < 15 ? fall_edges : 15);
      if (cand_valid === 1'b1 && cand_ready === 1'b1)
        cand_taken_low |= fall_bit;
      if (res_valid === 1'b1 && res_ready === 1'b1)
        res_taken_low |= fall_bit;
      if (pic_valid === 1'b1 && pic_ready === 1'b1)
        pic_taken_low |= fall_bit;
      if (win_valid === 1'b1 && win_ready === 1'b1)
        win_taken_low |= fall_bit;
      fall_edges++;
    end else begin
      fall_edges = 0;
    end
  end

  function automatic bit results_complete();
    return result_seen[0] >= expect_total[0] && result_seen[1] >= expect_total[1];
  endfunction

  task automatic wait_results(input int limit);
    int waited;

    waited = 0;
    while (!results_complete() && waited < limit && !links_abort) begin
      @(posedge clk);
      waited++;
    end
    if (!links_abort)
      check(RESULTS, results_complete(),
            $sformatf("results missing after %0d cycles: context 0 %0d of %0d, context 1 %0d of %0d", limit,
                      result_seen[0], expect_total[0], result_seen[1], expect_total[1]));
  endtask

  // Acceptance and presentation cycles against the model, relative to the first acceptance.
  // Results of the two contexts ready in one cycle may leave in either order. With the
  // model's timing the completed count is exact too.
  task automatic check_case_timing(input string name);
    longint base;
    longint model [2][ROUND_DEPTH];
    longint seen [2][ROUND_DEPTH];
    int     late;
    bit     swapped;

    base = accept_cycle[0];
    late = 0;
    for (int i = 0; i < cand_count; i++)
      if (accept_cycle[i] - base != longint'(timing_mem[1 + i][15:0])) begin
        late++;
        if (late <= 4)
          fail(TIMING, $sformatf("%s: candidate %0d accepted in cycle %0d, the model accepts it in %0d",
                                 name, i, accept_cycle[i] - base, timing_mem[1 + i][15:0]));
      end else begin
        check_log::pass(TIMING);
      end
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < result_seen[c]; r++) begin
        model[c][r] = longint'(timing_mem[1 + round_first[c][r]][31:16]);
        seen[c][r] = present_cycle[c][r] - base;
      end
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < result_seen[c]; r++) begin
        swapped = 1'b0;
        for (int s = 0; s < result_seen[1 - c]; s++)
          if (model[1 - c][s] == seen[c][r] && seen[1 - c][s] == model[c][r])
            swapped = 1'b1;
        check(TIMING, seen[c][r] == model[c][r] || swapped,
              $sformatf("%s: context %0d result %0d presented in cycle %0d, the model presents it in %0d",
                        name, c, r, seen[c][r], model[c][r]));
        check(TIMING, completed_seen[c][r] == int'(res_mem[expect_entry[c][r]][54:52]),
              $sformatf("%s: context %0d result %0d completed %0d pairs, the model's timing completes %0d",
                        name, c, r, completed_seen[c][r], res_mem[expect_entry[c][r]][54:52]));
      end
  endtask

  // Latency over rounds accepted on consecutive cycles
  function automatic int largest_latency(output int rounds);
    int     latency;
    int     first;
    int     last;
    longint span;

    latency = 0;
    rounds = 0;
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < result_seen[c]; r++) begin
        first = round_first[c][r];
        last = round_last[c][r];
        span = accept_cycle[last] - accept_cycle[first];
        if (span != longint'(last) - longint'(first))
          continue;
        rounds++;
        if (present_cycle[c][r] - accept_cycle[first] > longint'(latency))
          latency = int'(present_cycle[c][r] - accept_cycle[first]);
      end
    return latency;
  endfunction

  // Each step starts on a falling edge, so back-to-back transfers keep valid high
  task automatic send_candidates();
    int gap;

    @(negedge clk);
    for (int i = 0; i < cand_count && !links_abort; i++) begin
      gap = int'(cand_mem[1 + i][79:64]) + random_below(cand_gap_max + 1);
      if (gap > 0) begin
        cand_valid = 1'b0;
        repeat (gap)
          @(negedge clk);
      end
      cand_valid = 1'b1;
      cand_data = cand_mem[1 + i][63:0];
      do
        @(posedge clk);
      while (cand_ready !== 1'b1 && !links_abort);
      accept_cycle[i] = cycle;
      if (!links_abort)
        cand_sent = i + 1;
      @(negedge clk);
    end
    cand_valid = 1'b0;
  endtask

  // Beats are sent in the order of win_order, scrambled data where asked
  int  win_order [WIN_DEPTH];
  int  win_order_count = 0;

  task automatic order_all_beats();
    for (int i = 0; i < win_count; i++)
      win_order[i] = i;
    win_order_count = win_count;
  endtask

  task automatic send_window(input bit scramble);
    int index;
    int gap;

    win_sent = 0;
    @(negedge clk);
    for (int i = 0; i < win_order_count && !links_abort; i++) begin
      gap = random_below(win_gap_max + 1);
      if (gap > 0) begin
        win_valid = 1'b0;
        repeat (gap)
          @(negedge clk);
      end
      index = win_order[i];
      win_valid = 1'b1;
      win_dest = win_mem[1 + index][140:139];
      win_addr = win_mem[1 + index][138:128];
      win_data = scramble ? ~win_mem[1 + index][127:0] : win_mem[1 + index][127:0];
      do
        @(posedge clk);
      while (win_ready !== 1'b1 && !links_abort);
      if (!links_abort)
        win_sent = i + 1;
      @(negedge clk);
    end
    win_valid = 1'b0;
    // the last words land a few cycles after their transfer
    repeat (16)
      @(posedge clk);
  endtask

  task automatic send_pictures(input bit switch_slots, input int count = -1);
    int picture;
    int gap;

    picture = 0;
    pic_sent = 0;
    if (count < 0)
      count = pic_count;
    @(negedge clk);
    for (int i = 0; i < count && !links_abort; i++) begin
      if (pic_mem[1 + i][80] && switch_slots) begin
        pic_valid = 1'b0;
        if (picture > 0)
          wait_status_clear(STATUS_STATS_BUSY, 4000, "statistics");
        if (picture < picreg_count)
          reg_write(picreg_mem[1 + picture][43:32],
                    picture_slot < 0 ? picreg_mem[1 + picture][31:0] : 32'(picture_slot));
        picture++;
        @(negedge clk);
      end
      gap = random_below(pic_gap_max + 1);
      if (gap > 0) begin
        pic_valid = 1'b0;
        repeat (gap)
          @(negedge clk);
      end
      pic_valid = 1'b1;
      pic_sof = pic_mem[1 + i][80];
      pic_data = pic_mem[1 + i][79:0];
      do
        @(posedge clk);
      while (pic_ready !== 1'b1 && !links_abort);
      if (!links_abort)
        pic_sent = i + 1;
      @(negedge clk);
    end
    pic_valid = 1'b0;
    pic_sof = 1'b0;
  endtask

  // res_ready can first be held low for res_fill_cycles, long enough for the result queue to
  // fill. The queue then holds four results, which leave on consecutive cycles.
  int res_fill_cycles = 0;

  task automatic drive_res_ready();
    int taken;

    if (res_fill_cycles > 0) begin
      res_ready = 1'b0;
      repeat (res_fill_cycles)
        @(negedge clk);
      res_ready = 1'b1;
      taken = 0;
      @(posedge clk);
      while (res_valid === 1'b1 && taken < 8 && !links_abort) begin
        taken++;
        @(posedge clk);
      end
      check(RESULTS, taken == 4, $sformatf("%0d results left back to back from a full result queue", taken));
    end
    while (!results_complete() && !links_abort) begin
      @(negedge clk);
      res_ready = random_below(100) >= res_stall_percent;
    end
    @(negedge clk);
    res_ready = 1'b1;
  endtask

  // Window and CTU words that the case's candidates read.
  // Words 0-4095 are window words (dest * 2048 + row * 16 + column), 4096-4607 CTU words.
  bit word_read [WORDS];

  function automatic int beat_word(input int index);
    logic [1:0]  dest;
    logic [10:0] addr;

    dest = win_mem[1 + index][140:139];
    addr = win_mem[1 + index][138:128];
    if (dest < 2)
      return int'(dest) * 2048 + int'(addr);
    return 4096 + (int'(dest) - 2) * 256 + int'(addr[8:1]);
  endfunction

  task automatic mark_read_words();
    logic [63:0] data;
    int          x;
    int          y;

    for (int w = 0; w < WORDS; w++)
      word_read[w] = 1'b0;
    for (int i = 0; i < cand_count; i++) begin
      data = cand_mem[1 + i][63:0];
      for (int row = 0; row < 16; row++) begin
        for (int list = 0; list < 2; list++) begin
          x = list == 0 ? int'(data[7:0]) : int'(data[22:15]);
          y = (list == 0 ? int'(data[14:8]) : int'(data[29:23])) + row;
          for (int column = x / 12; column <= (x + 15) / 12; column++)
            word_read[list * 2048 + y * 16 + column] = 1'b1;
        end
        word_read[4096 + int'(data[34]) * 256 + (16 * int'(data[38:37]) + row) * 4 + int'(data[36:35])] = 1'b1;
      end
    end
  endtask

  // Beats of words read (or not read) by the candidates, the first candidate's first
  // L0 word leading so that it is the first beat after a reset.
  task automatic order_beats(input bit read);
    int lead;

    lead = int'(cand_mem[1][14:8]) * 16 + int'(cand_mem[1][7:0]) / 12;
    win_order_count = 0;
    if (read)
      for (int i = 0; i < win_count; i++)
        if (beat_word(i) == lead) begin
          win_order[0] = i;
          win_order_count = 1;
        end
    for (int i = 0; i < win_count; i++)
      if (word_read[beat_word(i)] == read && !(read && beat_word(i) == lead)) begin
        win_order[win_order_count] = i;
        win_order_count++;
      end
  endtask

  int status_reads = 0;

  // The two halves of a CTU word that no candidate reads, in the buffer that the first
  // round does not use. Sent right after a reset, the write then meets no engine read and
  // the model's timing still holds.
  function automatic int quiet_ctu_pair();
    logic [1:0] dest;

    dest = cand_mem[1][34] ? 2'd2 : 2'd3;
    for (int i = 0; i + 1 < win_count; i++)
      if (win_mem[1 + i][140:139] == dest && !win_mem[1 + i][128] && win_mem[2 + i][128]
          && win_mem[2 + i][140:139] == dest && !word_read[beat_word(i)])
        return i;
    fail(CASE, "no spare CTU word for the first transfer after the reset");
    return 0;
  endfunction

  // Register access
  // One process does every access and its check, and callers post a request to it.
  // This keeps the transfer code in one place instead of at every call.
  bit          request_busy = 1'b0;
  int          request_count = 0;
  int          request_served = 0;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  int          request_status;
  bit          request_compare;
  logic [31:0] request_mask;
  int          request_group;
  string       request_what;
  logic [31:0] reply_data;

  task automatic reg_access(input logic [11:0] addr, input logic write, input logic [31:0] data,
                            input logic [2:0] size, input int status, input bit compare,
                            input logic [31:0] mask, input int group, input string what);
    while (request_busy)
      @(request_busy);
    request_busy = 1'b1;
    request_addr = addr;
    request_write = write;
    request_data = data;
    request_size = size;
    request_status = status;
    request_compare = compare;
    request_mask = mask;
    request_group = group;
    request_what = what;
    request_count++;
    wait (request_served == request_count);
    request_busy = 1'b0;
  endtask

  initial begin
    int status;

    forever begin
      wait (request_count > request_served);
      if (request_write)
        u_ahb.write(request_addr, request_data, status, request_size);
      else
        u_ahb.read(request_addr, reply_data, status, request_size);
      check(AHB, status == request_status, $sformatf("%s %h ended %s, expected %s",
                                                     request_write ? "write to" : "read of", request_addr,
                                                     status_text(status), status_text(request_status)));
      if (request_compare)
        check(request_group, (reply_data & request_mask) === (request_data & request_mask),
              $sformatf("%s: %h reads %h, expected %h", request_what, request_addr, reply_data & request_mask,
                        request_data & request_mask));
      request_served++;
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input int expected = OKAY,
                           input logic [2:0] size = WORD);
    reg_access(addr, 1'b1, data, size, expected, 1'b0, '0, AHB, "");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input int expected = OKAY,
                          input logic [2:0] size = WORD);
    reg_access(addr, 1'b0, '0, size, expected, 1'b0, '0, AHB, "");
    data = reply_data;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input int group,
                            input string what, input logic [31:0] mask = '1);
    reg_access(addr, 1'b0, expected, WORD, OKAY, 1'b1, mask, group, what);
  endtask

  function automatic string status_text(input int status);
    case (status)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "without a response";
    endcase
  endfunction

  task automatic apply_writes();
    for (int i = 0; i < ahb_count; i++)
      reg_write(ahb_mem[1 + i][43:32], ahb_mem[1 + i][31:0]);
  endtask

  // Solver steps, register writes and expected reads in file order. Every SOLVE write waits for
  // the solver, unless the steps stop at the first one with the solver still running.
  task automatic run_solve_steps(input string what, input logic [31:0] status_mask = '1,
                                 input bit stop_in_solve = 1'b0);
    logic [11:0] addr;
    logic [31:0] data;
    int          solves;

    solves = 0;
    for (int i = 0; i < solve_count; i++) begin
      addr = solve_mem[1 + i][43:32];
      data = solve_mem[1 + i][31:0];
      if (solve_mem[1 + i][44]) begin
        reg_expect(addr, data, REGS, $sformatf("%s after SOLVE %0d", what, solves),
                   addr == ADDR_STATUS ? status_mask : '1);
      end else begin
        reg_write(addr, data);
        if (addr == ADDR_SOLVE) begin
          solves++;
          if (stop_in_solve)
            return;
          wait_status_clear(STATUS_SOLVER_BUSY, 8000, $sformatf("%s SOLVE %0d", what, solves));
          $display("%s: SOLVE %0d with mask %b done after %0d reads of STATUS", what, solves, data[3:0],
                   status_reads);
        end
      end
    end
  endtask

  task automatic check_registers(input string name, input logic [31:0] status_mask = '1);
    for (int i = 0; i < regs_count; i++)
      reg_expect(regs_mem[1 + i][43:32], regs_mem[1 + i][31:0], REGS, {name, " final value"},
                 regs_mem[1 + i][43:32] == ADDR_STATUS ? status_mask : '1);
  endtask

  task automatic wait_status_clear(input logic [31:0] bits, input int limit_reads, input string what);
    logic [31:0] status;

    status_reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      status_reads++;
    end while ((status & bits) != 0 && status_reads < limit_reads && !links_abort);
    if (!links_abort)
      check(REGS, (status & bits) == 0, $sformatf("%s still busy after %0d reads of STATUS (%h)", what,
                                                  status_reads, status));
  endtask

  // Pictures go to the slots of picreg.hex, or all to picture_slot where it is set
  int picture_slot = -1;

  function automatic int stats_macro(input logic [79:0] entry);
    if (picture_slot < 0)
      return int'(entry[79:76]);
    return 3 * picture_slot + int'(entry[79:76]) % 3;
  endfunction

  // Statistics read-back, several words to one transfer list. Every histogram word is read,
  // and every stride-th word of the regions.
  task automatic check_stats_words(input int stride);
    logic [79:0] entry;
    int          macro;
    int          batch [21];
    int          count;
    int          next;

    next = 0;
    while (next < stats_count) begin
      u_ahb.clear();
      count = 0;
      while (count < 21 && next < stats_count) begin
        entry = stats_mem[1 + next];
        macro = stats_macro(entry);
        if (next % stride == 0 || macro % 3 == 2) begin
          u_ahb.add(ADDR_STATS_ADDR, 1'b1, ((macro / 3) << 12) | ((macro % 3) << 8) | int'(entry[71:64]));
          u_ahb.add(ADDR_STATS_LO, 1'b0, '0);
          u_ahb.add(ADDR_STATS_HI, 1'b0, '0);
          batch[count] = next;
          count++;
        end
        next++;
      end
      u_ahb.run();
      for (int b = 0; b < count; b++) begin
        entry = stats_mem[1 + batch[b]];
        macro = stats_macro(entry);
        check(AHB, u_ahb.result(3 * b) == OKAY && u_ahb.result(3 * b + 1) == OKAY
                   && u_ahb.result(3 * b + 2) == OKAY, "statistics read-back without OKAY");
        check(STATS, {u_ahb.list_rdata[3 * b + 2], u_ahb.list_rdata[3 * b + 1]} === entry[63:0],
              $sformatf("slot %0d macro %0d address %0d reads %h, expected %h", macro / 3, macro % 3,
                        entry[71:64], {u_ahb.list_rdata[3 * b + 2], u_ahb.list_rdata[3 * b + 1]},
                        entry[63:0]));
      end
    end
  endtask

  // Resets
  task automatic core_reset(input int clk_cycles, input int hclk_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      repeat (clk_cycles) @(posedge clk);
      repeat (hclk_cycles) @(posedge hclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset(input int hclk_cycles, input int clk_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    fork
      repeat (hclk_cycles) @(posedge hclk);
      repeat (clk_cycles) @(posedge clk);
    join
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // The slave takes an address phase from the third hclk edge after hresetn rises,
  // and the master drives it in the half cycle before that edge.
  task automatic wait_bus_ready();
    repeat (2)
      @(posedge hclk);
  endtask

  // Polls HSTAT until the core is seen out of reset
  task automatic wait_core_seen(input int limit);
    logic [31:0] data;
    int          reads;

    reads = 0;
    do begin
      reg_read(ADDR_HSTAT, data);
      reads++;
    end while (data[0] !== 1'b0 && reads < limit);
    check(RESET, data[0] === 1'b0, "HSTAT.core_in_reset still 1");
  endtask

  // rst_n falls with every driver still offering its transfer and res_ready high. The
  // drivers drop valid once the edges at which a transfer can still take place have passed.
  task automatic core_reset_under_traffic();
    @(negedge clk);
    rst_n = 1'b0;
    res_ready = 1'b1;
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    links_abort = 1'b1;
  endtask

  function automatic void check_taken_at_fall(input string link, input logic [15:0] taken,
                                              input logic [15:0] expected, input logic [15:0] mask = '1);
    check(RESET, (taken & mask) === expected,
          $sformatf("%s transfers at edges %b after rst_n fell (edge 1 in bit 0), expected %b under mask %b",
                    link, taken, expected, mask));
  endfunction

  // Rounds whose last candidate has been taken
  function automatic int rounds_sent();
    int rounds;

    rounds = 0;
    for (int i = 0; i < cand_sent; i++)
      if (cand_mem[1 + i][42])
        rounds++;
    return rounds;
  endfunction

  // Links idle and results expected afresh
  task automatic links_restart();
    links_abort = 1'b0;
    result_seen = '{0, 0};
    result_stray = 0;
    cand_sent = 0;
  endtask

  task automatic start_up();
    fork
      core_reset(32, 8);
      bus_reset(8, 32);
    join
    wait_bus_ready();
    @(negedge clk);
    res_ready = 1'b1;
    repeat (4)
      @(posedge clk);
  endtask

  // Candidate runs
  task automatic prepare_case(input string name);
    load_writes(name);
    load_candidates(name);
    load_expected(name);
    apply_writes();
    order_all_beats();
    send_window(1'b0);
  endtask

  task automatic run_candidates(input int limit);
    results_on = 1'b1;
    links_restart();
    fork
      send_candidates();
      wait_results(limit);
    join
    repeat (64)
      @(posedge clk);
    check(RESULTS, result_stray == 0, $sformatf("%0d unexpected results", result_stray));
    results_on = 1'b0;
  endtask

  // Every first_block round again with its candidates in reverse order, so that the pairs
  // run on other engines and meet their reads in another order. The best cost of the
  // round cannot depend on either, and must equal that of the first run.
  task automatic replay_reversed(input string name);
    int          first;
    int          last;
    int          rounds;
    logic [63:0] data;
    logic [95:0] entry;

    rounds = 0;
    replay_on = 1'b1;
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < round_total[c]; r++) begin
        first = round_first[c][r];
        last = round_last[c][r];
        if (!cand_mem[1 + first][43] || last == first)
          continue;
        entry = res_mem[expect_entry[c][r]];
        replay_count = 0;
        @(negedge clk);
        for (int i = last; i >= first; i--) begin
          data = cand_mem[1 + i][63:0];
          data[41:39] = cand_mem[1 + first][41:39];
          data[42] = i == first;
          cand_valid = 1'b1;
          cand_data = data;
          do
            @(posedge clk);
          while (cand_ready !== 1'b1);
          @(negedge clk);
        end
        cand_valid = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 2000 && replay_count == 0; wait_cycles++)
          @(posedge clk);
        check(RESULTS, replay_count == 1 && replay_data[51:34] == entry[51:34],
              $sformatf("%s: round of candidates %0d..%0d reversed gives cost %0d (%0d results), first run %0d",
                        name, first, last, replay_data[51:34], replay_count, entry[51:34]));
        rounds++;
      end
    replay_on = 1'b0;
    $display("%s: %0d rounds replayed in reverse order", name, rounds);
  endtask

  task automatic test_case(input string name);
    prepare_case(name);
    run_candidates(20000);
    check_case_timing(name);
    if (name == "conflicts" || name == "order")
      replay_reversed(name);
    check_registers(name);
    $display("%s: %0d candidates, %0d results", name, cand_count, result_seen[0] + result_seen[1]);
  endtask

  task automatic test_weights();
    for (int denom = 0; denom < 8; denom++)
      test_case($sformatf("weights_d%0d", denom));
  endtask

  // Workload, with a picture streaming alongside for activity
  task automatic test_workload();
    int  rounds;
    int  latency;
    int  engines;
    int  first;
    int  last;
    real pairs_per_32;
    bit  pictures;

    prepare_case("workload");
    load_pictures("stats_small", 1'b0);
    pictures = pic_count > 0 && picreg_count > 0;
    if (pictures) begin
      load_writes("stats_small");
      apply_writes();
    end
    results_on = 1'b1;
    links_restart();
    fork
      send_candidates();
      wait_results(40000);
      if (pictures)
        send_pictures(1'b1);
    join
    repeat (64)
      @(posedge clk);
    results_on = 1'b0;
    check(RESULTS, result_stray == 0, $sformatf("%0d unexpected results", result_stray));
    check_case_timing("workload");

    // Steady state over the middle half, whole rounds
    first = cand_count / 4;
    while (first < cand_count && !cand_mem[first][42])
      first++;
    last = 3 * cand_count / 4;
    while (last < cand_count && !cand_mem[last][42])
      last++;
    if (first > 0 && last > first && last < cand_count) begin
      pairs_per_32 = 32.0 * real'(last - first) / real'(accept_cycle[last] - accept_cycle[first]);
      $display("FIGURE pairs_per_32_cycles %0.3f", pairs_per_32);
    end else begin
      fail(CASE, "workload too short to measure the steady state");
    end

    // Candidates taken back to back from idle
    engines = 1;
    while (engines < cand_count && accept_cycle[engines] == accept_cycle[engines - 1] + 1)
      engines++;
    $display("FIGURE engines %0d", engines);
    check(TIMING, engines == ENGINES, $sformatf("%0d candidates accepted back to back from idle, expected %0d",
                                                engines, ENGINES));

    latency = largest_latency(rounds);
    $display("FIGURE latency_cycles %0d", latency);
    check(TIMING, rounds > 0, "no round accepted on consecutive cycles");
    check_registers("workload");
    if (pictures) begin
      wait_status_clear(STATUS_STATS_BUSY, 4000, "statistics");
      check_stats_words(17);
    end
  endtask

  // Random gaps on every link and res_ready low 40 % of the time, after a first stretch that
  // fills the result queue. Window words that no candidate reads are written again during the
  // run, so DMA writes meet engine reads. The picture goes to slot 3, which no other run uses.
  task automatic test_backpressure();
    bit pictures;

    load_writes("contexts");
    load_candidates("contexts");
    apply_writes();
    win_gap_max = 3;
    order_all_beats();
    send_window(1'b0);
    load_pictures("stats_small", 1'b0);
    pictures = pic_count > 0 && picreg_count > 0;
    if (pictures) begin
      load_writes("stats_small");
      apply_writes();
    end
    mark_read_words();
    order_beats(1'b0);
    cand_gap_max = 6;
    pic_gap_max = 3;
    res_stall_percent = 40;
    res_fill_cycles = 600;
    picture_slot = 3;
    results_on = 1'b1;
    links_restart();
    fork
      send_candidates();
      drive_res_ready();
      wait_results(60000);
      send_window(1'b0);
      if (pictures)
        send_pictures(1'b1);
    join
    repeat (64)
      @(posedge clk);
    results_on = 1'b0;
    check(RESULTS, result_stray == 0, $sformatf("%0d unexpected results", result_stray));
    $display("backpressure: %0d results, %0d window beats during the run", result_seen[0] + result_seen[1],
             win_order_count);
    if (pictures) begin
      wait_status_clear(STATUS_STATS_BUSY, 4000, "statistics");
      check_stats_words(5);
    end
  endtask

  // Pictures, read-back of every statistics word, then the solver
  task automatic test_stats(input string name);
    load_writes(name);
    load_pictures(name, 1'b1);
    load_expected(name);
    apply_writes();

    // With one picture, a first try is cut off by a new pic_sof and must leave no trace
    if (picreg_count == 1) begin
      send_pictures(1'b1, pic_count / 3);
      reg_expect(ADDR_STATUS, STATUS_STATS_BUSY, STATS, "status in an unfinished picture",
                 STATUS_STATS_BUSY | STATUS_PICTURE_DONE);
      send_pictures(1'b0);
    end else begin
      send_pictures(1'b1);
    end
    wait_status_clear(STATUS_STATS_BUSY, 4000, "statistics");
    reg_expect(ADDR_STATUS, STATUS_PICTURE_DONE, STATS, "picture_done after the pictures", STATUS_PICTURE_DONE);
    check_stats_words(1);
    if (solve_count > 0)
      run_solve_steps(name);
    check_registers(name);
    reg_write(ADDR_STATUS, STATUS_PICTURE_DONE);
    reg_expect(ADDR_STATUS, 32'h0, STATS, "STATUS after picture_done is cleared", STATUS_PICTURE_DONE);
    if (solve_count > 0)
      solve_across_reset(name);
    $display("%s: %0d beats, %0d statistics words", name, pic_count, stats_count);
  endtask

  // A core reset stops the first solve of a second run part way. The statistics memories keep
  // their words, so the same steps after the reset give the same registers.
  task automatic solve_across_reset(input string name);
    run_solve_steps(name, '1, 1'b1);
    repeat (400)
      @(posedge hclk);
    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY, STATS, "STATUS in the middle of a solve", STATUS_SOLVER_BUSY);
    core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    wait_core_seen(20);
    reg_expect(ADDR_STATUS, 32'h0, RESET, "STATUS after a core reset in a solve");
    reg_expect(ADDR_DENOM, 32'h0, RESET, "DENOM after a core reset in a solve");
    reg_expect(ADDR_DMAX, 32'h0, RESET, "DMAX after a core reset in a solve");
    for (int k = 0; k < 4; k++)
      reg_expect(ADDR_WEIGHT0 + 12'(4 * k), 32'h0, RESET, "weights after a core reset in a solve");
    apply_writes();
    reg_write(ADDR_STATS_SLOT, picreg_mem[picreg_count][31:0]);
    run_solve_steps({name, " after a core reset in a solve"}, ~STATUS_PICTURE_DONE);
    check_registers({name, " after a core reset in a solve"}, ~STATUS_PICTURE_DONE);
  endtask

  // Register file over AHB
  task automatic test_ahb();
    logic [11:0] rw_addr [9];
    logic [31:0] rw_mask [9];
    logic [31:0] pattern [4];
    logic [11:0] dead_addr [8];
    logic [11:0] map_addr [17];
    logic [9:0]  map_word [17];
    bit          probed [1024];
    logic [11:0] address;
    logic [31:0] data;
    int          waits;

    rw_addr = '{ADDR_PIC_SIZE, ADDR_REGION, ADDR_STATS_SLOT, ADDR_RATIO, ADDR_DENOM, ADDR_WEIGHT0,
                ADDR_WEIGHT0 + 12'h4, ADDR_WEIGHT0 + 12'h8, ADDR_WEIGHT0 + 12'hC};
    rw_mask = '{32'h1FFF_03FF, 32'h01FF_003F, 32'h3, 32'hFFFF, 32'h7, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    pattern = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    dead_addr = '{12'h008, 12'h0F0, 12'h0FC, 12'h11C, 12'h140, 12'h200, 12'h7FC, 12'hFFC};
    map_addr = '{ADDR_ID, ADDR_HSTAT, ADDR_PIC_SIZE, ADDR_REGION, ADDR_STATS_SLOT, ADDR_STATUS, ADDR_RATIO,
                 ADDR_SOLVE, ADDR_DENOM, ADDR_WEIGHT0, ADDR_WEIGHT0 + 12'h4, ADDR_WEIGHT0 + 12'h8,
                 ADDR_WEIGHT0 + 12'hC, ADDR_STATS_ADDR, ADDR_STATS_LO, ADDR_STATS_HI, ADDR_DMAX};
    for (int r = 0; r < 17; r++)
      map_word[r] = map_addr[r][11:2];
    probed = '{default: 1'b0};

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, REGS, "reset value");
    reg_expect(ADDR_HSTAT, 32'h0, REGS, "reset value");
    for (int r = 0; r < 9; r++)
      reg_expect(rw_addr[r], rw_addr[r] == ADDR_RATIO ? RATIO_RESET : 32'h0, REGS, "reset value");
    reg_expect(ADDR_STATUS, 32'h0, REGS, "reset value");
    reg_expect(ADDR_SOLVE, 32'h0, REGS, "reset value");
    reg_expect(ADDR_STATS_ADDR, 32'h0, REGS, "reset value");
    reg_expect(ADDR_DMAX, 32'h0, REGS, "reset value");

    // Read and write, unlisted bits read 0
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 9; r++) begin
        reg_write(rw_addr[r], pattern[p]);
        reg_expect(rw_addr[r], pattern[p] & rw_mask[r], REGS, "read after write");
      end
    reg_write(ADDR_STATS_ADDR, 32'hFFFF_F2FF);
    reg_expect(ADDR_STATS_ADDR, 32'h0000_32FF, REGS, "read after write");
    reg_write(ADDR_STATS_ADDR, 32'h5A5A_A1A5);
    reg_expect(ADDR_STATS_ADDR, 32'h0000_21A5, REGS, "read after write");

    // Read-only registers and unmapped addresses
    for (int r = 0; r < 9; r++)
      reg_write(rw_addr[r], 32'h0);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_HSTAT, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
    reg_write(ADDR_DMAX, 32'hFFFF_FFFF);
    reg_write(ADDR_STATS_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_STATS_HI, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, REGS, "read-only after a write");
    reg_expect(ADDR_HSTAT, 32'h0, REGS, "read-only after a write");
    reg_expect(ADDR_STATUS, 32'h0, REGS, "read-only after a write");
    reg_expect(ADDR_DMAX, 32'h0, REGS, "read-only after a write");
    for (int d = 0; d < 8; d++) begin
      reg_write(dead_addr[d], 32'hFFFF_FFFF);
      reg_expect(dead_addr[d], 32'h0, REGS, "unmapped address");
    end
    for (int r = 0; r < 9; r++)
      reg_expect(rw_addr[r], 32'h0, REGS, "after writes elsewhere");

    // Every address one bit away from a register, with the registers set
    for (int r = 0; r < 9; r++)
      reg_write(rw_addr[r], pattern[1]);
    for (int r = 0; r < 17; r++)
      for (int b = 2; b < 12; b++) begin
        address = map_addr[r] ^ (12'h1 << b);
        if (!(address[11:2] inside {map_word}) && !probed[address[11:2]]) begin
          probed[address[11:2]] = 1'b1;
          reg_write(address, 32'hFFFF_FFFF);
          reg_expect(address, 32'h0, REGS, "address one bit away from a register");
        end
      end
    for (int r = 0; r < 9; r++) begin
      reg_expect(rw_addr[r], pattern[1] & rw_mask[r], REGS, "after writes one bit away");
      reg_write(rw_addr[r], 32'h0);
    end

    // Address bits 1:0 are ignored
    reg_expect(ADDR_ID | 12'h2, ID_VALUE, REGS, "unaligned address");
    reg_write(ADDR_WEIGHT0 | 12'h1, 32'h0000_7F80);
    reg_expect(ADDR_WEIGHT0, 32'h0000_7F80, REGS, "write to an unaligned address");

    // Sub-word and double-word accesses end with ERROR and have no effect
    reg_write(ADDR_WEIGHT0, 32'h0000_1111, ERROR, BYTE);
    reg_write(ADDR_RATIO, 32'h0000_2222, ERROR, HALF);
    reg_write(ADDR_DENOM, 32'h0000_0003, ERROR, DOUBLE);
    reg_write(dead_addr[0], 32'h0000_0003, ERROR, BYTE);
    reg_write(dead_addr[4], 32'h0000_0003, ERROR, HALF);
    reg_read(ADDR_ID, data, ERROR, BYTE);
    reg_read(ADDR_DENOM, data, ERROR, HALF);
    reg_read(ADDR_WEIGHT0, data, ERROR, DOUBLE);
    reg_expect(ADDR_WEIGHT0, 32'h0000_7F80, REGS, "after a byte write");
    reg_expect(ADDR_RATIO, 32'h0, REGS, "after a halfword write");
    reg_expect(ADDR_DENOM, 32'h0, REGS, "after a double-word write");

    // Weight read-back
    for (int k = 0; k < 4; k++)
      reg_write(ADDR_WEIGHT0 + 12'(4 * k), 32'h0000_8001 + 32'(k * 32'h0C07));
    reg_write(ADDR_DENOM, 32'h6);
    for (int k = 0; k < 4; k++)
      reg_expect(ADDR_WEIGHT0 + 12'(4 * k), 32'h0000_8001 + 32'(k * 32'h0C07), REGS, "weight read-back");
    reg_expect(ADDR_DENOM, 32'h6, REGS, "weight read-back");

    // Wait states of a single core access and of an hclk register
    u_ahb.clear();
    u_ahb.add(ADDR_RATIO, 1'b0, '0);
    u_ahb.add(ADDR_ID, 1'b0, '0);
    u_ahb.run();
    check(AHB, u_ahb.list_waits[0] <= CORE_ACCESS_WAITS,
          $sformatf("core access took %0d wait states", u_ahb.list_waits[0]));
    check(AHB, u_ahb.list_waits[1] == 0, $sformatf("ID took %0d wait states", u_ahb.list_waits[1]));

    // Back-to-back transfers with no idle cycle between them
    u_ahb.clear();
    u_ahb.add(ADDR_WEIGHT0, 1'b1, 32'h0000_1111);
    u_ahb.add(ADDR_WEIGHT0 + 12'h4, 1'b1, 32'h0000_2222);
    u_ahb.add(ADDR_WEIGHT0, 1'b0, '0);
    u_ahb.add(ADDR_WEIGHT0 + 12'h4, 1'b0, '0);
    u_ahb.add(ADDR_ID, 1'b0, '0);
    u_ahb.add(ADDR_DENOM, 1'b1, 32'h0000_0005);
    u_ahb.add(ADDR_DENOM, 1'b0, '0);
    u_ahb.add(ADDR_HSTAT, 1'b0, '0);
    u_ahb.add(ADDR_WEIGHT0 + 12'h8, 1'b1, 32'h0000_3333, BYTE);
    u_ahb.add(ADDR_WEIGHT0 + 12'h8, 1'b0, '0);
    u_ahb.add(ADDR_WEIGHT0 + 12'hC, 1'b1, 32'h0000_4444, WORD, 2'b00, 1'b1);
    u_ahb.add(ADDR_WEIGHT0 + 12'hC, 1'b1, 32'h0000_5555, WORD, 2'b10, 1'b0);
    u_ahb.add(ADDR_WEIGHT0 + 12'hC, 1'b0, '0);
    u_ahb.add(ADDR_WEIGHT0, 1'b1, 32'h0000_0102, WORD, 2'b10, 1'b1, 3'b001);
    u_ahb.add(ADDR_WEIGHT0 + 12'h4, 1'b1, 32'h0000_0304, WORD, 2'b11, 1'b1, 3'b001);
    u_ahb.add(ADDR_WEIGHT0, 1'b0, '0);
    u_ahb.add(ADDR_WEIGHT0 + 12'h4, 1'b0, '0);
    u_ahb.add(ADDR_ID, 1'b0, '0);
    u_ahb.run();
    check(AHB, u_ahb.result(0) == OKAY && u_ahb.result(1) == OKAY && u_ahb.result(5) == OKAY,
          "back-to-back writes without OKAY");
    check(REGS, u_ahb.list_rdata[2] == 32'h1111 && u_ahb.list_rdata[3] == 32'h2222,
          $sformatf("back-to-back read after write gave %h %h", u_ahb.list_rdata[2], u_ahb.list_rdata[3]));
    check(REGS, u_ahb.list_rdata[4] == ID_VALUE && u_ahb.list_rdata[7] == 32'h0,
          "back-to-back hclk register reads");
    check(REGS, u_ahb.list_rdata[6] == 32'h5, "back-to-back DENOM");
    check(AHB, u_ahb.result(8) == ERROR, "back-to-back byte write did not end with ERROR");
    check(REGS, u_ahb.list_rdata[9] == 32'h0000_8001 + 32'(2 * 32'h0C07),
          $sformatf("byte write changed WEIGHT_2 to %h", u_ahb.list_rdata[9]));
    check(REGS, u_ahb.list_rdata[12] == 32'h0000_8001 + 32'(3 * 32'h0C07),
          $sformatf("IDLE or unselected transfer changed WEIGHT_3 to %h", u_ahb.list_rdata[12]));
    check(AHB, u_ahb.result(10) == OKAY && u_ahb.result(11) == OKAY, "IDLE or unselected transfer without OKAY");
    check(REGS, u_ahb.list_rdata[15] == 32'h0102 && u_ahb.list_rdata[16] == 32'h0304,
          $sformatf("burst writes read back %h %h", u_ahb.list_rdata[15], u_ahb.list_rdata[16]));
    check(REGS, u_ahb.list_rdata[17] == ID_VALUE, "ID after the burst");
    waits = 0;
    for (int i = 0; i < u_ahb.list_count; i++)
      if (u_ahb.list_waits[i] > waits)
        waits = u_ahb.list_waits[i];
    check(AHB, waits <= CORE_ACCESS_WAITS, $sformatf("a back-to-back core access took %0d wait states", waits));
  endtask

  // Register transfer started in the background, abandoned by a bus reset
  int pending_status = OKAY;
  bit pending_done = 1'b1;
  logic [31:0] pending_data;

  task automatic pending_access(input logic [11:0] addr, input bit write, input logic [31:0] data);
    pending_done = 1'b0;
    fork
      begin
        if (write)
          u_ahb.write(addr, data, pending_status);
        else
          u_ahb.read(addr, pending_data, pending_status);
        pending_done = 1'b1;
      end
    join_none
    // returns once the address phase has been sampled
    @(negedge hclk);
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
  endtask

  // HSTAT follows rst_n within HSTAT_DELAY hclk cycles
  task automatic check_hstat(input logic expected, input string what);
    logic [31:0] data;

    repeat (HSTAT_DELAY + 1)
      @(posedge hclk);
    reg_read(ADDR_HSTAT, data);
    check(RESET, data[0] === expected, $sformatf("HSTAT.core_in_reset is %b %0d hclk cycles %s",
                                                data[0], HSTAT_DELAY + 1, what));
  endtask

  // Core-register accesses right after rst_n rises end with ERROR until the core is seen
  // out of reset, and every access after the first OKAY is normal.
  task automatic first_access_after_core_reset(input logic [11:0] addr);
    int status;
    int attempts;

    attempts = 0;
    do begin
      u_ahb.write(addr, 32'h0003_0002 + 32'(attempts), status);
      attempts++;
    end while (status == ERROR && attempts < 12);
    check(RESET, status == OKAY, $sformatf("core-register write after the core reset ended %s after %0d tries",
                                          status_text(status), attempts));
    reg_expect(addr, 32'h0003_0002 + 32'(attempts - 1), RESET, "first write after the core reset");
    reg_expect(ADDR_HSTAT, 32'h0, RESET, "HSTAT after the first OKAY");
    $display("reset: first core-register write after the reset took %0d tries", attempts);
  endtask

  // rst_n alone in mid-traffic, then every link and AHB from the first cycle after it
  task automatic test_reset_core();
    logic [31:0] data;
    int          lost;
    int          junk_taken;
    int          spare_beat;
    int          queued;
    int          fill_wait;

    load_writes("contexts");
    load_candidates("contexts");
    load_expected("contexts");
    apply_writes();
    order_all_beats();
    send_window(1'b0);
    load_pictures("stats_small", 1'b1);
    load_writes("stats_small");
    apply_writes();
    mark_read_words();
    order_beats(1'b0);
    spare_beat = quiet_ctu_pair();

    // Candidates, a fill of unread words, a picture and a register write in flight. res_ready
    // is held low first until four rounds wait for their results, so that a full result queue
    // meets the reset.
    results_on = 1'b1;
    links_restart();
    queued = 0;
    fork
      send_candidates();
      send_window(1'b0);
      send_pictures(1'b1);
      begin
        wait (cand_sent >= 12 && pic_sent >= 100);
        @(negedge clk);
        res_ready = 1'b0;
        fill_wait = 0;
        while (rounds_sent() - (result_seen[0] + result_seen[1]) < 4 && fill_wait < 4000) begin
          @(posedge clk);
          fill_wait++;
        end
        repeat (400)
          @(posedge clk);
        queued = rounds_sent() - (result_seen[0] + result_seen[1]);
        pending_access(ADDR_RATIO, 1'b1, 32'h0000_1234);
        repeat (2)
          @(posedge hclk);
        core_reset_under_traffic();
      end
    join
    lost = cand_count - cand_sent;
    $display("reset: core reset with %0d of %0d candidates sent, %0d results, window beat %0d, picture beat %0d",
             cand_sent, cand_count, result_seen[0] + result_seen[1], win_sent, pic_sent);
    $display("reset: transfers at the edges after rst_n fell (edge 1 in bit 0): cand %b, res %b, pic %b, win %b",
             cand_taken_low, res_taken_low, pic_taken_low, win_taken_low);
    check(RESET, lost > 0 && win_sent < win_order_count && pic_sent < pic_count,
          "the core reset did not meet traffic on every link");
    check(CASE, queued == 4, $sformatf("%0d rounds waited for their results at the core reset, expected 4", queued));

    // Transfers at the first three edges only. Window and picture beats and the results of a
    // full queue go on at each of them, and a candidate is taken wherever cand_ready allows.
    check_taken_at_fall("window", win_taken_low, 16'h0007);
    check_taken_at_fall("picture", pic_taken_low, 16'h0007);
    check_taken_at_fall("result", res_taken_low, 16'h0007);
    check_taken_at_fall("candidate", cand_taken_low, 16'h0000, 16'hFFF8);

    // During the reset
    reg_expect(ADDR_ID, ID_VALUE, RESET, "ID during the core reset");
    check_hstat(1'b1, "after rst_n fell");
    reg_read(ADDR_PIC_SIZE, data, ERROR);
    reg_write(ADDR_WEIGHT0, 32'h0000_0505, ERROR);
    reg_read(12'h140, data, ERROR);
    wait (pending_done);
    check(RESET, pending_status != ABANDONED, "register write in flight at the core reset never ended");
    repeat (RESET_CLK_CYCLES)
      @(posedge clk);

    // Release, then an access on every link and on AHB from the first cycle
    results_on = 1'b1;
    links_restart();
    win_order[0] = spare_beat;
    win_order[1] = spare_beat + 1;
    win_order_count = 2;
    junk_taken = 0;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      send_candidates();
      wait_results(20000);
      send_window(1'b0);
      begin
        pic_valid = 1'b1;
        pic_sof = 1'b0;
        pic_data = pic_mem[2][79:0];
        do
          @(posedge clk);
        while (pic_ready !== 1'b1);
        junk_taken = 1;
        @(negedge clk);
        pic_valid = 1'b0;
      end
      first_access_after_core_reset(ADDR_REGION);
    join
    check(RESET, junk_taken == 1 && win_sent == 2, "a link never took its first transfer after the reset");
    repeat (64)
      @(posedge clk);
    check(RESULTS, result_stray == 0, $sformatf("%0d unexpected results after the core reset", result_stray));
    results_on = 1'b0;
    check_case_timing("contexts after the core reset");
    reg_expect(ADDR_RATIO, RATIO_RESET, RESET, "RATIO written as the core reset began");
    reg_expect(ADDR_PIC_SIZE, 32'h0, RESET, "PIC_SIZE after the core reset");
    reg_expect(ADDR_WEIGHT0, 32'h0, RESET, "WEIGHT_0 after the core reset");

    // A full picture after the reset
    load_writes("stats_small");
    apply_writes();
    send_pictures(1'b1);
    wait_status_clear(STATUS_STATS_BUSY, 4000, "statistics");
    reg_expect(ADDR_STATUS, STATUS_PICTURE_DONE, STATS, "picture_done after the core reset", STATUS_PICTURE_DONE);
    check_stats_words(3);

    // A second reset in the middle of a scrambled fill of the words the candidates read,
    // with the fill offered through the fall. The fill after it starts in the first cycle.
    order_beats(1'b1);
    links_restart();
    fork
      send_window(1'b1);
      begin
        wait (win_sent >= win_order_count / 2);
        core_reset_under_traffic();
      end
    join
    check_taken_at_fall("window in the second reset", win_taken_low, 16'h0007);
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    join
    links_restart();
    @(negedge clk);
    rst_n = 1'b1;
    send_window(1'b0);
    run_candidates(20000);
    check_case_timing("contexts after a refill");
  endtask

  // hresetn alone at phases across a register transfer, the core links running meanwhile
  task automatic test_reset_ahb();
    logic [31:0] ratio;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] weight;
    logic [11:0] other_addr [7];
    logic [31:0] other_value [7];
    string       landed;

    other_addr = '{ADDR_PIC_SIZE, ADDR_REGION, ADDR_STATS_SLOT, ADDR_DENOM, ADDR_WEIGHT0, ADDR_WEIGHT0 + 12'h4,
                   ADDR_WEIGHT0 + 12'hC};
    other_value = '{32'h0011_0022, 32'h0007_0005, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
    prepare_case("contexts");
    for (int r = 0; r < 3; r++)
      reg_write(other_addr[r], other_value[r]);
    ratio = RATIO_RESET;
    landed = "";
    results_on = 1'b1;
    links_restart();
    fork
      send_candidates();
      wait_results(40000);
      for (int phase = 0; phase < 16; phase++) begin
        value = 32'h0000_1100 + 32'(phase);
        pending_access(phase < 13 ? ADDR_RATIO : ADDR_WEIGHT0 + 12'h4, phase < 13, value);
        repeat (phase % 13)
          @(posedge hclk);
        bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
        wait (pending_done);
        wait_bus_ready();

        // The write landed once or not at all, and nothing else changed
        reg_read(ADDR_RATIO, data);
        check(RESET, data == ratio || (phase < 13 && data == value),
              $sformatf("RATIO reads %h after an AHB reset %0d cycles into a write of %h over %h",
                        data, phase, value, ratio));
        landed = {landed, phase >= 13 ? "r" : data == value ? "L" : "N"};
        ratio = data;
        for (int r = 0; r < 7; r++)
          reg_expect(other_addr[r], other_value[r], RESET, $sformatf("AHB reset at phase %0d", phase));
        reg_expect(ADDR_ID, ID_VALUE, RESET, "ID after the AHB reset");

        // A later write is applied once and not overtaken by the old one
        ratio = 32'h0000_2200 + 32'(phase);
        reg_write(ADDR_RATIO, ratio);
        reg_expect(ADDR_RATIO, ratio, RESET, "write after the AHB reset");
        repeat (24)
          @(posedge hclk);
        reg_expect(ADDR_RATIO, ratio, RESET, "write after the AHB reset, later");
      end
    join
    results_on = 1'b0;
    check(RESULTS, result_stray == 0, $sformatf("%0d unexpected results", result_stray));
    check_case_timing("contexts across AHB resets");
    $display("reset: writes cut by an AHB reset 0 to 12 cycles after their address phase (L landed, N not, r read): %s",
             landed);

    // Core-register writes at the first three edges after hresetn rises
    reg_write(ADDR_WEIGHT0 + 12'h4, 32'h0000_0A0B);
    weight = 32'h0000_0A0B;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      value = 32'h0000_0C00 + 32'(edge_number);
      u_ahb.clear();
      u_ahb.add(ADDR_WEIGHT0 + 12'h4, 1'b1, value);
      access_after_release(edge_number);
      check(RESET, u_ahb.result(0) == (edge_number < 3 ? ERROR : OKAY),
            $sformatf("write to WEIGHT_1 at edge %0d after hresetn rose ended %s", edge_number,
                      status_text(u_ahb.result(0))));
      if (edge_number == 3)
        weight = value;
      repeat (8)
        @(posedge hclk);
      reg_expect(ADDR_WEIGHT0 + 12'h4, weight, RESET,
                 $sformatf("WEIGHT_1 after a write at edge %0d after hresetn rose", edge_number));
    end

    // ID and HSTAT at the first two edges, and a byte read at the first
    u_ahb.clear();
    u_ahb.add(ADDR_ID, 1'b0, '0);
    u_ahb.add(ADDR_HSTAT, 1'b0, '0);
    access_after_release(1);
    check(RESET, u_ahb.list_edge[1] == 2, $sformatf("HSTAT read at edge %0d, expected 2", u_ahb.list_edge[1]));
    check(RESET, u_ahb.result(0) == OKAY && u_ahb.list_rdata[0] == ID_VALUE,
          $sformatf("ID at the first edge after hresetn rose ended %s with %h", status_text(u_ahb.result(0)),
                    u_ahb.list_rdata[0]));
    check(RESET, u_ahb.result(1) == OKAY && u_ahb.list_rdata[1] == 32'h0,
          $sformatf("HSTAT at the second edge after hresetn rose ended %s with %h", status_text(u_ahb.result(1)),
                    u_ahb.list_rdata[1]));
    u_ahb.clear();
    u_ahb.add(ADDR_ID, 1'b0, '0, BYTE);
    access_after_release(1);
    check(RESET, u_ahb.result(0) == ERROR,
          $sformatf("byte read of ID at the first edge after hresetn rose ended %s", status_text(u_ahb.result(0))));
    reg_expect(ADDR_WEIGHT0 + 12'h4, weight, RESET, "WEIGHT_1 after the accesses at the release");
  endtask

  // Runs the transfer list with its first address phase at the given hclk edge after hresetn
  // rises, counted from the first edge that samples it high
  task automatic access_after_release(input int edge_number);
    fork
      u_ahb.run_after_release(edge_number);
      bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
    join
    check(RESET, u_ahb.list_edge[0] == edge_number,
          $sformatf("address phase taken at edge %0d after hresetn rose, expected %0d", u_ahb.list_edge[0],
                    edge_number));
  endtask

  // Both resets at their minimum lengths, alone and together, and a core reset
  // starting in every hclk cycle of a register write
  task automatic test_reset_both();
    string outcome;

    prepare_case("order");

    // rst_n alone, candidates offered from the first cycle after it
    reg_write(ADDR_RATIO, 32'h0000_4321);
    core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    run_candidates(20000);
    check_case_timing("order after a minimum core reset");
    wait_core_seen(20);
    reg_expect(ADDR_RATIO, RATIO_RESET, RESET, "RATIO after a minimum core reset");

    // hresetn alone, an access at the first edge the slave takes
    reg_write(ADDR_WEIGHT0 + 12'h8, 32'h0000_7E81);
    bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
    wait_bus_ready();
    reg_expect(ADDR_WEIGHT0 + 12'h8, 32'h0000_7E81, RESET, "WEIGHT_2 after a minimum AHB reset");
    reg_expect(ADDR_ID, ID_VALUE, RESET, "ID after a minimum AHB reset");

    // Both together
    reg_write(ADDR_DENOM, 32'h3);
    fork
      core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
    join
    wait_bus_ready();
    reg_expect(ADDR_ID, ID_VALUE, RESET, "ID after both resets");
    wait_core_seen(20);
    reg_expect(ADDR_DENOM, 32'h0, RESET, "DENOM after both resets");
    reg_expect(ADDR_WEIGHT0 + 12'h8, 32'h0, RESET, "WEIGHT_2 after both resets");
    run_candidates(20000);
    check_case_timing("order after both resets");

    // rst_n with scan_mode high and scan_en low, where it bypasses the synchroniser
    reg_write(ADDR_RATIO, 32'h0000_4321);
    @(negedge clk);
    scan_mode = 1'b1;
    core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    scan_mode = 1'b0;
    wait_core_seen(20);
    reg_expect(ADDR_RATIO, RATIO_RESET, RESET, "RATIO after a core reset in scan mode");
    run_candidates(20000);
    check_case_timing("order after a core reset in scan mode");

    // Core reset starting in each hclk cycle of a write, from two cycles before its
    // address phase to past its end. The write has no effect after the reset either way.
    outcome = "";
    for (int start = -2; start <= CORE_ACCESS_WAITS + 2; start++) begin
      if (start < 0) begin
        fork
          core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
          begin
            repeat (-start)
              @(posedge hclk);
            pending_access(ADDR_RATIO, 1'b1, 32'h0000_3300 + 32'(start + 2));
          end
        join
      end else begin
        pending_access(ADDR_RATIO, 1'b1, 32'h0000_3300 + 32'(start + 2));
        repeat (start)
          @(posedge hclk);
        core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      end
      wait (pending_done);
      outcome = {outcome, pending_status == OKAY ? "O" : pending_status == ERROR ? "E" : "-"};
      check(RESET, pending_status != ABANDONED, $sformatf("write with a core reset at cycle %0d never ended", start));
      wait_core_seen(20);
      reg_expect(ADDR_RATIO, RATIO_RESET, RESET, $sformatf("RATIO after a core reset at cycle %0d of its write", start));
      reg_write(ADDR_RATIO, 32'h0000_4400 + 32'(start + 2));
      reg_expect(ADDR_RATIO, 32'h0000_4400 + 32'(start + 2), RESET, "write after the core reset");
      repeat (16)
        @(posedge hclk);
      reg_expect(ADDR_RATIO, 32'h0000_4400 + 32'(start + 2), RESET, "write after the core reset, later");
    end
    $display("reset: write responses with the core reset starting at cycles -2 to %0d: %s",
             CORE_ACCESS_WAITS + 2, outcome);
  endtask

  // Refused reads
  // Every round of the refusals case has all its refused cycles on its last pair, and all its pairs
  // complete. By the interface specification its result then comes later than that of a round
  // without refusals by exactly those cycles, so the refused cycles can be read off the latency.
  localparam int LONE_LATENCY = 45;

  logic [15:0] refused_mem [CAND_DEPTH];
  int refused_count = 0;

  task automatic test_refusals();
    string path;
    int    first;
    int    last;
    int    size;
    int    latency;
    int    expected;
    int    seen;
    int    seen_total;
    int    rounds;

    test_case("refusals");
    path = "tests/cases/refusals/refused.hex";
    refused_mem[0] = '1;
    if (check_log::readable(path))
      $readmemh(path, refused_mem);
    refused_count = entry_count(144'(refused_mem[0]), 16, CAND_DEPTH, path, 1'b1);
    check(CASE, refused_count == cand_count, $sformatf("refused.hex has %0d entries for %0d candidates",
                                                       refused_count, cand_count));
    seen_total = 0;
    rounds = 0;
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < result_seen[c]; r++) begin
        first = round_first[c][r];
        last = round_last[c][r];
        size = last - first + 1;
        expected = 0;
        for (int i = first; i <= last && i < refused_count; i++)
          expected += int'(refused_mem[1 + i]);
        latency = int'(present_cycle[c][r] - accept_cycle[first]);
        seen = latency - (LONE_LATENCY + size - 1);
        check(TIMING, accept_cycle[last] - accept_cycle[first] == longint'(size - 1),
              $sformatf("refusals: context %0d round %0d was not accepted on consecutive cycles", c, r));
        check(TIMING, seen == expected,
              $sformatf("refusals: context %0d round %0d of %0d took %0d cycles, expected %0d plus %0d refused",
                        c, r, size, latency, LONE_LATENCY + size - 1, expected));
        $display("refusals: context %0d round %0d of %0d candidates, latency %0d, %0d refused cycles seen", c, r,
                 size, latency, seen);
        seen_total += seen;
        rounds++;
      end
    $display("refusals: %0d refused cycles seen over %0d rounds", seen_total, rounds);
    check(TIMING, seen_total > 0, "refusals: no refused cycle seen in any latency");
  endtask

  // Register accesses cut by resets
  // The resets run at their minimum lengths and are first sampled at hclk edge `offset` of the
  // access, counted from its address phase. At 0 and below the reset comes first, and the address
  // phase is taken at edge 1 - offset with the reset low. The slave still takes it at the first two.
  task automatic cut_access(input logic [11:0] addr, input bit write, input logic [31:0] data, input int offset,
                            input bit core, input bit bus);
    @(posedge hclk);
    if (offset < 1) begin
      fork
        if (core)
          core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
        if (bus)
          bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
        begin
          repeat (-offset)
            @(negedge hclk);
          pending_access(addr, write, data);
        end
      join
    end else begin
      pending_access(addr, write, data);
      repeat (offset - 1)
        @(posedge hclk);
      fork
        if (core)
          core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
        if (bus)
          bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
      join
    end
    wait (pending_done);
    if (bus)
      wait_bus_ready();
    if (core)
      wait_core_seen(20);
  endtask

  function automatic string status_letter(input int status);
    return status == OKAY ? "O" : status == ERROR ? "E" : "-";
  endfunction

  // hresetn alone: writes taken with hresetn already low, and reads at every edge of the transfer
  task automatic test_reset_ahb_sweep();
    logic [31:0] ratio;
    logic [31:0] weight;
    string       outcome;

    reg_read(ADDR_RATIO, ratio);
    outcome = "";
    for (int offset = -1; offset <= 0; offset++) begin
      cut_access(ADDR_RATIO, 1'b1, ratio ^ 32'h0000_0F0F, offset, 1'b0, 1'b1);
      outcome = {outcome, status_letter(pending_status)};
      reg_expect(ADDR_RATIO, ratio, RESET,
                 $sformatf("RATIO after a write taken at edge %0d with hresetn low", 1 - offset));
    end
    $display("reset: writes taken at the second and first edge with hresetn low: %s", outcome);

    weight = 32'h0000_3C5A;
    reg_write(ADDR_WEIGHT0 + 12'h4, weight);
    reg_write(ADDR_DENOM, 32'h5);
    outcome = "";
    for (int offset = -1; offset <= 13; offset++) begin
      cut_access(ADDR_WEIGHT0 + 12'h4, 1'b0, '0, offset, 1'b0, 1'b1);
      outcome = {outcome, status_letter(pending_status)};
      check(RESET, pending_status != ERROR,
            $sformatf("read with an AHB reset at edge %0d ended with ERROR", offset));
      check(RESET, pending_status != OKAY || pending_data == weight,
            $sformatf("read with an AHB reset at edge %0d returned %h, expected %h", offset, pending_data, weight));
      reg_expect(ADDR_DENOM, 32'h5, RESET, $sformatf("DENOM after an AHB reset at edge %0d of a read", offset));
      reg_expect(ADDR_WEIGHT0 + 12'h4, weight, RESET,
                 $sformatf("WEIGHT_1 after an AHB reset at edge %0d of its read", offset));
    end
    $display("reset: read responses with an AHB reset from edge -1 to 13: %s", outcome);
  endtask

  // A core reset alone in every cycle of a read, and both resets together in every cycle of a
  // write and of a read
  task automatic test_reset_sweeps();
    logic [31:0] weight;
    logic [31:0] value;
    string       outcome;
    string       kind_name;
    bit          read;

    // The write sweep of test_reset_both steps from a fall before edge -1 to one just after edge 0
    cut_access(ADDR_RATIO, 1'b1, 32'h0000_4E00, 0, 1'b1, 1'b0);
    check(RESET, pending_status != ABANDONED, "write with a core reset at edge 0 never ended");
    reg_expect(ADDR_RATIO, RATIO_RESET, RESET, "RATIO after a core reset at edge 0 of its write");

    outcome = "";
    for (int offset = -2; offset <= CORE_ACCESS_WAITS + 2; offset++) begin
      weight = 32'h0000_5A00 + 32'(offset + 2);
      reg_write(ADDR_WEIGHT0 + 12'h4, weight);
      cut_access(ADDR_WEIGHT0 + 12'h4, 1'b0, '0, offset, 1'b1, 1'b0);
      outcome = {outcome, status_letter(pending_status)};
      check(RESET, pending_status != ABANDONED,
            $sformatf("read with a core reset at edge %0d never ended", offset));
      check(RESET, pending_status != OKAY || pending_data == weight || pending_data == 32'h0,
            $sformatf("read with a core reset at edge %0d returned %h, expected %h or 0", offset, pending_data,
                      weight));
      reg_expect(ADDR_WEIGHT0 + 12'h4, 32'h0, RESET,
                 $sformatf("WEIGHT_1 after a core reset at edge %0d of its read", offset));
      reg_expect(ADDR_RATIO, RATIO_RESET, RESET, $sformatf("RATIO after a core reset at edge %0d of a read", offset));
    end
    $display("reset: read responses with the core reset from edge -2 to %0d: %s", CORE_ACCESS_WAITS + 2, outcome);

    for (int kind = 0; kind < 2; kind++) begin
      read = kind == 1;
      kind_name = read ? "read" : "write";
      outcome = "";
      for (int offset = -1; offset <= 13; offset++) begin
        weight = 32'h0000_6B00 + 32'(offset + 1);
        value = 32'h0000_7C00 + 32'(offset + 1);
        reg_write(ADDR_WEIGHT0 + 12'h4, weight);
        cut_access(read ? ADDR_WEIGHT0 + 12'h4 : ADDR_RATIO, !read, value, offset, 1'b1, 1'b1);
        outcome = {outcome, status_letter(pending_status)};
        check(RESET, !read || pending_status != OKAY || pending_data == weight || pending_data == 32'h0,
              $sformatf("read with both resets at edge %0d returned %h, expected %h or 0", offset, pending_data,
                        weight));
        reg_expect(ADDR_ID, ID_VALUE, RESET, $sformatf("ID after both resets at edge %0d", offset));
        reg_expect(ADDR_RATIO, RATIO_RESET, RESET, $sformatf("RATIO after both resets at edge %0d", offset));
        reg_expect(ADDR_WEIGHT0 + 12'h4, 32'h0, RESET, $sformatf("WEIGHT_1 after both resets at edge %0d", offset));
        reg_write(ADDR_RATIO, value);
        reg_expect(ADDR_RATIO, value, RESET, "write after both resets");
        repeat (16)
          @(posedge hclk);
        reg_expect(ADDR_RATIO, value, RESET, "write after both resets, later");
      end
      $display("reset: %s responses with both resets from edge -1 to 13: %s", kind_name, outcome);
    end
  endtask

  // Both resets at their minimum lengths from the power-up state
  task automatic start_up_minimum();
    fork
      core_reset(RESET_CLK_CYCLES, RESET_HCLK_CYCLES);
      bus_reset(RESET_HCLK_CYCLES, RESET_CLK_CYCLES);
    join
    wait_bus_ready();
    wait_core_seen(20);
    @(negedge clk);
    res_ready = 1'b1;
    repeat (4)
      @(posedge clk);
  endtask

  // Results pushed by both contexts in one cycle
  // Round C of context 0 is dropped early enough to push its result in the cycle in which round B of
  // context 1 pushes. B started first, so it must leave first and within the bound. The case meets no
  // refused read, so every round accepted on consecutive cycles is held to the bound.
  localparam int LATENCY_BOUND = 48;

  task automatic test_push_tie();
    int rounds;
    int latency;

    test_case("push_tie");
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < result_seen[c]; r++)
        for (int d = 0; d < 2; d++)
          for (int s = 0; s < result_seen[d]; s++)
            if (expect_entry[c][r] < expect_entry[d][s])
              check(RESULTS, present_cycle[c][r] < present_cycle[d][s],
                    $sformatf("push_tie: context %0d result %0d left in cycle %0d, after context %0d result %0d in %0d",
                              c, r, present_cycle[c][r] - accept_cycle[0], d, s,
                              present_cycle[d][s] - accept_cycle[0]));
    latency = largest_latency(rounds);
    check(TIMING, rounds == round_total[0] + round_total[1],
          $sformatf("push_tie: %0d of %0d rounds accepted on consecutive cycles", rounds,
                    round_total[0] + round_total[1]));
    check(TIMING, latency <= LATENCY_BOUND,
          $sformatf("push_tie: a round accepted on consecutive cycles took %0d cycles, over %0d", latency,
                    LATENCY_BOUND));
    $display("push_tie: largest latency %0d over %0d rounds", latency, rounds);
  endtask

  // A picture during a solve
  // The solver copies STATS_SLOT when SOLVE is written, so a picture can fill a slot that the solve
  // does not read while it runs. Slots 0, 1 and 3 still hold the pictures of stats_mid.
  task automatic test_solve_overlap();
    load_writes("solve_overlap");
    load_pictures("solve_overlap", 1'b1);
    load_expected("solve_overlap");
    apply_writes();
    run_solve_steps("solve_overlap", '1, 1'b1);
    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY, STATS, "solve_overlap: STATUS before the picture");
    send_pictures(1'b1);
    wait_status_clear(STATUS_STATS_BUSY, 4000, "statistics");
    reg_expect(ADDR_STATUS, STATUS_SOLVER_BUSY | STATUS_PICTURE_DONE, STATS,
               "solve_overlap: STATUS after the picture, with the solve still running");
    wait_status_clear(STATUS_SOLVER_BUSY, 8000, "solve_overlap SOLVE");
    $display("solve_overlap: %0d beats during the solve, which ended %0d reads of STATUS after the picture",
             pic_count, status_reads);
    check_registers("solve_overlap");
    check_stats_words(1);
  endtask

  // Watchdog
  longint watchdog_cycles = 1000000;
  int     quiet_limit = 40000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle > 0);
    while (cycle < watchdog_cycles && quiet_cycles < quiet_limit)
      @(posedge clk);
    if (quiet_cycles >= quiet_limit)
      fail(RESET, $sformatf("watchdog: no transfer on any port for %0d cycles", quiet_limit));
    else
      fail(RESET, $sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
    finish_test();
  end

  // Summary
  task automatic finish_test();
    if (u_ahb.hang_count > 0)
      fail(AHB, $sformatf("%0d transfers never completed", u_ahb.hang_count));
    check_log::report();
    if (check_log::error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first %s", check_log::error_total, check_log::first_error);
    $finish;
  endtask

  string test = "workload";
  int    seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E37_79B9;
    $display("test %s, clk period %0.4f ns", test, period_ns);

    // From a random start state the design's own assertions mean nothing until the first reset
    // has gone through the synchronisers, so they are off until then.
    $assertoff;
    if (test == "reset_both")
      start_up_minimum();
    else
      start_up();
    $asserton;
    case (test)
      "workload": test_workload();
      "conflicts", "order", "contexts": test_case(test);
      "weights": test_weights();
      "backpressure": test_backpressure();
      "stats_small", "stats_mid": test_stats(test);
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      default: fail(CASE, $sformatf("unknown test %s", test));
    endcase

    // Directed cases added to related runs, since the bench has no run to spare
    case (test)
      "conflicts": test_refusals();
      "contexts": begin
        test_case("handover");
        test_push_tie();
      end
      "stats_mid": test_solve_overlap();
      "reset_ahb": test_reset_ahb_sweep();
      "reset_both": test_reset_sweeps();
      default: ;
    endcase
    repeat (16)
      @(posedge clk);
    finish_test();
  end

endmodule
