// Restoring divider, one quotient bit per cycle.
// The dividend is loaded aligned to the top of its register and shifted out over `steps` cycles,
// while the quotient bits enter at the bottom, so the low `steps` bits hold the quotient at the end.
module wpe_divider #(
  parameter int DIVIDEND_W = 61,
  parameter int DIVISOR_W = 36,
  parameter int STEPS_W = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_dividend,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic                  load_divisor,
  input  logic [DIVISOR_W-1:0]  divisor,
  input  logic                  start,
  input  logic [STEPS_W-1:0]    steps,

  output logic                  done,
  output logic [DIVIDEND_W-1:0] quotient
);

  logic [STEPS_W-1:0]    count;
  logic [DIVIDEND_W-1:0] shift;
  logic [DIVISOR_W-1:0]  remainder;
  logic [DIVISOR_W-1:0]  denominator;
  logic                  running;

  assign running = count != '0;

  // Trial subtraction
  logic [DIVISOR_W:0] trial;
  logic [DIVISOR_W:0] difference;
  logic               fits;

  assign trial = {remainder, shift[DIVIDEND_W-1]};
  assign difference = trial - {1'b0, denominator};
  assign fits = !difference[DIVISOR_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= count == STEPS_W'(1);
      if (start) begin
        count <= steps;
      end else if (running) begin
        count <= count - STEPS_W'(1);
      end
    end
  end

  // Working registers
  logic work_clk;
  logic divisor_clk;

  wpe_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (load_dividend || start || running),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  wpe_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (load_divisor),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge work_clk) begin
    if (load_dividend) begin
      shift <= dividend;
    end else if (running) begin
      shift <= {shift[DIVIDEND_W-2:0], fits};
    end
    if (start) begin
      remainder <= '0;
    end else if (running) begin
      remainder <= fits ? difference[DIVISOR_W-1:0] : trial[DIVISOR_W-1:0];
    end
  end

  always_ff @(posedge divisor_clk) begin
    denominator <= divisor;
  end

  assign quotient = shift;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(running && (start || load_dividend || load_divisor)));

endmodule
