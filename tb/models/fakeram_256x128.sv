// Simulation model of the 256x128 SRAM
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Stuck cell, off unless +sram_fault names part of this instance's path
  bit     fault_armed = 0;
  longint fault_from_ns = 0;
  int     fault_word = 0;
  int     fault_bit = 0;
  int     fault_value = 1;

  function automatic bit path_has(input string path, input string part);
    string flat;
    flat = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") begin
        flat = {flat, "."};
      end else if (path[i] != "\\" && path[i] != " ") begin
        flat = {flat, string'(path[i])};
      end
    end
    for (int i = 0; i + part.len() <= flat.len(); i++) begin
      if (flat.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string part;
    if ($value$plusargs("sram_fault=%s", part) && path_has($sformatf("%m"), part)) begin
      fault_armed = 1;
      void'($value$plusargs("sram_fault_ns=%d", fault_from_ns));
      void'($value$plusargs("sram_fault_word=%d", fault_word));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      $display("SRAM fault: %m word %0d bit %0d stuck at %0d from %0d ns", fault_word, fault_bit,
               fault_value, fault_from_ns);
    end
  end

  // Read the old word on a write, hold the output while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (fault_armed && $time >= fault_from_ns && int'(addr_in) == fault_word) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end
  end

endmodule
