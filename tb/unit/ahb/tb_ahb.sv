// Unit test of the AHB slave, register crossing and register file
module tb_ahb;
  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CLK_HALF = 336.7;
  localparam realtime HCLK_HALF = 1250.0;
  localparam realtime HCLK_START = 1130.0;
  localparam realtime CORE_RESET_MIN = 16 * 2 * CLK_HALF;
  localparam realtime AHB_RESET_MIN = 16 * 2 * CLK_HALF;
  localparam int SWEEP_STEPS = 240;
  localparam realtime SWEEP_STEP = 167.0;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] BYTE = 3'b000;
  localparam logic [2:0] HALF = 3'b001;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic [2:0] DOUBLE = 3'b011;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] HSTAT = 12'h004;
  localparam logic [11:0] PIC_SIZE = 12'h100;
  localparam logic [11:0] REGION = 12'h104;
  localparam logic [11:0] STATS_SLOT = 12'h108;
  localparam logic [11:0] STATUS = 12'h10C;
  localparam logic [11:0] RATIO = 12'h110;
  localparam logic [11:0] SOLVE = 12'h114;
  localparam logic [11:0] DENOM = 12'h118;
  localparam logic [11:0] WEIGHT_0 = 12'h120;
  localparam logic [11:0] STATS_ADDR = 12'h130;
  localparam logic [11:0] STATS_LO = 12'h134;
  localparam logic [11:0] STATS_HI = 12'h138;
  localparam logic [11:0] DMAX = 12'h13C;

  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_RESET = 2;
  localparam int RESULT_ANY = -1;

  // Clocks and raw resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // AHB bus, one slave, so hready is its own hreadyout
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Design
  logic            core_rst_n;
  logic            ahb_rst_n;
  logic            reg_access;
  logic [9:0]      reg_address;
  logic            reg_write;
  logic [31:0]     reg_wdata;
  logic            reg_hold;
  logic [31:0]     reg_rdata;
  logic [3:0][7:0] weight_delta;
  logic [3:0][7:0] weight_offset;
  logic [2:0]      log2_denom;
  logic [9:0]      pic_w;
  logic [12:0]     pic_h;
  logic [5:0]      reg_w;
  logic [8:0]      reg_h;
  logic [1:0]      stats_slot;
  logic            stats_busy = 1'b0;
  logic            picture_done = 1'b0;
  logic            rb_req;
  logic [3:0]      rb_macro;
  logic [7:0]      rb_addr;
  logic            rb_done = 1'b0;
  logic [63:0]     rb_data;
  logic            solve_start;
  logic [3:0]      solve_mask;
  logic [7:0]      ratio_lo;
  logic [7:0]      ratio_hi;
  logic            solver_busy = 1'b0;
  logic            solve_error = 1'b0;
  logic            weight_wr = 1'b0;
  logic [1:0]      weight_wr_index = '0;
  logic [7:0]      weight_wr_delta = '0;
  logic [7:0]      weight_wr_offset = '0;
  logic            denom_wr = 1'b0;
  logic [2:0]      denom_wr_value = '0;
  logic            dmax_wr = 1'b0;
  logic [1:0]      dmax_wr_index = '0;
  logic [2:0]      dmax_wr_value = '0;

  wpe_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(core_rst_n)
  );

  // The slave takes the port output, one hclk edge ahead of the logic output, as in the top
  wpe_reset_sync u_ahb_reset_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .scan_mode   (scan_mode),
    .reset_n_port(ahb_rst_n),
    .reset_n_out ()
  );

  wpe_ahb_slave u_ahb (
    .hclk         (hclk),
    .hrst_n       (ahb_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ahb_hsel     (hsel),
    .ahb_haddr    (haddr),
    .ahb_htrans   (htrans),
    .ahb_hwrite   (hwrite),
    .ahb_hsize    (hsize),
    .ahb_hwdata   (hwdata),
    .ahb_hready   (hreadyout),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp    (hresp),
    .ahb_hrdata   (hrdata),
    .reg_access   (reg_access),
    .reg_address  (reg_address),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_hold     (reg_hold),
    .reg_rdata    (reg_rdata)
  );

  wpe_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (reg_access),
    .address         (reg_address),
    .write           (reg_write),
    .wdata           (reg_wdata),
    .hold            (reg_hold),
    .rdata           (reg_rdata),
    .weight_delta    (weight_delta),
    .weight_offset   (weight_offset),
    .log2_denom      (log2_denom),
    .pic_w           (pic_w),
    .pic_h           (pic_h),
    .reg_w           (reg_w),
    .reg_h           (reg_h),
    .stats_slot      (stats_slot),
    .stats_busy      (stats_busy),
    .picture_done    (picture_done),
    .rb_req          (rb_req),
    .rb_macro        (rb_macro),
    .rb_addr         (rb_addr),
    .rb_done         (rb_done),
    .rb_data         (rb_data),
    .solve_start     (solve_start),
    .solve_mask      (solve_mask),
    .ratio_lo        (ratio_lo),
    .ratio_hi        (ratio_hi),
    .solver_busy     (solver_busy),
    .solve_error     (solve_error),
    .weight_wr       (weight_wr),
    .weight_wr_index (weight_wr_index),
    .weight_wr_delta (weight_wr_delta),
    .weight_wr_offset(weight_wr_offset),
    .denom_wr        (denom_wr),
    .denom_wr_value  (denom_wr_value),
    .dmax_wr         (dmax_wr),
    .dmax_wr_index   (dmax_wr_index),
    .dmax_wr_value   (dmax_wr_value)
  );

  // Error counting, from the end of the first reset on
  int errors = 0;
  bit started = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $realtime, message);
  endtask

  task automatic check(input logic [31:0] seen, input logic [31:0] expected, input string what);
    if (seen !== expected) begin
      fail($sformatf("%s: read %08h, expected %08h", what, seen, expected));
    end
  endtask

  // AHB protocol rules on the slave outputs
  logic previous_readyout = 1'b1;
  logic previous_resp = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && ahb_rst_n) begin
      if (hresp && hreadyout && !(previous_resp && !previous_readyout)) begin
        fail("ERROR response without its first cycle");
      end
      if (previous_resp && !previous_readyout && !(hresp && hreadyout)) begin
        fail("first ERROR cycle not followed by the second");
      end
    end
    previous_readyout <= hreadyout;
    previous_resp <= hresp;
  end

  // Longest data phase of a core access while both sides are out of reset and no read-back
  // is pending
  bit measure_waits = 1'b0;
  int wait_cycles = 0;
  int longest_wait = 0;

  always @(posedge hclk) begin
    if (!hreadyout && !hresp) begin
      wait_cycles++;
    end else if (hreadyout) begin
      if (measure_waits && wait_cycles + 1 > longest_wait) begin
        longest_wait = wait_cycles + 1;
      end
      wait_cycles = 0;
    end
  end

  // Core register writes seen by the register file, per target address
  int ratio_writes = 0;

  always @(posedge clk) begin
    if (core_rst_n && reg_access && reg_write && reg_address == RATIO[11:2]) begin
      ratio_writes++;
    end
  end

  // Statistics read-back stand-in
  int readback_delay = 25;
  int readback_count = 0;
  logic [3:0] last_rb_macro;
  logic [7:0] last_rb_addr;

  initial begin
    forever begin
      @(posedge clk);
      if (rb_req && core_rst_n && started) begin
        last_rb_macro = rb_macro;
        last_rb_addr = rb_addr;
        readback_count++;
        repeat (readback_delay) @(posedge clk);
        #50;
        rb_data = {8'hA5, 20'h0, last_rb_macro, 24'h0, last_rb_addr};
        rb_done = 1'b1;
        @(posedge clk);
        #50;
        rb_done = 1'b0;
      end
    end
  end

  int solve_starts = 0;
  logic [3:0] last_solve_mask;

  always @(posedge clk) begin
    if (solve_start && core_rst_n && started) begin
      solve_starts++;
      last_solve_mask = solve_mask;
    end
  end

  // Drive a core-domain pulse from the testbench
  task automatic core_pulse(ref logic signal);
    @(posedge clk);
    #50;
    signal = 1'b1;
    @(posedge clk);
    #50;
    signal = 1'b0;
  endtask

  // AHB master: a list of transfers, pipelined when gap is 0
  logic [11:0] list_addr [16];
  logic        list_write [16];
  logic [31:0] list_wdata [16];
  logic [2:0]  list_size [16];
  int          list_result [16];
  logic [31:0] list_rdata [16];
  int          list_count = 0;

  task automatic list_clear();
    list_count = 0;
  endtask

  task automatic list_add(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                          input logic [2:0] size = WORD);
    list_addr[list_count] = addr;
    list_write[list_count] = write;
    list_wdata[list_count] = wdata;
    list_size[list_count] = size;
    list_result[list_count] = RESULT_RESET;
    list_rdata[list_count] = 'x;
    list_count++;
  endtask

  // Signals change at the falling edge and the outputs are read there, so nothing races the
  // rising edge. A falling hresetn ends the list, as it would reset a real master.
  task automatic list_run(input int gap = 0);
    int issue = 0;
    int data_index = -1;
    int idle_cycles = 0;
    int watchdog = 0;
    while (issue < list_count || data_index >= 0) begin
      @(negedge hclk);
      watchdog++;
      if (!hresetn || watchdog > 2000) begin
        if (watchdog > 2000) begin
          fail("AHB transfer never ended");
        end
        hsel = 1'b0;
        htrans = IDLE;
        return;
      end
      if (data_index >= 0 && list_write[data_index]) begin
        hwdata = list_wdata[data_index];
      end
      if (issue < list_count && (data_index < 0 || gap == 0) && idle_cycles >= gap) begin
        hsel = 1'b1;
        haddr = list_addr[issue];
        htrans = NONSEQ;
        hwrite = list_write[issue];
        hsize = list_size[issue];
      end else begin
        hsel = 1'b0;
        htrans = IDLE;
      end
      if (hreadyout) begin
        if (data_index >= 0) begin
          list_result[data_index] = hresp ? RESULT_ERROR : RESULT_OKAY;
          list_rdata[data_index] = hrdata;
          data_index = -1;
          idle_cycles = 0;
        end else begin
          idle_cycles++;
        end
        if (htrans == NONSEQ) begin
          data_index = issue;
          issue++;
        end
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data,
                           input int expected = RESULT_OKAY, input logic [2:0] size = WORD);
    list_clear();
    list_add(addr, 1'b1, data, size);
    list_run();
    if (expected >= 0 && list_result[0] != expected) begin
      fail($sformatf("write %03h: result %0d, expected %0d", addr, list_result[0], expected));
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int result,
                          input logic [2:0] size = WORD);
    list_clear();
    list_add(addr, 1'b0, '0, size);
    list_run();
    data = list_rdata[0];
    result = list_result[0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    int result;
    ahb_read(addr, data, result);
    if (result != RESULT_OKAY) begin
      fail($sformatf("read %03h: result %0d", addr, result));
    end else begin
      check(data, expected, $sformatf("register %03h", addr));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int result;
    int polls = 0;
    do begin
      ahb_read(HSTAT, data, result);
      polls++;
    end while (data[0] && polls < 100);
    if (data[0]) begin
      fail("HSTAT.core_in_reset stuck at 1");
    end
  endtask

  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset(input realtime length);
    hresetn = 1'b0;
    #(length);
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
  endtask

  // Handshake phase at the edge where a synchronised reset takes effect
  int core_phases [string];
  int ahb_phases [string];
  logic core_rst_previous = 1'b0;
  logic ahb_rst_previous = 1'b0;

  function automatic string handshake_phase();
    logic loaded = u_ahb.loaded_q;
    logic req = u_ahb.u_crossing.req_q;
    logic ack_sync = u_ahb.u_crossing.ack_sync;
    logic req_sync = u_ahb.u_crossing.req_sync;
    logic pending = u_ahb.u_crossing.pending_q;
    logic ack = u_ahb.u_crossing.ack_q;
    if (!req && !ack_sync && !req_sync && !pending && !ack) begin
      return loaded ? "loaded" : "idle";
    end else if (req && !req_sync) begin
      return "raised";
    end else if (req && !pending && !ack) begin
      return "seen";
    end else if (req && pending) begin
      return "taken";
    end else if (req && ack && !ack_sync) begin
      return "acknowledged";
    end else if (req && ack_sync) begin
      return "done";
    end else if (!req && ack) begin
      return "dropped";
    end else if (!req && ack_sync) begin
      return "released";
    end
    return $sformatf("other %b%b%b%b%b%b", loaded, req, ack_sync, req_sync, pending, ack);
  endfunction

  always @(posedge clk) begin
    if (core_rst_previous && !core_rst_n) begin
      core_phases[handshake_phase()]++;
    end
    core_rst_previous <= core_rst_n;
  end

  always @(posedge hclk) begin
    if (ahb_rst_previous && !ahb_rst_n) begin
      ahb_phases[handshake_phase()]++;
    end
    ahb_rst_previous <= ahb_rst_n;
  end

  // At hclk edges the core has always seen a raised request and dropped its ack, so an hclk
  // reset cannot meet raised, seen or dropped.
  localparam string CORE_PHASES [8] = '{"loaded", "raised", "seen", "taken", "acknowledged", "done",
                                        "dropped", "released"};
  localparam string AHB_PHASES [5] = '{"loaded", "taken", "acknowledged", "done", "released"};

  task automatic check_phases(input int phases [string], input string required [], input string which);
    string text = "";
    foreach (required[i]) begin
      if (!phases.exists(required[i])) begin
        fail($sformatf("%s reset never met handshake phase %s", which, required[i]));
      end
    end
    foreach (phases[name]) begin
      text = {text, $sformatf(" %s %0d", name, phases[name])};
    end
    $display("%s reset during a write checked, phases met:%s", which, text);
  endtask

  // Tests
  logic [31:0] data;
  logic [31:0] previous_ratio;
  int result;
  int write_result;

  initial begin
    #(20ns);
    started = 1'b1;
    rst_n = 1'b1;
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
    wait_core_ready();

    // Reset values
    measure_waits = 1'b1;
    expect_read(ID, 32'h5750_4501);
    expect_read(HSTAT, 32'h0);
    expect_read(PIC_SIZE, 32'h0);
    expect_read(REGION, 32'h0);
    expect_read(STATS_SLOT, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(RATIO, 32'h0000_5530);
    expect_read(SOLVE, 32'h0);
    expect_read(DENOM, 32'h0);
    for (int k = 0; k < 4; k++) begin
      expect_read(WEIGHT_0 + 12'(4 * k), 32'h0);
    end
    expect_read(STATS_ADDR, 32'h0);
    expect_read(DMAX, 32'h0);
    expect_read(12'h008, 32'h0);
    expect_read(12'h0FC, 32'h0);
    expect_read(12'h11C, 32'h0);
    expect_read(12'h140, 32'h0);
    expect_read(12'hFFC, 32'h0);
    $display("reset values checked");

    // Write and read back every field
    ahb_write(PIC_SIZE, 32'hFFFF_FFFF);
    expect_read(PIC_SIZE, 32'h1FFF_03FF);
    ahb_write(REGION, 32'hFFFF_FFFF);
    expect_read(REGION, 32'h01FF_003F);
    ahb_write(STATS_SLOT, 32'hFFFF_FFFF);
    expect_read(STATS_SLOT, 32'h3);
    ahb_write(RATIO, 32'hFFFF_A5C3);
    expect_read(RATIO, 32'h0000_A5C3);
    ahb_write(DENOM, 32'hFFFF_FFFE);
    expect_read(DENOM, 32'h6);
    for (int k = 0; k < 4; k++) begin
      ahb_write(WEIGHT_0 + 12'(4 * k), 32'hFFFF_0000 | 32'(16'h8070 + 16'h0101 * k));
    end
    for (int k = 0; k < 4; k++) begin
      expect_read(WEIGHT_0 + 12'(4 * k), 32'(16'h8070 + 16'h0101 * k));
      check(32'(weight_delta[k]), 32'(8'h70 + k), "weight_delta");
      check(32'(weight_offset[k]), 32'(8'h80 + k), "weight_offset");
    end
    ahb_write(STATS_ADDR, 32'hFFFF_FFFF);
    expect_read(STATS_ADDR, 32'h0000_33FF);
    check(32'(pic_w), 32'h3FF, "pic_w");
    check(32'(pic_h), 32'h1FFF, "pic_h");
    check(32'(reg_w), 32'h3F, "reg_w");
    check(32'(reg_h), 32'h1FF, "reg_h");
    check(32'(stats_slot), 32'h3, "stats_slot");
    check(32'(ratio_lo), 32'hC3, "ratio_lo");
    check(32'(ratio_hi), 32'hA5, "ratio_hi");
    check(32'(log2_denom), 32'h6, "log2_denom");
    check(32'(readback_count), 32'h0, "read-back started by macro field 3");

    // Read-only and unmapped addresses ignore writes
    ahb_write(ID, 32'h1234_5678);
    ahb_write(HSTAT, 32'hFFFF_FFFF);
    ahb_write(DMAX, 32'hFFFF_FFFF);
    ahb_write(STATS_LO, 32'hFFFF_FFFF);
    ahb_write(12'h140, 32'hFFFF_FFFF);
    ahb_write(12'h080, 32'hFFFF_FFFF);
    expect_read(ID, 32'h5750_4501);
    expect_read(HSTAT, 32'h0);
    expect_read(DMAX, 32'h0);
    expect_read(12'h140, 32'h0);
    expect_read(12'h080, 32'h0);
    $display("write and read-back checked");

    // Sub-word and double-word transfers
    ahb_write(RATIO, 32'h0000_1111, RESULT_ERROR, BYTE);
    ahb_write(RATIO, 32'h0000_2222, RESULT_ERROR, HALF);
    ahb_write(RATIO, 32'h0000_3333, RESULT_ERROR, DOUBLE);
    ahb_write(12'h040, 32'h0000_3333, RESULT_ERROR, HALF);
    ahb_read(ID, data, result, BYTE);
    if (result != RESULT_ERROR) begin
      fail("byte read of ID not refused");
    end
    expect_read(RATIO, 32'h0000_A5C3);
    $display("sub-word refusal checked");

    // Back-to-back transfers, pipelined
    list_clear();
    list_add(RATIO, 1'b1, 32'h0000_0102);
    list_add(RATIO, 1'b0, '0);
    list_add(ID, 1'b0, '0);
    list_add(DENOM, 1'b1, 32'h3);
    list_add(HSTAT, 1'b0, '0);
    list_add(RATIO, 1'b0, '0, BYTE);
    list_add(DENOM, 1'b0, '0);
    list_add(RATIO, 1'b1, 32'h0000_0304);
    list_add(ID, 1'b1, 32'h0);
    list_add(RATIO, 1'b0, '0);
    list_run();
    for (int i = 0; i < 10; i++) begin
      if (list_result[i] != (i == 5 ? RESULT_ERROR : RESULT_OKAY)) begin
        fail($sformatf("pipelined transfer %0d: result %0d", i, list_result[i]));
      end
    end
    check(list_rdata[1], 32'h0000_0102, "pipelined RATIO");
    check(list_rdata[2], 32'h5750_4501, "pipelined ID");
    check(list_rdata[4], 32'h0, "pipelined HSTAT");
    check(list_rdata[6], 32'h3, "pipelined DENOM");
    check(list_rdata[9], 32'h0000_0304, "pipelined RATIO again");
    measure_waits = 1'b0;
    if (longest_wait > 16) begin
      fail($sformatf("core access took %0d hclk cycles", longest_wait));
    end
    $display("pipelined transfers checked, longest core access %0d hclk cycles", longest_wait);

    // Statistics read-back: reads of STATS_LO and STATS_HI wait for the answer
    ahb_write(STATS_ADDR, 32'h0000_215A);
    check(32'(rb_macro), 32'd7, "rb_macro of slot 2 macro 1");
    check(32'(rb_addr), 32'h5A, "rb_addr");
    expect_read(STATS_LO, 32'h0000_005A);
    expect_read(STATS_HI, 32'hA500_0007);
    readback_delay = 200;
    ahb_write(STATS_ADDR, 32'h0000_30C3);
    ahb_write(STATS_ADDR, 32'h0000_0011);
    expect_read(STATS_LO, 32'h0000_0011);
    expect_read(STATS_HI, 32'hA500_0000);
    check(32'(readback_count), 32'd3, "read-back count");
    readback_delay = 25;
    $display("statistics read-back checked");

    // Solver start, busy, table writes
    ahb_write(SOLVE, 32'h0000_000B);
    check(32'(solve_starts), 32'd1, "solve starts");
    check(32'(last_solve_mask), 32'hB, "solve mask");
    solver_busy = 1'b1;
    solve_error = 1'b1;
    ahb_write(SOLVE, 32'h0000_0004);
    check(32'(solve_starts), 32'd1, "SOLVE while busy");
    check(32'(solve_mask), 32'hB, "solve mask after a refused SOLVE");
    expect_read(SOLVE, 32'h0);
    expect_read(STATUS, 32'h6);
    weight_wr_index = 2'd2;
    weight_wr_delta = 8'hF6;
    weight_wr_offset = 8'h07;
    core_pulse(weight_wr);
    denom_wr_value = 3'd5;
    core_pulse(denom_wr);
    dmax_wr_index = 2'd3;
    dmax_wr_value = 3'd6;
    core_pulse(dmax_wr);
    dmax_wr_index = 2'd0;
    dmax_wr_value = 3'd2;
    core_pulse(dmax_wr);
    solver_busy = 1'b0;
    expect_read(WEIGHT_0 + 12'h8, 32'h0000_07F6);
    expect_read(DENOM, 32'h5);
    expect_read(DMAX, 32'h0000_6002);
    expect_read(STATUS, 32'h4);
    solve_error = 1'b0;

    // Same-cycle writes to one weight entry: the solver wins
    weight_wr_index = 2'd1;
    weight_wr_delta = 8'h11;
    weight_wr_offset = 8'h22;
    fork
      ahb_write(WEIGHT_0 + 12'h4, 32'h0000_3344);
      begin
        @(posedge clk iff u_ahb.u_crossing.capture);
        #50;
        weight_wr = 1'b1;
        @(posedge clk);
        #50;
        weight_wr = 1'b0;
      end
    join
    fork
      ahb_write(DENOM, 32'h0000_0001);
      begin
        denom_wr_value = 3'd4;
        @(posedge clk iff u_ahb.u_crossing.capture);
        #50;
        denom_wr = 1'b1;
        @(posedge clk);
        #50;
        denom_wr = 1'b0;
      end
    join
    expect_read(WEIGHT_0 + 12'h4, 32'h0000_2211);
    expect_read(DENOM, 32'h4);

    // Fields of slots that a SOLVE does not solve keep their values
    ahb_write(SOLVE, 32'h0000_0001);
    check(32'(solve_starts), 32'd2, "second solve start");
    expect_read(DMAX, 32'h0000_6002);
    $display("solver interface checked");

    // Status and the sticky picture_done bit
    stats_busy = 1'b1;
    core_pulse(picture_done);
    stats_busy = 1'b0;
    expect_read(STATUS, 32'h8);
    ahb_write(STATUS, 32'h0000_0007);
    expect_read(STATUS, 32'h8);
    ahb_write(STATUS, 32'h0000_0008);
    expect_read(STATUS, 32'h0);
    fork
      ahb_write(STATUS, 32'h0000_0008);
      begin
        @(posedge clk iff u_ahb.u_crossing.capture);
        #50;
        picture_done = 1'b1;
        @(posedge clk);
        #50;
        picture_done = 1'b0;
      end
    join
    expect_read(STATUS, 32'h8);
    ahb_write(STATUS, 32'h0000_0008);
    $display("status checked");

    // Core reset alone: core registers refuse, hclk registers answer
    ahb_write(RATIO, 32'h0000_7777);
    rst_n = 1'b0;
    repeat (6) @(posedge hclk);
    ahb_write(RATIO, 32'h0000_1234, RESULT_ERROR);
    ahb_read(RATIO, data, result);
    if (result != RESULT_ERROR) begin
      fail("core read during core reset not refused");
    end
    expect_read(HSTAT, 32'h1);
    expect_read(ID, 32'h5750_4501);
    rst_n = 1'b1;
    ahb_write(RATIO, 32'h0000_4321, RESULT_ERROR);
    wait_core_ready();
    expect_read(RATIO, 32'h0000_5530);
    ahb_write(RATIO, 32'h0000_4321);
    expect_read(RATIO, 32'h0000_4321);
    $display("core reset alone checked");

    // hclk reset alone: core registers keep their values
    ahb_reset(AHB_RESET_MIN);
    list_clear();
    list_add(ID, 1'b0, '0);
    list_add(ID, 1'b0, '0, BYTE);
    list_run();
    if (list_result[0] != RESULT_OKAY) begin
      fail("ID read in the first cycle after hresetn rises not answered");
    end else begin
      check(list_rdata[0], 32'h5750_4501, "ID in the first cycle after hresetn rises");
    end
    if (list_result[1] != RESULT_ERROR) begin
      fail("byte read in the second cycle after hresetn rises not refused");
    end
    ahb_reset(AHB_RESET_MIN);
    ahb_write(RATIO, 32'h0000_5555, RESULT_ERROR);
    ahb_write(RATIO, 32'h0000_6666);
    expect_read(RATIO, 32'h0000_6666);
    ahb_reset(AHB_RESET_MIN);
    list_clear();
    list_add(HSTAT, 1'b0, '0);
    list_add(RATIO, 1'b1, 32'h0000_5656);
    list_run();
    if (list_result[0] != RESULT_OKAY) begin
      fail("HSTAT read in the first cycle after hresetn rises not answered");
    end else begin
      check(list_rdata[0], 32'h0, "HSTAT in the first cycle after hresetn rises");
    end
    if (list_result[1] != RESULT_ERROR) begin
      fail("core write in the second cycle after hresetn rises not refused");
    end
    expect_read(RATIO, 32'h0000_6666);
    ahb_reset(AHB_RESET_MIN);
    repeat (2) @(posedge hclk);
    ahb_write(RATIO, 32'h0000_6767);
    expect_read(RATIO, 32'h0000_6767);
    $display("hclk reset alone and the first cycles after it checked");

    // Core reset during a write, started at every phase of the handshake
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int writes_before;
      writes_before = ratio_writes;
      fork
        ahb_write(RATIO, 32'(16'h1000 + step), RESULT_ANY);
        begin
          @(negedge hclk);
          #(step * SWEEP_STEP);
          core_reset(CORE_RESET_MIN);
        end
      join
      if (ratio_writes - writes_before > 1) begin
        fail($sformatf("core reset step %0d: write done %0d times", step, ratio_writes - writes_before));
      end
      if (list_result[0] == RESULT_OKAY && ratio_writes == writes_before) begin
        fail($sformatf("core reset step %0d: OKAY without a write", step));
      end
      wait_core_ready();
      expect_read(RATIO, 32'h0000_5530);
      ahb_write(RATIO, 32'(16'h2000 + step));
      expect_read(RATIO, 32'(16'h2000 + step));
    end
    check_phases(core_phases, CORE_PHASES, "core");

    // hclk reset during a write, started at every phase of the handshake
    previous_ratio = 32'(16'h2000 + SWEEP_STEPS - 1);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int writes_before;
      logic [31:0] value;
      writes_before = ratio_writes;
      value = 32'(16'h3000 + step);
      fork
        ahb_write(RATIO, value, RESULT_ANY);
        begin
          @(negedge hclk);
          #(step * SWEEP_STEP);
          ahb_reset(AHB_RESET_MIN);
        end
      join
      write_result = list_result[0];
      repeat (2) @(posedge hclk);
      ahb_read(RATIO, data, result);
      if (result != RESULT_OKAY) begin
        fail($sformatf("hclk reset step %0d: read in the third cycle after hresetn rises, result %0d",
                       step, result));
      end
      if (ratio_writes - writes_before > 1) begin
        fail($sformatf("hclk reset step %0d: write done %0d times", step, ratio_writes - writes_before));
      end
      if (ratio_writes - writes_before == 1) begin
        check(data, value, "RATIO after a write cut by an hclk reset");
      end else begin
        check(data, previous_ratio, "RATIO after a write lost to an hclk reset");
      end
      if (write_result == RESULT_OKAY && ratio_writes == writes_before) begin
        fail($sformatf("hclk reset step %0d: OKAY without a write", step));
      end
      previous_ratio = value + 32'h1000;
      ahb_write(RATIO, previous_ratio);
      expect_read(RATIO, previous_ratio);
    end
    check_phases(ahb_phases, AHB_PHASES, "hclk");

    // hclk reset while a read waits for the statistics unit: the held access must be dropped,
    // not answered later to the next request
    readback_delay = 300;
    ahb_write(STATS_ADDR, 32'h0000_1022);
    fork
      ahb_read(STATS_LO, data, result);
      begin
        repeat (20) @(posedge hclk);
        ahb_reset(AHB_RESET_MIN);
      end
    join
    repeat (2) @(posedge hclk);
    for (int i = 0; i < 30; i++) begin
      ahb_write(RATIO, 32'(16'h5000 + i));
      expect_read(RATIO, 32'(16'h5000 + i));
    end
    expect_read(STATS_LO, 32'h0000_0022);
    readback_delay = 25;

    // A core reset shorter than the minimum can end before the AHB side has dropped its
    // request. The core must then wait for req to fall instead of taking it again.
    for (int step = 0; step < 8; step++) begin
      fork
        ahb_write(RATIO, 32'(16'h6000 + step), RESULT_ANY);
        begin
          @(posedge hclk iff u_ahb.u_crossing.req_q);
          #(step * 173.0);
          core_reset(8 * 2 * CLK_HALF);
        end
      join
      wait_core_ready();
      expect_read(RATIO, 32'h0000_5530);
    end
    $display("held read cut by an hclk reset and short core resets checked");

    // Both resets together at their minimum lengths
    fork
      core_reset(CORE_RESET_MIN);
      ahb_reset(AHB_RESET_MIN);
    join
    repeat (2) @(posedge hclk);
    wait_core_ready();
    expect_read(RATIO, 32'h0000_5530);
    ahb_write(RATIO, 32'h0000_0A0B);
    expect_read(RATIO, 32'h0000_0A0B);

    // Scan mode passes the raw resets straight through
    scan_mode = 1'b1;
    #1ns;
    if (core_rst_n !== rst_n || ahb_rst_n !== hresetn) begin
      fail("reset synchronisers not bypassed in scan mode");
    end
    scan_mode = 1'b0;

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
