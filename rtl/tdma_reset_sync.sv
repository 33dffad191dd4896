// Reset synchronizer
module tdma_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  // Keep the pin off every path but the synchronizer's first stage. In test
  // mode both stages sit on a scan chain, which controls the reset in capture.
  tdma_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n)
  );

endmodule
