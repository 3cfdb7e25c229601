// Reset synchronizer
module cell_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic reset_synced_n;

  // sample both edges of the reset
  cell_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .data_in (reset_in_n),
    .data_out(reset_synced_n)
  );

  // hold the reset inactive in test mode
  assign reset_out_n = reset_synced_n | test_mode;

endmodule
