// AXI read port
module tdma_top_axi_port
  import tdma_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_pin,
  input  logic [3:0]         stage_rst_n,

  // Channel requests, index 0 the west channel
  input  logic [3:0]         chan_ar_valid,
  output logic [3:0]         chan_ar_ready,
  input  logic [3:0][47:6]   chan_ar_addr,
  input  logic [3:0][TAG_W-1:0] chan_ar_tag,

  // Channel read data
  output logic [3:0]         chan_rd_valid,
  output logic [TAG_W-1:0]   rd_tag,
  output logic               rd_last,
  output logic               rd_err,
  output logic [BEAT_W-1:0]  rd_data,

  // AXI read address
  output logic               arvalid,
  input  logic               arready,
  output logic [AXI_ID_W-1:0] arid,
  output logic [47:0]        araddr,
  output logic [7:0]         arlen,
  output logic [2:0]         arsize,
  output logic [1:0]         arburst,

  // AXI read data
  input  logic               rvalid,
  output logic               rready,
  input  logic [AXI_ID_W-1:0] rid,
  input  logic [BEAT_W-1:0]  rdata,
  input  logic [1:0]         rresp,
  input  logic               rlast
);

  localparam int REQ_W = AXI_ID_W + LINE_ADDR_W;

  logic [3:0][REQ_W-1:0] local_req;
  logic                  west_up_valid;
  logic                  west_up_ready;
  logic [REQ_W-1:0]      west_up_data;
  logic                  west_valid;
  logic                  west_ready;
  logic [REQ_W-1:0]      west_data;
  logic                  east_up_valid;
  logic                  east_up_ready;
  logic [REQ_W-1:0]      east_up_data;
  logic                  east_valid;
  logic                  east_ready;
  logic [REQ_W-1:0]      east_data;
  logic                  port_valid;
  logic [REQ_W-1:0]      port_data;
  logic                  port_ready;
  logic                  port_wait;
  logic                  port_open;
  logic                  beat_accept;

  // Tag each request with its channel within the port
  for (genvar c = 0; c < 4; c++) begin : g_local
    assign local_req[c] = {2'(c), chan_ar_tag[c], chan_ar_addr[c]};
  end

  // West pair: first channel's stage feeds the second's
  /* verilator lint_off PINCONNECTEMPTY */
  tdma_top_req_stage #(.WIDTH(REQ_W)) u_stage0 (
    .clk         (clk),
    .rst_n       (stage_rst_n[0]),
    .up_valid    (1'b0),
    .up_ready    (),
    .up_data     ('0),
    .local_valid (chan_ar_valid[0]),
    .local_ready (chan_ar_ready[0]),
    .local_data  (local_req[0]),
    .out_valid   (west_up_valid),
    .out_ready   (west_up_ready),
    .out_data    (west_up_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tdma_top_req_stage #(.WIDTH(REQ_W)) u_stage1 (
    .clk         (clk),
    .rst_n       (stage_rst_n[1]),
    .up_valid    (west_up_valid),
    .up_ready    (west_up_ready),
    .up_data     (west_up_data),
    .local_valid (chan_ar_valid[1]),
    .local_ready (chan_ar_ready[1]),
    .local_data  (local_req[1]),
    .out_valid   (west_valid),
    .out_ready   (west_ready),
    .out_data    (west_data)
  );

  // East pair: fourth channel's stage feeds the third's
  /* verilator lint_off PINCONNECTEMPTY */
  tdma_top_req_stage #(.WIDTH(REQ_W)) u_stage3 (
    .clk         (clk),
    .rst_n       (stage_rst_n[3]),
    .up_valid    (1'b0),
    .up_ready    (),
    .up_data     ('0),
    .local_valid (chan_ar_valid[3]),
    .local_ready (chan_ar_ready[3]),
    .local_data  (local_req[3]),
    .out_valid   (east_up_valid),
    .out_ready   (east_up_ready),
    .out_data    (east_up_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tdma_top_req_stage #(.WIDTH(REQ_W)) u_stage2 (
    .clk         (clk),
    .rst_n       (stage_rst_n[2]),
    .up_valid    (east_up_valid),
    .up_ready    (east_up_ready),
    .up_data     (east_up_data),
    .local_valid (chan_ar_valid[2]),
    .local_ready (chan_ar_ready[2]),
    .local_data  (local_req[2]),
    .out_valid   (east_valid),
    .out_ready   (east_ready),
    .out_data    (east_data)
  );

  // Port stage under the middle of the four channels
  tdma_top_req_stage #(.WIDTH(REQ_W)) u_port_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .up_valid    (west_valid),
    .up_ready    (west_ready),
    .up_data     (west_data),
    .local_valid (east_valid),
    .local_ready (east_ready),
    .local_data  (east_data),
    .out_valid   (port_valid),
    .out_ready   (port_ready),
    .out_data    (port_data)
  );

  // Open the port once the internal reset has ended
  // port_wait keeps it shut from the pin until the reset has reached this unit,
  // because a two-cycle pulse ends before the synchronizer and the reset copy pass it on.
  always_ff @(posedge clk) begin
    if (!rst_n_pin) begin
      port_wait <= 1'b1;
    end else if (!rst_n) begin
      port_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    port_open <= rst_n_pin && rst_n && !port_wait;
  end

  // Drive the address channel from the port stage's flops
  tdma_port_gate u_arvalid_gate (
    .rst_n_pin (rst_n_pin),
    .d         (port_valid && port_open),
    .q         (arvalid)
  );

  assign port_ready = arvalid && arready;
  assign arid = port_data[REQ_W-1 -: AXI_ID_W];
  assign araddr = {port_data[LINE_ADDR_W-1:0], 6'd0};
  assign arlen = 8'd1;
  assign arsize = 3'd5;
  assign arburst = 2'd1;

  // Accept every beat once out of reset
  tdma_port_gate u_rready_gate (
    .rst_n_pin (rst_n_pin),
    .d         (port_open),
    .q         (rready)
  );

  assign beat_accept = rvalid && rready;

  // Port register E0, the only top register on the read-data path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_rd_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        chan_rd_valid[c] <= beat_accept && (rid[8:7] == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_tag <= rid[TAG_W-1:0];
    rd_last <= rlast;
    rd_err <= (rresp != 2'd0);
    rd_data <= rdata;
  end

  // Port protocol
  assert property (@(posedge clk) !rst_n_pin |-> !arvalid && !rready)
    else $error("axi port: valid or ready high while rst_n is low");
  assert property (@(posedge clk) disable iff (!rst_n_pin)
                   arvalid && !arready |=> arvalid && $stable(arid) && $stable(araddr))
    else $error("axi port: request dropped or changed before arready");
  assert property (@(posedge clk) disable iff (!rst_n_pin) rvalid && port_open |-> rready)
    else $error("axi port: read beat refused out of reset");

endmodule
