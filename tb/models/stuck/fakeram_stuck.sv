// SRAM models with one stuck cell

// Only the memory BIST check on netlists reads these models. The cell at
// +stuck_addr and +stuck_bit of the instance whose path contains
// +stuck_macro always holds +stuck_value, and every other instance behaves
// as the models in tb/models.
function automatic bit path_contains(string path, string part);
  for (int i = 0; i + part.len() <= path.len(); i++) begin
    if (path.substr(i, i + part.len() - 1) == part) begin
      return 1'b1;
    end
  end
  return 1'b0;
endfunction

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];
  logic [255:0] word;
  bit           stuck;
  int           stuck_addr;
  int           stuck_bit;
  int           stuck_value;
  string        macro;

  // Find out whether this instance carries the stuck cell
  initial begin
    stuck = $value$plusargs("stuck_macro=%s", macro) && path_contains($sformatf("%m"), macro);
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) stuck_addr = 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;
    if (stuck) begin
      $display("stuck cell: %m word %0d bit %0d at %0d", stuck_addr, stuck_bit, stuck_value);
    end
  end

  // Write with the stuck cell forced, read the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        word = wd_in;
        if (stuck && addr_in == stuck_addr) begin
          word[stuck_bit] = stuck_value[0];
        end
        mem[addr_in] <= word;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  logic [127:0] word;
  bit           stuck;
  int           stuck_addr;
  int           stuck_bit;
  int           stuck_value;
  string        macro;

  // Find out whether this instance carries the stuck cell
  initial begin
    stuck = $value$plusargs("stuck_macro=%s", macro) && path_contains($sformatf("%m"), macro);
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) stuck_addr = 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;
    if (stuck) begin
      $display("stuck cell: %m word %0d bit %0d at %0d", stuck_addr, stuck_bit, stuck_value);
    end
  end

  // Write with the stuck cell forced, read the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        word = wd_in;
        if (stuck && addr_in == stuck_addr) begin
          word[stuck_bit] = stuck_value[0];
        end
        mem[addr_in] <= word;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
