// Unit test of wpe_stats: region words and histograms against a direct computation
`timescale 1ns / 1ps

module tb_stats;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pic_valid = 1'b0;
  logic        pic_ready;
  logic        pic_sof = 1'b0;
  logic [79:0] pic_data = '0;
  logic [9:0]  pic_w = 10'd64;
  logic [12:0] pic_h = 13'd34;
  logic [5:0]  reg_w = 6'd2;
  logic [8:0]  reg_h = 9'd2;
  logic [1:0]  stats_slot = 2'd0;
  logic        stats_busy;
  logic        picture_done;
  logic        rb_req = 1'b0;
  logic [3:0]  rb_macro = '0;
  logic [7:0]  rb_addr = '0;
  logic        rb_done;
  logic [63:0] rb_data;
  logic        sol_rd_req = 1'b0;
  logic [3:0]  sol_rd_macro = '0;
  logic [7:0]  sol_rd_addr = '0;
  logic        sol_rd_gnt;
  logic        sol_rd_valid;
  logic [61:0] sol_rd_data;

  always #0.3367 clk = !clk;

  wpe_stats dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pic_valid    (pic_valid),
    .pic_ready    (pic_ready),
    .pic_sof      (pic_sof),
    .pic_data     (pic_data),
    .pic_w        (pic_w),
    .pic_h        (pic_h),
    .reg_w        (reg_w),
    .reg_h        (reg_h),
    .stats_slot   (stats_slot),
    .stats_busy   (stats_busy),
    .picture_done (picture_done),
    .rb_req       (rb_req),
    .rb_macro     (rb_macro),
    .rb_addr      (rb_addr),
    .rb_done      (rb_done),
    .rb_data      (rb_data),
    .sol_rd_req   (sol_rd_req),
    .sol_rd_macro (sol_rd_macro),
    .sol_rd_addr  (sol_rd_addr),
    .sol_rd_gnt   (sol_rd_gnt),
    .sol_rd_valid (sol_rd_valid),
    .sol_rd_data  (sol_rd_data)
  );

  // Expected macro contents
  logic [63:0] expected [12][256];
  bit          known [12][256];
  int          errors = 0;

  // Picture under test
  int          width;
  int          height;
  int          col_beats;
  int          row_lines;
  logic [9:0]  sample [];

  function automatic logic [9:0] pixel(int x, int y);
    return sample[y * width * 8 + x];
  endfunction

  task automatic make_picture(int w, int h, int rw, int rh, int pattern);
    width = w;
    height = h;
    col_beats = rw;
    row_lines = rh;
    sample = new[w * 8 * h];
    for (int y = 0; y < h; y++) begin
      for (int x = 0; x < w * 8; x++) begin
        case (pattern)
          0: sample[y * w * 8 + x] = 10'($urandom_range(0, 1023));
          1: sample[y * w * 8 + x] = 10'd1023;
          default: sample[y * w * 8 + x] = 10'((x * 7 + y * 13 + $urandom_range(0, 40)) % 1024);
        endcase
      end
    end
  endtask

  // Region words and histogram of a finished picture
  task automatic expect_picture(int slot);
    longint unsigned sum [510];
    longint unsigned squares [510];
    bit              touched [510];
    longint unsigned counts [32];
    for (int k = 0; k < 510; k++) begin
      sum[k] = 0;
      squares[k] = 0;
      touched[k] = 0;
    end
    for (int b = 0; b < 32; b++) begin
      counts[b] = 0;
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width * 8; x++) begin
        int col;
        int row;
        int k;
        longint unsigned value;
        col = (x / 8) / col_beats;
        row = y / row_lines;
        if (col > 29) col = 29;
        if (row > 16) row = 16;
        k = row * 30 + col;
        value = longint'(pixel(x, y));
        sum[k] += value;
        squares[k] += value * value;
        touched[k] = 1;
        counts[value >> 5] += 1;
      end
    end
    for (int k = 0; k < 510; k++) begin
      if (touched[k]) begin
        expected[3 * slot + k % 2][k / 2] = {2'b00, squares[k][35:0], sum[k][25:0]};
        known[3 * slot + k % 2][k / 2] = 1;
      end
    end
    for (int b = 0; b < 32; b++) begin
      expected[3 * slot + 2][b] = {39'd0, counts[b][24:0]};
      known[3 * slot + 2][b] = 1;
    end
  endtask

  // Picture stream
  int gap_percent = 0;
  int stall_cycles = 0;
  bit count_stalls = 0;

  task automatic step();
    @(posedge clk);
    #0.01;
  endtask

  task automatic send_beat(logic sof, logic [79:0] data);
    while (gap_percent != 0 && $urandom_range(0, 99) < gap_percent) begin
      pic_valid = 1'b0;
      step();
    end
    pic_valid = 1'b1;
    pic_sof = sof;
    pic_data = data;
    while (!pic_ready) begin
      step();
    end
    step();
    pic_valid = 1'b0;
    pic_sof = 1'b0;
  endtask

  task automatic send_picture(int lines);
    for (int y = 0; y < lines; y++) begin
      for (int bx = 0; bx < width; bx++) begin
        logic [79:0] data;
        for (int i = 0; i < 8; i++) begin
          data[10 * i +: 10] = pixel(bx * 8 + i, y);
        end
        send_beat(y == 0 && bx == 0, data);
      end
    end
  endtask

  always @(posedge clk) begin
    if (count_stalls && pic_valid && !pic_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
  end

  int done_count = 0;
  int deferred_writes = 0;
  int paired_writes = 0;

  always @(posedge clk) begin
    if (rst_n && dut.defer) begin
      deferred_writes <= deferred_writes + 1;
    end
    if (rst_n && dut.late_valid && dut.op3_write) begin
      paired_writes <= paired_writes + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && picture_done) begin
      done_count <= done_count + 1;
    end
  end

  task automatic wait_done(int count);
    int timeout;
    timeout = 0;
    while (done_count < count) begin
      step();
      timeout++;
      if (timeout > 1000) begin
        $error("no picture_done");
        errors++;
        return;
      end
    end
    step();
    if (stats_busy) begin
      $error("stats_busy after picture_done");
      errors++;
    end
  endtask

  // Register read-back of every known word of a slot
  task automatic check_slot(int slot, string name);
    int checked;
    checked = 0;
    for (int m = 3 * slot; m < 3 * slot + 3; m++) begin
      for (int a = 0; a < 256; a++) begin
        if (known[m][a]) begin
          rb_req = 1'b1;
          rb_macro = 4'(m);
          rb_addr = 8'(a);
          step();
          rb_req = 1'b0;
          while (!rb_done) begin
            step();
          end
          if (rb_data !== expected[m][a]) begin
            $error("%s: macro %0d address %0d read %h, expected %h", name, m, a, rb_data, expected[m][a]);
            errors++;
          end
          checked++;
        end
      end
    end
    $display("%s: %0d words of slot %0d checked", name, checked, slot);
  endtask

  // Solver port reads of a slot that no picture writes
  int          sol_slot = -1;
  int          sol_reads = 0;
  int          sol_pending [$];

  always @(posedge clk) begin
    if (rst_n && sol_rd_valid) begin
      int word;
      word = sol_pending.pop_front();
      if (sol_rd_data !== expected[word / 256][word % 256][61:0]) begin
        $error("solver port: macro %0d address %0d read %h, expected %h",
               word / 256, word % 256, sol_rd_data, expected[word / 256][word % 256]);
        errors++;
      end
      sol_reads <= sol_reads + 1;
    end
    if (sol_rd_req && sol_rd_gnt) begin
      sol_pending.push_back(int'(sol_rd_macro) * 256 + int'(sol_rd_addr));
      sol_rd_req <= 1'b0;
    end else if (!sol_rd_req && sol_slot >= 0 && $urandom_range(0, 3) == 0) begin
      int m;
      int a;
      m = 3 * sol_slot + $urandom_range(0, 2);
      a = (m % 3 == 2) ? $urandom_range(0, 31) : $urandom_range(0, 254);
      if (known[m][a]) begin
        sol_rd_req <= 1'b1;
        sol_rd_macro <= 4'(m);
        sol_rd_addr <= 8'(a);
      end
    end
  end

  task automatic run_picture(string name, int slot, int w, int h, int rw, int rh, int pattern, int gaps);
    int first_stalls;
    stats_slot = 2'(slot);
    pic_w = 10'(w);
    pic_h = 13'(h);
    reg_w = 6'(rw);
    reg_h = 9'(rh);
    make_picture(w, h, rw, rh, pattern);
    gap_percent = gaps;
    first_stalls = stall_cycles;
    count_stalls = 1;
    send_picture(h);
    count_stalls = 0;
    wait_done(done_count + 1);
    $display("%s: %0dx%0d beats, %0d stall cycles", name, w, h, stall_cycles - first_stalls);
    expect_picture(slot);
  endtask

  initial begin
    int base_stalls;
    for (int m = 0; m < 12; m++) begin
      for (int a = 0; a < 256; a++) begin
        known[m][a] = 0;
      end
    end
    repeat (4) step();
    rst_n = 1'b1;
    step();

    // Small picture of the plan: 64 x 34 beats, REG_W 2, REG_H 2, the last column six beats wide
    run_picture("plain", 0, 64, 34, 2, 2, 0, 0);
    if (stall_cycles != 0) begin
      $error("plain: pic_ready dropped for %0d cycles at full rate", stall_cycles);
      errors++;
    end
    check_slot(0, "plain");

    // Gaps on the link, and solver reads of slot 0 from now on
    sol_slot = 0;
    run_picture("gaps", 1, 64, 34, 2, 2, 2, 30);
    check_slot(1, "gaps");

    // 29 region columns, so region column 28 and column 0 of the next line share a macro two beats apart
    run_picture("deferred", 2, 57, 20, 2, 3, 0, 0);
    base_stalls = stall_cycles;
    if (deferred_writes < 10) begin
      $error("deferred: only %0d deferred region writes", deferred_writes);
      errors++;
    end
    check_slot(2, "deferred");

    // Last region row of four lines and a last column of one beat
    run_picture("edges", 3, 59, 36, 2, 2, 2, 0);
    if (stall_cycles != base_stalls) begin
      $error("edges: pic_ready dropped for %0d cycles at full rate", stall_cycles - base_stalls);
      errors++;
    end
    check_slot(3, "edges");

    // Pictures of one to three beats per line
    run_picture("narrow1", 1, 1, 40, 2, 3, 0, 0);
    check_slot(1, "narrow1");
    run_picture("narrow2", 2, 2, 40, 2, 1, 0, 10);
    check_slot(2, "narrow2");
    run_picture("narrow3", 3, 3, 20, 2, 2, 0, 0);
    check_slot(3, "narrow3");

    // One full 256 x 255 region of 1023, the widest sums
    run_picture("full", 1, 32, 255, 32, 255, 1, 0);
    check_slot(1, "full");

    // An abandoned picture: half of it, then a whole one into the same slot
    stats_slot = 2'd2;
    pic_w = 10'd60;
    pic_h = 13'd34;
    make_picture(60, 34, 2, 2, 0);
    send_picture(17);
    run_picture("restart", 2, 60, 34, 2, 2, 2, 5);
    check_slot(2, "restart");

    // Two pictures back to back: the second waits for the first histogram
    stats_slot = 2'd3;
    make_picture(60, 34, 2, 2, 0);
    send_picture(34);
    expect_picture(3);
    run_picture("back-to-back", 2, 60, 34, 2, 2, 0, 0);
    check_slot(2, "back-to-back");
    check_slot(3, "back-to-back");

    sol_slot = -1;
    repeat (20) step();
    $display("deferred region writes: %0d, of them beside another write: %0d", deferred_writes, paired_writes);
    if (paired_writes == 0) begin
      $error("no deferred write shared its cycle with another region write");
      errors++;
    end
    $display("solver port: %0d reads checked", sol_reads);
    if (sol_reads < 100) begin
      $error("too few solver port reads");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_stats");
    end else begin
      $display("FAIL tb_stats: %0d errors", errors);
    end
    $finish;
  end

endmodule
