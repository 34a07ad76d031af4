// Absolute differences of eight predicted and current samples, reduced to
// three rows plus the count of negative differences. |d| is taken as d ^ sign,
// and the missing +1 of each negative difference is the count.
module wpe_sad_tree
  import wpe_pkg::*;
#(
  localparam int SUM_W = 13
) (
  input  logic [7:0][SAMPLE_W-1:0] predicted,
  input  logic [7:0][SAMPLE_W-1:0] current,
  output logic [2:0][SUM_W-1:0]    rows,
  output logic [3:0]               negatives
);

  logic [7:0][SUM_W-1:0] magnitude;
  logic [7:0]            negative;

  for (genvar j = 0; j < 8; j++) begin : g_sample
    logic [SAMPLE_W:0] difference;

    assign difference = {1'b0, predicted[j]} - {1'b0, current[j]};
    assign negative[j] = difference[SAMPLE_W];
    assign magnitude[j] = SUM_W'(difference[SAMPLE_W-1:0] ^ {SAMPLE_W{negative[j]}});
  end

  always_comb begin
    negatives = '0;
    for (int j = 0; j < 8; j++) begin
      negatives = negatives + 4'(negative[j]);
    end
  end

  wpe_csa_tree #(
    .ROWS    (8),
    .OUTPUTS (3),
    .WIDTH   (SUM_W)
  ) u_tree (
    .rows    (magnitude),
    .reduced (rows)
  );

endmodule
