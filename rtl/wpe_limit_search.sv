// Between-limits search over the keys of one region row, after *Memory Search Algorithms for an
// Iterative Processor*, Chapter III ("Between Limits Search"). The keys are held as bit planes and
// every step handles one plane for all words at once, most significant bit first. The first pass
// keeps the words not below the lower limit, the second pass those of them not above the upper one.
module wpe_limit_search #(
  parameter int WORDS = 30,
  parameter int KEY_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Keys enter one per cycle, word 0 first
  input  logic             key_valid,
  input  logic [KEY_W-1:0] key,

  input  logic             start,
  input  logic [KEY_W-1:0] lower,
  input  logic [KEY_W-1:0] upper,

  output logic             done,
  output logic [WORDS-1:0] hit
);

  localparam int BIT_W = $clog2(KEY_W);

  // Bit planes
  logic [KEY_W-1:0][WORDS-1:0] plane;
  logic                        plane_clk;

  wpe_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    for (int b = 0; b < KEY_W; b++) begin
      plane[b] <= {key[b], plane[b][WORDS-1:1]};
    end
  end

  // Pass and bit
  logic             running;
  logic             upper_pass;
  logic [BIT_W-1:0] bit_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      upper_pass <= 1'b0;
      bit_index <= '0;
      done <= 1'b0;
    end else begin
      done <= running && upper_pass && bit_index == '0;
      if (start) begin
        running <= 1'b1;
        upper_pass <= 1'b0;
        bit_index <= BIT_W'(KEY_W - 1);
      end else if (running) begin
        bit_index <= bit_index - BIT_W'(1);
        if (bit_index == '0) begin
          running <= !upper_pass;
          upper_pass <= 1'b1;
          bit_index <= BIT_W'(KEY_W - 1);
        end
      end
    end
  end

  // Masks
  // "found" marks words already known to be beyond the limit on the right side (greater than the
  // lower limit, or less than the upper one), and "hit" clears for words that fail. The upper
  // pass is the same step on inverted keys and limit bits.
  logic [WORDS-1:0] plane_bits;
  logic             limit_bit;
  logic [WORDS-1:0] found;

  assign plane_bits = upper_pass ? ~plane[bit_index] : plane[bit_index];
  assign limit_bit = upper_pass ? !upper[bit_index] : lower[bit_index];

  always_ff @(posedge clk) begin
    if (start) begin
      found <= '0;
      hit <= '1;
    end else if (running) begin
      if (limit_bit) begin
        hit <= hit & (found | plane_bits);
      end else begin
        found <= found | (plane_bits & hit);
      end
      if (bit_index == '0) begin
        found <= '0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(running && key_valid));

endmodule
