// 32-bin luma histogram of the picture in progress.
// Each beat adds the count of its samples in every bin (bin = sample >> 5) to 32 counters,
// and a beat with sof clears them first. After the last beat of a picture the counters are
// written out one bin per cycle, bin 0 first, for the stats macros.
module wpe_stats_hist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            beat_valid,
  input  logic            beat_sof,
  input  logic            beat_last,
  input  logic [7:0][4:0] beat_bins,

  output logic            dump_valid,
  output logic [4:0]      dump_bin,
  output logic [24:0]     dump_count,
  output logic            dump_done
);

  localparam int BINS = 32;
  localparam int SAMPLES = 8;
  localparam int COUNT_W = 25;

  // Bin increments of one beat
  logic [BINS-1:0][3:0] increment;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      increment[b] = '0;
      for (int i = 0; i < SAMPLES; i++) begin
        increment[b] = increment[b] + 4'(beat_bins[i] == 5'(b));
      end
    end
  end

  logic                 added_valid;
  logic                 added_sof;
  logic                 added_last;
  logic [BINS-1:0][3:0] added_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_valid <= 1'b0;
    end else begin
      added_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    added_sof <= beat_sof;
    added_last <= beat_last;
    added_count <= increment;
  end

  // Bin counters
  logic [BINS-1:0][COUNT_W-1:0] count;

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic bin_clk;

    wpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (added_valid && (added_sof || added_count[b] != '0)),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    logic [COUNT_W-1:0] value;

    always_ff @(posedge bin_clk) begin
      value <= (added_sof ? '0 : value) + COUNT_W'(added_count[b]);
    end

    assign count[b] = value;
  end

  // Write-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_bin <= '0;
    end else if (added_valid && added_last) begin
      dump_valid <= 1'b1;
      dump_bin <= '0;
    end else if (dump_valid) begin
      dump_valid <= dump_bin != 5'(BINS - 1);
      dump_bin <= dump_bin + 5'd1;
    end
  end

  assign dump_count = count[dump_bin];
  assign dump_done = dump_valid && dump_bin == 5'(BINS - 1);

  // A new picture must not reach the counters before the write-out has read them all
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(dump_valid && added_valid));

endmodule
