// Memory BIST on a netlist
`timescale 1ns/1ps

// The channel runs while bist_run is high, and the cluster starts on a
// rising edge of bist_start
`ifndef BIST_GO
`define BIST_GO bist_run
`endif

module bist_tb;

  `include "hookup.svh"

  localparam realtime PERIOD = 1.111ns;
  localparam int TIMEOUT_CYCLES = 4000;

  logic [2:0] expected;
  int         cycles;

  always #(PERIOD / 2) clk = !clk;
`ifdef RING_DOMAIN
  always #2.5ns ring_clk = !ring_clk;
`endif

  initial begin
    quiet_inputs();
    if (!$value$plusargs("expect_fail=%b", expected)) begin
      expected = '0;
    end

    // Reset from an unknown start, then let the reset synchronizers act
    $display("bist: reset for 16 cycles");
    rst_n = 1'b0;
`ifdef RING_DOMAIN
    ring_rst_n = 1'b0;
`endif
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
`ifdef RING_DOMAIN
    ring_rst_n = 1'b1;
`endif
    repeat (32) @(posedge clk);
    if ($isunknown({bist_done, bist_fail})) begin
      $display("FAIL bist: done %b and fail %b after reset", bist_done, bist_fail);
      $display("BIST FAIL");
      $finish;
    end

    // Run the march and wait for done
    $display("bist: start raised, expecting fail %b", expected);
    @(negedge clk);
    `BIST_GO = 1'b1;
    @(negedge clk);
    cycles = 1;
    while (bist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (cycles % 500 == 0) begin
        $display("bist: %0d cycles", cycles);
      end
    end

    // Judge done and the failed macros
    if (bist_done !== 1'b1) begin
      $display("FAIL bist: no done after %0d cycles", cycles);
      $display("BIST FAIL");
    end else if (bist_fail !== expected) begin
      $display("FAIL bist: done after %0d cycles with fail %b, %b expected", cycles, bist_fail, expected);
      $display("BIST FAIL");
    end else begin
      $display("PASS bist: done after %0d cycles with fail %b as expected", cycles, bist_fail);
      $display("BIST PASS");
    end
    `BIST_GO = 1'b0;
    $finish;
  end

endmodule
