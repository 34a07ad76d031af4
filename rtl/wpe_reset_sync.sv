// Reset synchroniser, bypassed in scan mode
module wpe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_port,
  output logic reset_n_out
);

  logic synced_n;
  logic late_n;

  // Both edges go through the flops, not only the release. An assertion that reached the
  // synchronous-reset logic unclocked could hit some flops of a register write in one cycle
  // and the rest in the next.
  wpe_sync2 u_sync (
    .clk(clk),
    .d  (reset_n_in),
    .q  (synced_n)
  );

  // The port handshake flops take the reset one edge before the logic behind them, so a link
  // partner never sees ready or valid at the edge where that logic is reset.
  always_ff @(posedge clk) begin
    late_n <= synced_n;
  end

  assign reset_n_port = scan_mode ? reset_n_in : synced_n;
  assign reset_n_out = scan_mode ? reset_n_in : late_n;

endmodule
