// Reset synchronizer
module tdma_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_synced;

  tdma_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_synced)
  );

  // Take the pin directly in test mode so that scan controls the reset
  assign rst_n = test_mode ? rst_n_pin : rst_n_synced;

endmodule
