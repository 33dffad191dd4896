// Translation arbiter
module tdma_top_tr_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_n_pin,
  input  logic [7:0]        stage_rst_n,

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

  // Broadcast word: channel, page, huge and a flag (fault or all)
  localparam int WORD_W = 41;

  // Cycles from sending until the inv_done chain shows every channel's fall:
  // broadcast to channel 7 (8), its fall (1), and the chain back west (8), plus one.
  localparam logic [4:0] INV_SETTLE = 5'd18;

  logic [8:0]             chain_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]             chain_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0][REQ_W-1:0]  chain_data;
  logic                   req_valid_q;
  logic                   port_wait;
  logic                   ports_open;
  logic                   ports_up;
  logic                   rsp_accept;
  logic [WORD_W-1:0]      rsp_word;
  logic                   port_inv_valid;
  logic                   port_inv_ready;
  logic [35:0]            port_inv_vpn;
  logic                   port_inv_all;
  logic                   inv_taken;
  logic [WORD_W-1:0]      inv_word;
  logic                   inv_ready_q;
  logic                   skid_valid;
  logic [WORD_W-1:0]      skid_word;
  logic                   send_rsp;
  logic                   send_inv;
  logic [WORD_W-1:0]      send_word;
  logic [7:0]             word_rsp;
  logic [7:0]             word_inv;
  logic [7:0][WORD_W-1:0] word_data;
  logic [7:0]             done_chain;
  logic                   inv_busy;
  logic                   inv_busy_next;
  logic [4:0]             inv_wait;
  logic                   inv_done_q;

  // Merge chain from the east end, one stage at each channel
  assign chain_valid[8] = 1'b0;
  assign chain_data[8] = '0;

  for (genvar c = 7; c >= 0; c--) begin : g_stage
    tdma_top_tr_stage #(.WIDTH(REQ_W)) u_stage (
      .clk         (clk),
      .rst_n       (stage_rst_n[c]),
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
  // port_wait keeps them shut from the pin until the reset has reached this unit,
  // because a two-cycle pulse ends before the synchronizer and the reset copy pass it on.
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      port_wait <= 1'b1;
    end else if (!rst_n) begin
      port_wait <= 1'b0;
    end
  end

  assign ports_open = rst_n_pin && rst_n && !port_wait;

  always_ff @(posedge clk) begin
    ports_up <= ports_open;
  end

  // Invalidation port registers
  // They load from the pins in every cycle with no reset or enable, so that nothing
  // stands between a pin and its flop. The registered ready tells whether the word was taken.
  always_ff @(posedge clk) begin
    port_inv_valid <= iommu_inv_valid;
    port_inv_ready <= iommu_inv_ready;
    port_inv_vpn <= iommu_inv_vpn;
    port_inv_all <= iommu_inv_all;
  end

  assign inv_taken = port_inv_valid && port_inv_ready;
  assign inv_word = {3'd0, port_inv_vpn, 1'b0, port_inv_all};

  // Offer the invalidation port
  // inv_ready_q can't see a word taken in its own cycle, so inv_taken drops the ready
  // in the cycle after, before the busy flag has risen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ready_q <= 1'b0;
    end else begin
      inv_ready_q <= ports_open && !inv_busy_next && !skid_valid;
    end
  end

  tdma_port_gate #(.WIDTH(2)) u_ready_gate (
    .rst_n_pin (rst_n_pin),
    .d         ({ports_up, inv_ready_q && !inv_taken}),
    .q         ({iommu_rsp_ready, iommu_inv_ready})
  );

  assign rsp_accept = iommu_rsp_valid && iommu_rsp_ready;
  assign rsp_word = {iommu_rsp_chan, iommu_rsp_ppn, iommu_rsp_huge, iommu_rsp_fault};

  // Send words in the order the port took them
  // A registered invalidation goes out in the cycle after it was taken, behind a response
  // of its own cycle. A response taken while it goes out waits in the skid register, and
  // responses behind that one queue there until a cycle brings none. inv_ready stays low
  // until the skid register has emptied, so an invalidation never meets a full one.
  always_comb begin
    if (skid_valid) begin
      send_rsp = 1'b1;
      send_inv = 1'b0;
      send_word = skid_word;
    end else if (inv_taken) begin
      send_rsp = 1'b0;
      send_inv = 1'b1;
      send_word = inv_word;
    end else begin
      send_rsp = rsp_accept;
      send_inv = 1'b0;
      send_word = rsp_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= rsp_accept && (skid_valid || inv_taken);
    end
  end

  always_ff @(posedge clk) begin
    skid_word <= rsp_word;
  end

  // Broadcast pipeline eastward, one word register at each channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        word_rsp[c] <= 1'b0;
        word_inv[c] <= 1'b0;
      end else if (c == 0) begin
        word_rsp[c] <= send_rsp;
        word_inv[c] <= send_inv;
      end else begin
        word_rsp[c] <= word_rsp[c-1];
        word_inv[c] <= word_inv[c-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data <= {word_data[6:0], send_word};
  end

  // Decode the word at each channel
  for (genvar c = 0; c < 8; c++) begin : g_word
    assign chan_rsp_valid[c] = word_rsp[c];
    assign chan_rsp_chan[c] = word_data[c][40:38];
    assign chan_rsp_ppn[c] = word_data[c][37:2];
    assign chan_rsp_huge[c] = word_data[c][1];
    assign chan_rsp_fault[c] = word_data[c][0];
    assign chan_inv_valid[c] = word_inv[c];
    assign chan_inv_vpn[c] = word_data[c][37:2];
    assign chan_inv_all[c] = word_data[c][0];
  end

  // Collect inv_done westward, one register at each channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        done_chain[c] <= 1'b0;
      end else if (c == 7) begin
        done_chain[c] <= chan_inv_done[c];
      end else begin
        done_chain[c] <= chan_inv_done[c] && done_chain[c+1];
      end
    end
  end

  // Sequence one invalidation at a time
  assign inv_busy_next = inv_taken || (inv_busy && !inv_done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_busy <= 1'b0;
      inv_wait <= '0;
      inv_done_q <= 1'b0;
    end else begin
      inv_busy <= inv_busy_next;
      inv_done_q <= 1'b0;
      if (inv_taken) begin
        inv_wait <= INV_SETTLE;
      end else if (inv_busy && inv_wait != 5'd0) begin
        inv_wait <= inv_wait - 5'd1;
      end else if (inv_busy && !inv_done_q && done_chain[0]) begin
        inv_done_q <= 1'b1;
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

  // Arm the ordering check once the reset has acted
  // The flag feeds the assertion alone. It starts at 0 so that a run from a
  // random start state, where the synchronized reset may read high before
  // the pin's reset has reached it, is not judged before the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) inv_taken |-> !skid_valid && !inv_busy)
    else $error("iommu port: invalidation taken behind a waiting response or another invalidation");

endmodule
