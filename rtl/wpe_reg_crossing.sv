// Register access crossing from hclk to clk, a four-phase req/ack handshake.
// The AHB side loads address, write flag and write data into held flops and raises req a few
// cycles later. The core side copies the held flops when its synchronised req rises, performs
// the access and raises ack, with the read data held beside it until the next access. After
// its own reset each side takes the other's signal only once it has seen it low, so a reset of
// one side alone neither repeats nor invents an access.
module wpe_reg_crossing (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB side
  input  logic        load,
  input  logic [9:0]  load_address,
  input  logic        load_write,
  input  logic [31:0] load_wdata,
  input  logic        start,
  input  logic        abort,
  output logic        idle,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        core_in_reset,

  // core side
  output logic        access,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_hold,
  input  logic [31:0] access_rdata
);

  logic        req_q;
  logic        ack_sync;
  logic        hold_clk;
  logic [9:0]  held_address_q;
  logic        held_write_q;
  logic [31:0] held_wdata_q;

  logic        req_sync;
  logic        core_reset_q;
  logic        armed_q;
  logic        pending_q;
  logic        ack_q;
  logic        capture;
  logic        copy_clk;
  logic [9:0]  copy_address_q;
  logic        copy_write_q;
  logic [31:0] copy_wdata_q;
  logic        rdata_clk;
  logic [31:0] rdata_q;

  // AHB side request
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (ack_sync || abort) begin
      req_q <= 1'b0;
    end
  end

  // The held flops have no reset, because after an hclk reset the core may still be copying
  // them for a request that the reset cut short.
  wpe_clock_gate u_hold_gate (
    .clk        (hclk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_address_q <= load_address;
    held_write_q <= load_write;
    held_wdata_q <= load_wdata;
  end

  wpe_sync2 u_ack_sync (
    .clk(hclk),
    .d  (ack_q),
    .q  (ack_sync)
  );

  wpe_sync2 u_in_reset_sync (
    .clk(hclk),
    .d  (core_reset_q),
    .q  (core_in_reset)
  );

  assign idle = !req_q && !ack_sync;
  assign done = req_q && ack_sync;
  assign done_rdata = rdata_q;

  // Core side handshake
  wpe_sync2 u_req_sync (
    .clk(clk),
    .d  (req_q),
    .q  (req_sync)
  );

  assign capture = req_sync && armed_q && !ack_q && !pending_q;
  assign access = pending_q && req_sync && !access_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
      armed_q <= 1'b0;
      pending_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      core_reset_q <= 1'b0;
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      if (capture) begin
        pending_q <= 1'b1;
      end else if (access || !req_sync) begin
        pending_q <= 1'b0;
      end
      if (access) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Core copy of the request
  wpe_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_address_q <= held_address_q;
    copy_write_q <= held_write_q;
    copy_wdata_q <= held_wdata_q;
  end

  assign access_address = copy_address_q;
  assign access_write = copy_write_q;
  assign access_wdata = copy_wdata_q;

  // Read data, held until the next access
  wpe_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= access_rdata;
  end

  // Handshake invariants
  always_ff @(posedge hclk) begin
    if (hrst_n) begin
      assert (!load || idle);
      assert (!start || !req_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!access || !ack_q);
    end
  end

endmodule
