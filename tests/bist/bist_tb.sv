// Memory BIST on a channel netlist
`timescale 1ns/1ps

module bist_tb;

  `include "hookup.svh"

  localparam realtime PERIOD = 1.111ns;
  localparam int TIMEOUT_CYCLES = 4000;

  logic [2:0] expected;
  int         cycles;

  always #(PERIOD / 2) clk = !clk;

  initial begin
    quiet_inputs();
    if (!$value$plusargs("expect_fail=%b", expected)) begin
      expected = '0;
    end

    // Reset from an unknown start
    $display("bist: reset for 16 cycles");
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if ($isunknown({bist_done, bist_fail})) begin
      $display("FAIL bist: done %b and fail %b after reset", bist_done, bist_fail);
      $display("BIST FAIL");
      $finish;
    end

    // Run the march and wait for done
    $display("bist: bist_run raised, expecting fail %b", expected);
    @(negedge clk);
    bist_run = 1'b1;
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
    bist_run = 1'b0;
    $finish;
  end

endmodule
