// Scan shift harness
`timescale 1ns/1ps

module scan_tb;

  `include "hookup.svh"

  localparam int CHAINS = $bits(scan_in);
  localparam realtime PERIOD = 10ns;

  int length [CHAINS];
  int invert [CHAINS];
  int sense [CHAINS];
  int arrival [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  bit stream [CHAINS][];
  int longest;
  int cycles;
  int failures;
  logic [CHAINS-1:0] sample;

  // Shift one cycle: drive scan_in, rise, sample scan_out before the fall
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(PERIOD / 2);
    `SCAN_CLOCK = 1'b1;
    #(PERIOD / 2 - 1ns);
    sample = scan_out;
    #1ns;
    `SCAN_CLOCK = 1'b0;
  endtask

  initial begin
    quiet_inputs();
    test_mode = 1'b1;
    scan_en = 1'b1;
    `SCAN_CLOCK = 1'b0;

    // Read the stated lengths and the inversions that the netlist gives
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        $display("FAIL scan chain %0d: no stated length", k);
        length[k] = 1;
        failures++;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", k), invert[k])) begin
        invert[k] = -1;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    // Flush zeros through twice the longest chain, so that a chain up to
    // twice its stated length is filled and shows its own inversion
    $display("scan: %0d chains, longest %0d flops, flushing zeros for %0d cycles", CHAINS, longest, 2 * longest + 8);
    repeat (2 * longest + 8) begin
      shift('0);
    end
    for (int k = 0; k < CHAINS; k++) begin
      sense[k] = (sample[k] === 1'b1) ? 1 : (sample[k] === 1'b0) ? 0 : -1;
    end

    // Build each chain's stream: a walking one, zeros over the longest
    // chain, random bits past its length, then zeros to drain
    cycles = 3 * longest + 64;
    for (int k = 0; k < CHAINS; k++) begin
      stream[k] = new[cycles];
      for (int i = 0; i < cycles; i++) begin
        stream[k][i] = (i == 0) || (i > longest && i <= 2 * longest + 64 && $urandom_range(1));
      end
      arrival[k] = -1;
      errors[k] = 0;
    end

    // Shift the streams and compare each output with its input delayed
    // by the stated length
    $display("scan: shifting %0d cycles of walking one and random bits", cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [CHAINS-1:0] bits;
      for (int k = 0; k < CHAINS; k++) begin
        bits[k] = stream[k][i];
      end
      shift(bits);
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        logic expected;
        source = i - length[k] + 1;
        expected = ((source >= 0) ? stream[k][source] : 1'b0) ^ (sense[k] == 1);
        if (arrival[k] < 0 && sense[k] >= 0 && sample[k] !== logic'(sense[k])) begin
          arrival[k] = i + 1;
        end
        if (sample[k] !== expected) begin
          if (errors[k] == 0) begin
            first_error[k] = i;
          end
          errors[k]++;
        end
      end
      if (i % 4096 == 4095) begin
        $display("scan: %0d cycles shifted", i + 1);
      end
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      if (sense[k] < 0) begin
        $display("FAIL scan chain %0d: scan_out[%0d] unknown after the flush", k, k);
        failures++;
      end else if (invert[k] >= 0 && invert[k] != sense[k]) begin
        $display("FAIL scan chain %0d: shifts with inversion %0d, the netlist gives %0d", k, sense[k], invert[k]);
        failures++;
      end else if (arrival[k] < 0) begin
        $display("FAIL scan chain %0d: walking one never out, %0d stated, %0d of %0d bits wrong from cycle %0d",
                 k, length[k], errors[k], cycles, first_error[k]);
        failures++;
      end else if (arrival[k] != length[k] || errors[k] != 0) begin
        $display("FAIL scan chain %0d: walking one out after %0d cycles, %0d stated, %0d of %0d bits wrong from cycle %0d",
                 k, arrival[k], length[k], errors[k], cycles, first_error[k]);
        failures++;
      end else begin
        $display("PASS scan chain %0d: %0d cycles from scan_in[%0d] to scan_out[%0d], inversion %0d, %0d bits shifted",
                 k, arrival[k], k, k, sense[k], cycles);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
