// Simulation model of the fakeram7_64x256 macro (pins as in its LEF)
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // A write returns the old word. Without ce_in the output is unknown, as in
  // the kit's models of the other fakerams.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
