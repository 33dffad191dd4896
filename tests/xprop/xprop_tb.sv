// Control outputs after reset, in four states
`timescale 1ns/1ps

module xprop_tb;

`ifdef DUT_PACKAGE
  import `DUT_PACKAGE::*;
`endif

  `include "hookup.svh"

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime RING_PERIOD = 5ns;

  // Resets are held for 20 ring cycles, then every synchronizer and the
  // ring-head handshakes get 100 ring cycles before the first sample
  localparam int RESET_CYCLES = 90;
  localparam int SETTLE_CYCLES = 450;
  localparam int SAMPLE_CYCLES = 200;

  int failures;

  // Clocks
  always #(CORE_PERIOD / 2) clk = !clk;
`ifdef RING_DOMAIN
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
`endif

  initial begin
    quiet_inputs();
    rst_n = 1'b0;
`ifdef RING_DOMAIN
    ring_rst_n = 1'b0;
`endif

    // Apply the resets from an unknown start
    $display("xprop: resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
`ifdef RING_DOMAIN
    ring_rst_n = 1'b1;
`endif

    // Let the resets act, then sample every control output on each
    // falling edge of the core clock
    $display("xprop: resets released, settling for %0d core cycles", SETTLE_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("xprop: sampling the control outputs for %0d core cycles", SAMPLE_CYCLES);
    repeat (SAMPLE_CYCLES) begin
      @(negedge clk);
      sample_controls();
    end

    report_controls(failures);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
