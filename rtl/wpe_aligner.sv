// Aligner of one window read port. It joins the words that the two halves of
// the bank row selected and picks the eight samples that start at the requested
// offset in the first word (sample 12 onwards comes from the second word).
module wpe_aligner
  import wpe_pkg::*;
#(
  localparam int RUN_SAMPLES = 8
) (
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      load,
  input  logic [1:0][WIN_DATA_W-1:0]                first_word,
  input  logic [1:0][(RUN_SAMPLES-1)*SAMPLE_W-1:0]  second_word,
  input  logic [WIN_WORD_SAMPLES-1:0]               offset,
  output logic [RUN_SAMPLES*SAMPLE_W-1:0]           run
);

  localparam int SPAN_SAMPLES = WIN_WORD_SAMPLES + RUN_SAMPLES - 1;

  logic [SPAN_SAMPLES-1:0][SAMPLE_W-1:0] span;
  logic [RUN_SAMPLES-1:0][SAMPLE_W-1:0]  run_next;
  logic                                  run_clk;

  // Join the halves
  // A half that holds neither word delivers zeros, so an OR joins them.
  assign span = {second_word[0] | second_word[1], first_word[0] | first_word[1]};

  // Shift by the one-hot offset
  always_comb begin
    run_next = '0;
    for (int j = 0; j < RUN_SAMPLES; j++) begin
      for (int o = 0; o < WIN_WORD_SAMPLES; o++) begin
        run_next[j] = run_next[j] | ({SAMPLE_W{offset[o]}} & span[o + j]);
      end
    end
  end

  wpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run <= run_next;
  end

endmodule
