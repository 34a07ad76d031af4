// Digit-by-digit integer square root of q * 2^16, one root bit per cycle
module wpe_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [19:0] radicand,

  output logic        done,
  output logic [17:0] root
);

  // The radicand is q * 2^16, so its pairs of bits are those of q followed by eight pairs of zeros.
  logic [4:0]  count;
  logic [19:0] pairs;
  logic [19:0] remainder;
  logic        running;

  assign running = count != '0;

  logic [21:0] trial;
  logic [21:0] subtrahend;
  logic [19:0] difference;
  logic        fits;

  assign trial = {remainder, pairs[19:18]};
  assign subtrahend = {2'b00, root, 2'b01};
  assign difference = trial[19:0] - subtrahend[19:0];
  assign fits = trial >= subtrahend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= count == 5'd1;
      if (start) begin
        count <= 5'd18;
      end else if (running) begin
        count <= count - 5'd1;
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
      pairs <= radicand;
      remainder <= '0;
      root <= '0;
    end else begin
      pairs <= {pairs[17:0], 2'b00};
      remainder <= fits ? difference : trial[19:0];
      root <= {root[16:0], fits};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(running && start));

endmodule
