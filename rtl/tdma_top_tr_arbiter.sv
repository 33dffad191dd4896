// Translation arbiter
module tdma_top_tr_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_pin,

  // Channel requests
  input  logic [7:0]        chan_req_valid,
  output logic [7:0]        chan_req_ready,
  input  logic [7:0][35:0]  chan_req_vpn,

  // Broadcast to the channels
  output logic [7:0]        chan_rsp_valid,
  output logic [7:0][2:0]   chan_rsp_chan,
  output logic [7:0][35:0]  chan_rsp_ppn,
  output logic [7:0]        chan_rsp_huge,
  output logic [7:0]        chan_rsp_fault,
  output logic [7:0]        chan_inv_valid,
  output logic [7:0][35:0]  chan_inv_vpn,
  output logic [7:0]        chan_inv_all,
  input  logic [7:0]        chan_inv_done,

  // IOMMU port
  output logic              iommu_req_valid,
  input  logic              iommu_req_ready,
  output logic [35:0]       iommu_req_vpn,
  output logic [2:0]        iommu_req_chan,
  input  logic              iommu_rsp_valid,
  output logic              iommu_rsp_ready,
  input  logic [2:0]        iommu_rsp_chan,
  input  logic [35:0]       iommu_rsp_ppn,
  input  logic              iommu_rsp_huge,
  input  logic              iommu_rsp_fault,
  input  logic              iommu_inv_valid,
  output logic              iommu_inv_ready,
  input  logic [35:0]       iommu_inv_vpn,
  input  logic              iommu_inv_all,
  output logic              iommu_inv_done
);

  localparam int REQ_W = 39;

  // Cycles from acceptance until the inv_done chain shows every channel's fall:
  // broadcast to channel 7 (8), its fall (1), and the chain back west (8), plus one.
  localparam logic [4:0] INV_SETTLE = 5'd18;

  logic [8:0]             chain_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]             chain_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0][REQ_W-1:0]  chain_data;
  logic                   req_valid_q;
  logic                   ports_up;
  logic                   rsp_accept;
  logic                   inv_accept;
  logic [7:0]             done_chain;
  logic                   inv_busy;
  logic [4:0]             inv_wait;
  logic                   inv_done_q;

  // Merge chain from the east end, one stage at each channel
  assign chain_valid[8] = 1'b0;
  assign chain_data[8] = '0;

  for (genvar c = 7; c >= 0; c--) begin : g_stage
    tdma_top_tr_stage #(.WIDTH(REQ_W)) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .up_valid    (chain_valid[c+1]),
      .up_ready    (chain_ready[c+1]),
      .up_data     (chain_data[c+1]),
      .local_valid (chan_req_valid[c]),
      .local_ready (chan_req_ready[c]),
      .local_data  ({3'(c), chan_req_vpn[c]}),
      .out_valid   (chain_valid[c]),
      .out_ready   (chain_ready[c]),
      .out_data    (chain_data[c])
    );
  end

  // Drive the request port from the west stage
  assign req_valid_q = chain_valid[0] && ports_up;

  tdma_port_gate u_req_gate (
    .rst_n_pin (rst_n_pin),
    .d         (req_valid_q),
    .q         (iommu_req_valid)
  );

  assign chain_ready[0] = iommu_req_valid && iommu_req_ready;
  assign iommu_req_chan = chain_data[0][REQ_W-1 -: 3];
  assign iommu_req_vpn = chain_data[0][35:0];

  // Open the ports once the internal reset has ended
  // ports_up also falls at the pin, because the stages are cleared only some cycles
  // later and a short pulse can end before that.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_pin) begin
      ports_up <= 1'b0;
    end else begin
      ports_up <= 1'b1;
    end
  end

  tdma_port_gate #(.WIDTH(2)) u_ready_gate (
    .rst_n_pin (rst_n_pin),
    .d         ({ports_up, ports_up && !inv_busy}),
    .q         ({iommu_rsp_ready, iommu_inv_ready})
  );

  assign rsp_accept = iommu_rsp_valid && iommu_rsp_ready;
  assign inv_accept = iommu_inv_valid && iommu_inv_ready;

  // Broadcast pipeline eastward
  // A response and an invalidation accepted together share one word, so every channel
  // sees them in the same cycle and applies the response first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_rsp_valid <= '0;
      chan_inv_valid <= '0;
    end else begin
      chan_rsp_valid <= {chan_rsp_valid[6:0], rsp_accept};
      chan_inv_valid <= {chan_inv_valid[6:0], inv_accept};
    end
  end

  always_ff @(posedge clk) begin
    chan_rsp_chan[0] <= iommu_rsp_chan;
    chan_rsp_ppn[0] <= iommu_rsp_ppn;
    chan_rsp_huge[0] <= iommu_rsp_huge;
    chan_rsp_fault[0] <= iommu_rsp_fault;
    chan_inv_vpn[0] <= iommu_inv_vpn;
    chan_inv_all[0] <= iommu_inv_all;
    for (int c = 1; c < 8; c++) begin
      chan_rsp_chan[c] <= chan_rsp_chan[c-1];
      chan_rsp_ppn[c] <= chan_rsp_ppn[c-1];
      chan_rsp_huge[c] <= chan_rsp_huge[c-1];
      chan_rsp_fault[c] <= chan_rsp_fault[c-1];
      chan_inv_vpn[c] <= chan_inv_vpn[c-1];
      chan_inv_all[c] <= chan_inv_all[c-1];
    end
  end

  // Collect inv_done westward, one register at each channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_chain <= '0;
    end else begin
      done_chain <= {chan_inv_done[7], chan_inv_done[6:0] & done_chain[7:1]};
    end
  end

  // Sequence one invalidation at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_busy <= 1'b0;
      inv_wait <= '0;
      inv_done_q <= 1'b0;
    end else begin
      inv_done_q <= 1'b0;
      if (inv_accept) begin
        inv_busy <= 1'b1;
        inv_wait <= INV_SETTLE;
      end else if (inv_busy && inv_wait != 5'd0) begin
        inv_wait <= inv_wait - 5'd1;
      end else if (inv_busy && !inv_done_q && done_chain[0]) begin
        inv_done_q <= 1'b1;
      end
      if (inv_done_q) begin
        inv_busy <= 1'b0;
      end
    end
  end

  tdma_port_gate u_done_gate (
    .rst_n_pin (rst_n_pin),
    .d         (inv_done_q && ports_up),
    .q         (iommu_inv_done)
  );

  // Port protocol
  assert property (@(posedge clk) !rst_n_pin |-> !iommu_req_valid && !iommu_rsp_ready
                                              && !iommu_inv_ready && !iommu_inv_done)
    else $error("iommu port: valid or ready high while rst_n is low");
  assert property (@(posedge clk) disable iff (!rst_n_pin)
                   iommu_req_valid && !iommu_req_ready
                   |=> iommu_req_valid && $stable(iommu_req_vpn) && $stable(iommu_req_chan))
    else $error("iommu port: request dropped or changed before ready");
  assert property (@(posedge clk) disable iff (!rst_n_pin) iommu_inv_done |=> !iommu_inv_done)
    else $error("iommu port: inv_done longer than one cycle");

endmodule
