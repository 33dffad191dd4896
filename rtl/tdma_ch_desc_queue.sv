// Descriptor queue
module tdma_ch_desc_queue
  import tdma_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              push,
  input  logic [DESC_W-1:0] push_desc,
  output logic              push_ok,
  output logic [6:0]        count,
  output logic [QIDX_W-1:0] tail,
  output logic [QIDX_W-1:0] head,

  input  logic              tile_closed,
  output logic              active,
  output logic              desc_load,
  output logic [DESC_W-1:0] desc,

  input  logic              bist_run,
  input  logic              bist_en,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [5:0]        bist_addr,
  input  logic              bist_data,
  output logic [DESC_W-1:0] bist_rdata
);

  logic              full;
  logic              read;
  logic              read_q;
  logic              desc_clk;
  logic [DESC_W-1:0] rdata;

  assign full = (count == 7'(QUEUE_DEPTH));
  assign push_ok = !full && !bist_run;

  // Start the next descriptor
  // A push takes the SRAM port first, so the read waits a cycle.
  assign read = !active && (count != '0) && !push && !bist_run;

  // Move the pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || bist_run) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      active <= 1'b0;
      read_q <= 1'b0;
      desc_load <= 1'b0;
    end else begin
      read_q <= read;
      desc_load <= read_q;
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (read) begin
        active <= 1'b1;
      end else if (tile_closed) begin
        active <= 1'b0;
        head <= head + 1'b1;
      end
      count <= count + {6'b0, push} - {6'b0, tile_closed};
    end
  end

  tdma_sram_64x256 u_sram (
    .clk       (clk),
    .ce        (push || read),
    .we        (push),
    .addr      (push ? tail : head),
    .wdata     (push_desc),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_rdata = rdata;

  // Register the read descriptor
  // The macro's read data arrives late in the cycle, so it is registered
  // before any use. The register loads once per descriptor.
  tdma_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_mode),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= rdata;
  end

endmodule
