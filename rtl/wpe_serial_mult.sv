// Shift-add multiplier, one multiplier bit per cycle
module wpe_serial_mult #(
  parameter int A_W = 18,
  parameter int B_W = 18
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,

  output logic               done,
  output logic [A_W+B_W-1:0] product
);

  localparam int COUNT_W = $clog2(B_W + 1);

  logic [COUNT_W-1:0] count;
  logic [A_W-1:0]     multiplicand;
  logic               running;

  assign running = count != '0;

  // The multiplier sits in the low half of the product and is shifted out as the product grows.
  logic [A_W:0] upper;

  assign upper = {1'b0, product[A_W+B_W-1:B_W]} + (product[0] ? {1'b0, multiplicand} : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= count == COUNT_W'(1);
      if (start) begin
        count <= COUNT_W'(B_W);
      end else if (running) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  logic work_clk;

  wpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (start) begin
      multiplicand <= a;
      product <= {{A_W{1'b0}}, b};
    end else begin
      product <= {upper, product[B_W-1:1]};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(running && start));

endmodule
