// Window and CTU buffers with their DMA write path. A win_ beat is registered at
// the pins and then decoded into a registered macro write. In the next cycle,
// the grant cycle of the write, the grant keeps engine reads off that macro and
// the write goes into the macro pin registers beside the granted reads. A CTU
// word is written when its second half arrives. Every macro has a bank output
// register, which loads two cycles after its pins were registered for a read.
module wpe_winbuf
  import wpe_pkg::*;
#(
  localparam int CTU_DATA_W = CTU_WORD_SAMPLES * SAMPLE_W,
  localparam int CTU_TOTAL = 2 * CTU_MACROS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,
  input  logic                                  scan_en,

  // DMA port
  input  logic                                  win_valid,
  output logic                                  win_ready,
  input  logic [1:0]                            win_dest,
  input  logic [10:0]                           win_addr,
  // Bits 127:122 carry no sample in either beat format.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                          win_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Granted macro reads from wpe_xbar, in the grant cycle
  input  logic [WIN_BANKS-1:0]                  l0_rd_en,
  input  logic [WIN_BANKS-1:0][WIN_ADDR_W-1:0]  l0_rd_addr,
  input  logic [WIN_BANKS-1:0]                  l1_rd_en,
  input  logic [WIN_BANKS-1:0][WIN_ADDR_W-1:0]  l1_rd_addr,
  input  logic [CTU_TOTAL-1:0]                  ctu_rd_en,
  input  logic [CTU_TOTAL-1:0][CTU_ADDR_W-1:0]  ctu_rd_addr,

  // Macro writes of this cycle and bank output registers, to wpe_xbar
  output logic [WIN_BANKS-1:0]                  l0_wr_en,
  output logic [WIN_BANKS-1:0]                  l1_wr_en,
  output logic [CTU_TOTAL-1:0]                  ctu_wr_en,
  output logic [WIN_BANKS-1:0][WIN_DATA_W-1:0]  l0_rd_data,
  output logic [WIN_BANKS-1:0][WIN_DATA_W-1:0]  l1_rd_data,
  output logic [CTU_TOTAL-1:0][CTU_DATA_W-1:0]  ctu_rd_data
);

  // Beat bits in use: window samples in 119:0, CTU samples in the low ten bits
  // of each 16-bit container, the last of them in 121:112.
  localparam int BEAT_W = 122;
  localparam int HALF_SAMPLES = CTU_WORD_SAMPLES / 2;

  // Port registers
  // The write path never stalls, so win_ready is a flop that rises after reset.
  logic              win_ready_q;
  logic              beat_valid;
  logic [1:0]        beat_dest;
  logic [10:0]       beat_addr;
  logic [BEAT_W-1:0] beat_data;
  logic              beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      win_ready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      win_ready_q <= 1'b1;
      beat_valid <= win_valid & win_ready_q;
    end
  end

  assign win_ready = win_ready_q;

  wpe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_dest <= win_dest;
    beat_addr <= win_addr;
    beat_data <= win_data[BEAT_W-1:0];
  end

  // Write decode
  logic [6:0]            window_row;
  logic [3:0]            window_column;
  logic [2:0]            window_bank;
  logic [5:0]            ctu_row;
  logic [1:0]            ctu_group;
  logic                  ctu_second;
  logic [2:0]            ctu_macro;

  assign window_row = beat_addr[10:4];
  assign window_column = beat_addr[3:0];
  assign window_bank = window_column[2:0] + {window_row[1:0], 1'b0};
  assign ctu_row = beat_addr[8:3];
  assign ctu_group = beat_addr[2:1];
  assign ctu_second = beat_addr[0];
  assign ctu_macro = {beat_dest[0], ctu_group + ctu_row[1:0]};

  // Decoded write, in its grant cycle
  // The decode is registered so that the grant and the macro pin registers
  // see only flops, not the port registers at the south edge.
  logic                  write_valid;
  logic                  first_half_load;
  logic [WIN_ADDR_W-1:0] wr_addr;
  logic [BEAT_W-1:0]     write_beat;
  logic                  decode_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      first_half_load <= 1'b0;
      l0_wr_en <= '0;
      l1_wr_en <= '0;
      ctu_wr_en <= '0;
    end else begin
      write_valid <= beat_valid;
      first_half_load <= beat_valid && beat_dest[1] && !ctu_second;
      for (int b = 0; b < WIN_BANKS; b++) begin
        l0_wr_en[b] <= beat_valid && beat_dest == 2'd0 && window_bank == 3'(b);
        l1_wr_en[b] <= beat_valid && beat_dest == 2'd1 && window_bank == 3'(b);
      end
      for (int m = 0; m < CTU_TOTAL; m++) begin
        ctu_wr_en[m] <= beat_valid && beat_dest[1] && ctu_second && ctu_macro == 3'(m);
      end
    end
  end

  wpe_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    wr_addr <= beat_dest[1] ? {2'b00, ctu_row} : {window_row, window_column[3]};
    write_beat <= beat_data;
  end

  // Write data, at the macro pins in the cycle after the grant
  logic [BEAT_W-1:0]                      wr_data;
  logic [HALF_SAMPLES-1:0][SAMPLE_W-1:0]  first_half;
  logic                                   write_clk;
  logic                                   first_half_clk;

  wpe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= write_beat;
  end

  // First half of a CTU word, held until the second half is written
  // It loads at the same edge as the macro samples a word, which then still
  // sees the previous half.
  wpe_clock_gate u_first_half_gate (
    .clk         (clk),
    .enable      (first_half_load),
    .test_enable (scan_en),
    .gated_clk   (first_half_clk)
  );

  always_ff @(posedge first_half_clk) begin
    for (int k = 0; k < HALF_SAMPLES; k++) begin
      first_half[k] <= write_beat[16*k +: SAMPLE_W];
    end
  end

  // CTU word in 16-bit containers, top six bits zero
  logic [255:0] ctu_wdata;

  always_comb begin
    ctu_wdata = '0;
    for (int k = 0; k < HALF_SAMPLES; k++) begin
      ctu_wdata[16*k +: SAMPLE_W] = first_half[k];
      ctu_wdata[16*(k + HALF_SAMPLES) +: SAMPLE_W] = wr_data[16*k +: SAMPLE_W];
    end
  end

  // L0 window banks
  // A read address is zero unless the grant reads that macro, and the grant
  // never reads a macro that is being written, so an OR merges the addresses.
  // Bits 127:120 of a window word are written as zero and never read.
  for (genvar b = 0; b < WIN_BANKS; b++) begin : g_l0
    logic                  ce_q;
    logic                  we_q;
    logic [WIN_ADDR_W-1:0] addr_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0]          rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  read_q;
    logic                  bank_clk;
    logic [WIN_DATA_W-1:0] bank_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        ce_q <= l0_wr_en[b] | l0_rd_en[b];
        we_q <= l0_wr_en[b];
        read_q <= ce_q & ~we_q;
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= ({WIN_ADDR_W{l0_wr_en[b]}} & wr_addr) | l0_rd_addr[b];
    end

    wpe_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata ({8'h00, wr_data[WIN_DATA_W-1:0]}),
      .rdata (rdata)
    );

    wpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= rdata[WIN_DATA_W-1:0];
    end

    assign l0_rd_data[b] = bank_q;
  end

  // L1 window banks
  for (genvar b = 0; b < WIN_BANKS; b++) begin : g_l1
    logic                  ce_q;
    logic                  we_q;
    logic [WIN_ADDR_W-1:0] addr_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0]          rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  read_q;
    logic                  bank_clk;
    logic [WIN_DATA_W-1:0] bank_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        ce_q <= l1_wr_en[b] | l1_rd_en[b];
        we_q <= l1_wr_en[b];
        read_q <= ce_q & ~we_q;
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= ({WIN_ADDR_W{l1_wr_en[b]}} & wr_addr) | l1_rd_addr[b];
    end

    wpe_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata ({8'h00, wr_data[WIN_DATA_W-1:0]}),
      .rdata (rdata)
    );

    wpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= rdata[WIN_DATA_W-1:0];
    end

    assign l1_rd_data[b] = bank_q;
  end

  // CTU macros, buffer 0 in 0..3 and buffer 1 in 4..7
  for (genvar m = 0; m < CTU_TOTAL; m++) begin : g_ctu
    logic                  ce_q;
    logic                  we_q;
    logic [CTU_ADDR_W-1:0] addr_q;
    logic [255:0]          rdata;
    logic                  read_q;
    logic                  bank_clk;
    logic [CTU_DATA_W-1:0] bank_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        ce_q <= ctu_wr_en[m] | ctu_rd_en[m];
        we_q <= ctu_wr_en[m];
        read_q <= ce_q & ~we_q;
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= ({CTU_ADDR_W{ctu_wr_en[m]}} & wr_addr[CTU_ADDR_W-1:0]) | ctu_rd_addr[m];
    end

    wpe_sram_64x256 u_ctu (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (ctu_wdata),
      .rdata (rdata)
    );

    wpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int k = 0; k < CTU_WORD_SAMPLES; k++) begin
        bank_q[SAMPLE_W*k +: SAMPLE_W] <= rdata[16*k +: SAMPLE_W];
      end
    end

    assign ctu_rd_data[m] = bank_q;
  end

  // A macro is never read and written in one cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (l0_wr_en & l0_rd_en) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (l1_wr_en & l1_rd_en) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (ctu_wr_en & ctu_rd_en) == '0);

endmodule
