// Micro-TLB
module tdma_ch_utlb
  import tdma_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [VPN_W-1:0] lookup_vpn,
  output logic             hit,
  output logic [PPN_W-1:0] hit_ppn,
  output logic             hit_huge,

  input  logic             fill,
  input  logic [VPN_W-1:0] fill_vpn,
  input  logic [PPN_W-1:0] fill_ppn,
  input  logic             fill_huge,

  input  logic             inv,
  input  logic             inv_all
);

  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [PPN_W-1:0]   masked_ppn [ENTRIES];
  logic [ENTRIES-1:0] masked_huge;
  logic [INDEX_W-1:0] victim;
  logic [ENTRIES-1:0] match;
  logic [PPN_W-1:0]   select_ppn;
  logic               select_huge;
  logic               fill_removed;

  // Select the hit
  always_comb begin
    select_ppn = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_ppn = select_ppn | masked_ppn[i];
    end
  end

  assign select_huge = |masked_huge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= |match;
    end
  end

  always_ff @(posedge clk) begin
    hit_ppn <= select_ppn;
    hit_huge <= select_huge;
  end

  // Remove a fill that the same cycle's invalidation names
  // During an invalidation lookup_vpn holds the invalidated page.
  assign fill_removed = inv_all
                        || ((fill_vpn[35:9] == lookup_vpn[35:9]) && (fill_huge || fill_vpn[8:0] == lookup_vpn[8:0]));

  // Set and clear the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      victim <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fill && victim == INDEX_W'(i)) begin
          valid[i] <= !(inv && fill_removed);
        end else if (inv && (inv_all || match[i])) begin
          valid[i] <= 1'b0;
        end
      end
      if (fill) begin
        victim <= (victim == INDEX_W'(ENTRIES - 1)) ? '0 : victim + 1'b1;
      end
    end
  end

  // Store the entries
  // Each entry loads only on its own fill, so it has its own clock gate.
  // The entry fields hold no reset because the valid bit guards them.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic [VPN_W-1:0] vpn;
    logic [PPN_W-1:0] ppn;
    logic             huge;

    tdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill && victim == INDEX_W'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      vpn <= fill_vpn;
      ppn <= fill_ppn;
      huge <= fill_huge;
    end

    // Compare the page
    assign match[i] = valid[i] && (vpn[35:9] == lookup_vpn[35:9]) && (huge || vpn[8:0] == lookup_vpn[8:0]);
    assign masked_ppn[i] = {PPN_W{match[i]}} & ppn;
    assign masked_huge[i] = match[i] && huge;
  end

endmodule
