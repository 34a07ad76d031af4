// Weighted sum of one L0 and one L1 sample, s0*w0 + s1*w1 + bias, left in
// carry-save form. Each weight arrives radix-4 Booth encoded, and the bias
// already holds the offset term and the sign corrections of the ten partial
// products, so the data path is one select level and a CSA tree of 11 rows.
module wpe_weight_mul
  import wpe_pkg::*;
#(
  localparam int WIDTH = 21,
  localparam int DIGITS = 5
) (
  input  logic [1:0][SAMPLE_W-1:0] sample,
  input  logic [1:0][DIGITS-1:0]   booth_one,
  input  logic [1:0][DIGITS-2:0]   booth_two,
  input  logic [1:0][DIGITS-1:0]   booth_negative,
  input  logic [WIDTH-1:0]         bias,
  output logic [WIDTH-1:0]         sum,
  output logic [WIDTH-1:0]         carry
);

  localparam int ROWS = 2 * DIGITS + 1;
  localparam int PRODUCT_W = SAMPLE_W + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // Partial products
  // A negative digit inverts its row here; the +1 that completes the two's
  // complement and the sign extension of every row live in the bias.
  for (genvar list = 0; list < 2; list++) begin : g_list
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [PRODUCT_W-1:0] selected;

      if (i < DIGITS - 1) begin : g_double
        assign selected = ({PRODUCT_W{booth_one[list][i]}} & {1'b0, sample[list]})
                        | ({PRODUCT_W{booth_two[list][i]}} & {sample[list], 1'b0});
      end else begin : g_single
        assign selected = {PRODUCT_W{booth_one[list][i]}} & {1'b0, sample[list]};
      end
      assign rows[list*DIGITS + i] = WIDTH'(selected ^ {PRODUCT_W{booth_negative[list][i]}}) << (2 * i);
    end
  end

  assign rows[ROWS-1] = bias;

  logic [1:0][WIDTH-1:0] reduced;

  wpe_csa_tree #(
    .ROWS    (ROWS),
    .OUTPUTS (2),
    .WIDTH   (WIDTH)
  ) u_tree (
    .rows    (rows),
    .reduced (reduced)
  );

  assign sum = reduced[0];
  assign carry = reduced[1];

endmodule
