// Tensor-DMA cluster
module tdma_cluster (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,

  // Test access
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic [1:0]   node_id,

  // AXI read port 0
  output logic         axi0_arvalid,
  input  logic         axi0_arready,
  output logic [8:0]   axi0_arid,
  output logic [47:0]  axi0_araddr,
  output logic [7:0]   axi0_arlen,
  output logic [2:0]   axi0_arsize,
  output logic [1:0]   axi0_arburst,
  input  logic         axi0_rvalid,
  output logic         axi0_rready,
  input  logic [8:0]   axi0_rid,
  input  logic [255:0] axi0_rdata,
  input  logic [1:0]   axi0_rresp,
  input  logic         axi0_rlast,

  // AXI read port 1
  output logic         axi1_arvalid,
  input  logic         axi1_arready,
  output logic [8:0]   axi1_arid,
  output logic [47:0]  axi1_araddr,
  output logic [7:0]   axi1_arlen,
  output logic [2:0]   axi1_arsize,
  output logic [1:0]   axi1_arburst,
  input  logic         axi1_rvalid,
  output logic         axi1_rready,
  input  logic [8:0]   axi1_rid,
  input  logic [255:0] axi1_rdata,
  input  logic [1:0]   axi1_rresp,
  input  logic         axi1_rlast,

  // Scratchpad write ports
  output logic         sp0_valid,
  input  logic         sp0_ready,
  output logic [255:0] sp0_data,
  output logic [31:0]  sp0_strb,
  output logic         sp1_valid,
  input  logic         sp1_ready,
  output logic [255:0] sp1_data,
  output logic [31:0]  sp1_strb,
  output logic         sp2_valid,
  input  logic         sp2_ready,
  output logic [255:0] sp2_data,
  output logic [31:0]  sp2_strb,
  output logic         sp3_valid,
  input  logic         sp3_ready,
  output logic [255:0] sp3_data,
  output logic [31:0]  sp3_strb,
  output logic         sp4_valid,
  input  logic         sp4_ready,
  output logic [255:0] sp4_data,
  output logic [31:0]  sp4_strb,
  output logic         sp5_valid,
  input  logic         sp5_ready,
  output logic [255:0] sp5_data,
  output logic [31:0]  sp5_strb,
  output logic         sp6_valid,
  input  logic         sp6_ready,
  output logic [255:0] sp6_data,
  output logic [31:0]  sp6_strb,
  output logic         sp7_valid,
  input  logic         sp7_ready,
  output logic [255:0] sp7_data,
  output logic [31:0]  sp7_strb,

  // IOMMU port
  output logic         iommu_req_valid,
  input  logic         iommu_req_ready,
  output logic [35:0]  iommu_req_vpn,
  output logic [2:0]   iommu_req_chan,
  input  logic         iommu_rsp_valid,
  output logic         iommu_rsp_ready,
  input  logic [2:0]   iommu_rsp_chan,
  input  logic [35:0]  iommu_rsp_ppn,
  input  logic         iommu_rsp_huge,
  input  logic         iommu_rsp_fault,
  input  logic         iommu_inv_valid,
  output logic         iommu_inv_ready,
  input  logic [35:0]  iommu_inv_vpn,
  input  logic         iommu_inv_all,
  output logic         iommu_inv_done,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data
);

  logic                core_clk;
  logic                ring_root_clk;
  logic                core_rst_n;
  logic                ring_reset_n;
  logic                west_rst_n;
  logic [1:0]          axi_rst_n;
  logic [7:0]          chan_rst_n;
  logic [7:0]          north_rst_n;
  logic [7:0]          sp_open;
  logic [7:0]          sp_wait;

  // Channel pins
  logic [7:0]          chan_ar_valid;
  logic [7:0]          chan_ar_ready;
  logic [7:0][47:6]    chan_ar_addr;
  logic [7:0][6:0]     chan_ar_tag;
  logic [7:0]          chan_rd_valid;
  logic [1:0][6:0]     port_rd_tag;
  logic [1:0]          port_rd_last;
  logic [1:0]          port_rd_err;
  logic [1:0][255:0]   port_rd_data;
  logic [7:0]          chan_sp_valid;
  logic [7:0]          chan_sp_ready;
  logic [7:0]          chan_sp_ready_pin;
  logic [7:0]          sp_valid_gated;
  logic [7:0][255:0]   chan_sp_data;
  logic [7:0][31:0]    chan_sp_strb;
  logic [7:0]          chan_tr_req_valid;
  logic [7:0]          chan_tr_req_ready;
  logic [7:0][35:0]    chan_tr_req_vpn;
  logic [7:0]          chan_tr_rsp_valid;
  logic [7:0][2:0]     chan_tr_rsp_chan;
  logic [7:0][35:0]    chan_tr_rsp_ppn;
  logic [7:0]          chan_tr_rsp_huge;
  logic [7:0]          chan_tr_rsp_fault;
  logic [7:0]          chan_inv_valid;
  logic [7:0][35:0]    chan_inv_vpn;
  logic [7:0]          chan_inv_all;
  logic [7:0]          chan_inv_done;
  logic [7:0]          chan_reg_req_valid;
  logic [7:0]          chan_reg_req_write;
  logic [7:0][11:2]    chan_reg_req_addr;
  logic [7:0][31:0]    chan_reg_req_wdata;
  logic [7:0]          chan_reg_rsp_valid;
  logic [7:0]          chan_reg_rsp_err;
  logic [7:0][31:0]    chan_reg_rsp_rdata;
  logic [7:0]          chan_ev_valid;
  logic [7:0]          chan_ev_ready;
  logic [7:0][1:0]     chan_ev_kind;
  logic [7:0][5:0]     chan_ev_desc;
  logic [7:0][47:0]    chan_ev_va;
  logic [7:0]          chan_bist_run;
  logic [7:0]          chan_bist_done;
  logic [7:0][2:0]     chan_bist_fail;
  logic [7:0]          chan_idle;

  // Register bus
  logic                core_run;
  logic                bus_busy;
  logic                bus_req_valid;
  logic [46:0]         bus_req_data;
  logic                bus_req_pop;
  logic                bus_rsp_push;
  logic [32:0]         bus_rsp_data;
  logic                hold_channels;

  // Event queue head
  logic                event_valid;
  logic                event_full;
  logic [7:0]          event_seq;
  logic [1:0]          event_kind;
  logic [2:0]          event_chan;
  logic [5:0]          event_desc;
  logic [47:0]         event_va;
  logic                event_pop;
  logic [7:0]          event_pop_seq;

  // BIST status
  logic                bist_running;
  logic [23:0]         bist_failed;

  // Clock roots
  tdma_clock_mux u_core_clock_mux (
    .func_clk  (clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clk)
  );

  tdma_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (ring_root_clk)
  );

  // Reset synchronizers
  tdma_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (rst_n),
    .rst_n     (core_rst_n)
  );

  tdma_reset_sync u_ring_reset (
    .clk       (ring_root_clk),
    .rst_n_pin (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // Core reset copies, a tree of two registers
  // The synchronizer sits at the middle of the south edge, about 500 um from the
  // channels at either end, so one register for each half of the strip comes first
  // and the copy of each region hangs from its half. Every copy is two registers
  // behind the synchronizer, so the top and the channels leave reset on the same
  // edge. The stages along the north channel take the copy of the channel they sit
  // beside.
  logic [1:0] half_rst_n;

  for (genvar h = 0; h < 2; h++) begin : g_half_reset
    always_ff @(posedge core_clk) begin
      half_rst_n[h] <= core_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
    west_rst_n <= half_rst_n[0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_axi_reset
    always_ff @(posedge core_clk) begin
      axi_rst_n[p] <= half_rst_n[p];
    end
  end

  // Give each channel a south copy, for its rst_n pin and its request merge
  // stage, and a north copy for the north-channel stages beside it, because one
  // register can't sit within reach of both edges of the 135 um partition.
  for (genvar c = 0; c < 8; c++) begin : g_chan
    always_ff @(posedge core_clk) begin
      chan_rst_n[c] <= half_rst_n[c / 4];
      north_rst_n[c] <= half_rst_n[c / 4];
    end
  end

  // Channels
  tdma_channel u_chan0 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[0]),
    .chan_id       (3'd0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .ar_valid      (chan_ar_valid[0]),
    .ar_ready      (chan_ar_ready[0]),
    .ar_addr       (chan_ar_addr[0]),
    .ar_tag        (chan_ar_tag[0]),
    .rd_valid      (chan_rd_valid[0]),
    .rd_tag        (port_rd_tag[0]),
    .rd_last       (port_rd_last[0]),
    .rd_err        (port_rd_err[0]),
    .rd_data       (port_rd_data[0]),
    .sp_valid      (chan_sp_valid[0]),
    .sp_ready      (chan_sp_ready[0]),
    .sp_data       (chan_sp_data[0]),
    .sp_strb       (chan_sp_strb[0]),
    .tr_req_valid  (chan_tr_req_valid[0]),
    .tr_req_ready  (chan_tr_req_ready[0]),
    .tr_req_vpn    (chan_tr_req_vpn[0]),
    .tr_rsp_valid  (chan_tr_rsp_valid[0]),
    .tr_rsp_chan   (chan_tr_rsp_chan[0]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[0]),
    .tr_rsp_huge   (chan_tr_rsp_huge[0]),
    .tr_rsp_fault  (chan_tr_rsp_fault[0]),
    .inv_valid     (chan_inv_valid[0]),
    .inv_vpn       (chan_inv_vpn[0]),
    .inv_all       (chan_inv_all[0]),
    .inv_done      (chan_inv_done[0]),
    .reg_req_valid (chan_reg_req_valid[0]),
    .reg_req_write (chan_reg_req_write[0]),
    .reg_req_addr  (chan_reg_req_addr[0]),
    .reg_req_wdata (chan_reg_req_wdata[0]),
    .reg_rsp_valid (chan_reg_rsp_valid[0]),
    .reg_rsp_err   (chan_reg_rsp_err[0]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[0]),
    .ev_valid      (chan_ev_valid[0]),
    .ev_ready      (chan_ev_ready[0]),
    .ev_kind       (chan_ev_kind[0]),
    .ev_desc       (chan_ev_desc[0]),
    .ev_va         (chan_ev_va[0]),
    .bist_run      (chan_bist_run[0]),
    .bist_done     (chan_bist_done[0]),
    .bist_fail     (chan_bist_fail[0]),
    .idle          (chan_idle[0])
  );

  tdma_channel u_chan1 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[1]),
    .chan_id       (3'd1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .ar_valid      (chan_ar_valid[1]),
    .ar_ready      (chan_ar_ready[1]),
    .ar_addr       (chan_ar_addr[1]),
    .ar_tag        (chan_ar_tag[1]),
    .rd_valid      (chan_rd_valid[1]),
    .rd_tag        (port_rd_tag[0]),
    .rd_last       (port_rd_last[0]),
    .rd_err        (port_rd_err[0]),
    .rd_data       (port_rd_data[0]),
    .sp_valid      (chan_sp_valid[1]),
    .sp_ready      (chan_sp_ready[1]),
    .sp_data       (chan_sp_data[1]),
    .sp_strb       (chan_sp_strb[1]),
    .tr_req_valid  (chan_tr_req_valid[1]),
    .tr_req_ready  (chan_tr_req_ready[1]),
    .tr_req_vpn    (chan_tr_req_vpn[1]),
    .tr_rsp_valid  (chan_tr_rsp_valid[1]),
    .tr_rsp_chan   (chan_tr_rsp_chan[1]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[1]),
    .tr_rsp_huge   (chan_tr_rsp_huge[1]),
    .tr_rsp_fault  (chan_tr_rsp_fault[1]),
    .inv_valid     (chan_inv_valid[1]),
    .inv_vpn       (chan_inv_vpn[1]),
    .inv_all       (chan_inv_all[1]),
    .inv_done      (chan_inv_done[1]),
    .reg_req_valid (chan_reg_req_valid[1]),
    .reg_req_write (chan_reg_req_write[1]),
    .reg_req_addr  (chan_reg_req_addr[1]),
    .reg_req_wdata (chan_reg_req_wdata[1]),
    .reg_rsp_valid (chan_reg_rsp_valid[1]),
    .reg_rsp_err   (chan_reg_rsp_err[1]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[1]),
    .ev_valid      (chan_ev_valid[1]),
    .ev_ready      (chan_ev_ready[1]),
    .ev_kind       (chan_ev_kind[1]),
    .ev_desc       (chan_ev_desc[1]),
    .ev_va         (chan_ev_va[1]),
    .bist_run      (chan_bist_run[1]),
    .bist_done     (chan_bist_done[1]),
    .bist_fail     (chan_bist_fail[1]),
    .idle          (chan_idle[1])
  );

  tdma_channel u_chan2 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[2]),
    .chan_id       (3'd2),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .ar_valid      (chan_ar_valid[2]),
    .ar_ready      (chan_ar_ready[2]),
    .ar_addr       (chan_ar_addr[2]),
    .ar_tag        (chan_ar_tag[2]),
    .rd_valid      (chan_rd_valid[2]),
    .rd_tag        (port_rd_tag[0]),
    .rd_last       (port_rd_last[0]),
    .rd_err        (port_rd_err[0]),
    .rd_data       (port_rd_data[0]),
    .sp_valid      (chan_sp_valid[2]),
    .sp_ready      (chan_sp_ready[2]),
    .sp_data       (chan_sp_data[2]),
    .sp_strb       (chan_sp_strb[2]),
    .tr_req_valid  (chan_tr_req_valid[2]),
    .tr_req_ready  (chan_tr_req_ready[2]),
    .tr_req_vpn    (chan_tr_req_vpn[2]),
    .tr_rsp_valid  (chan_tr_rsp_valid[2]),
    .tr_rsp_chan   (chan_tr_rsp_chan[2]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[2]),
    .tr_rsp_huge   (chan_tr_rsp_huge[2]),
    .tr_rsp_fault  (chan_tr_rsp_fault[2]),
    .inv_valid     (chan_inv_valid[2]),
    .inv_vpn       (chan_inv_vpn[2]),
    .inv_all       (chan_inv_all[2]),
    .inv_done      (chan_inv_done[2]),
    .reg_req_valid (chan_reg_req_valid[2]),
    .reg_req_write (chan_reg_req_write[2]),
    .reg_req_addr  (chan_reg_req_addr[2]),
    .reg_req_wdata (chan_reg_req_wdata[2]),
    .reg_rsp_valid (chan_reg_rsp_valid[2]),
    .reg_rsp_err   (chan_reg_rsp_err[2]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[2]),
    .ev_valid      (chan_ev_valid[2]),
    .ev_ready      (chan_ev_ready[2]),
    .ev_kind       (chan_ev_kind[2]),
    .ev_desc       (chan_ev_desc[2]),
    .ev_va         (chan_ev_va[2]),
    .bist_run      (chan_bist_run[2]),
    .bist_done     (chan_bist_done[2]),
    .bist_fail     (chan_bist_fail[2]),
    .idle          (chan_idle[2])
  );

  tdma_channel u_chan3 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[3]),
    .chan_id       (3'd3),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .ar_valid      (chan_ar_valid[3]),
    .ar_ready      (chan_ar_ready[3]),
    .ar_addr       (chan_ar_addr[3]),
    .ar_tag        (chan_ar_tag[3]),
    .rd_valid      (chan_rd_valid[3]),
    .rd_tag        (port_rd_tag[0]),
    .rd_last       (port_rd_last[0]),
    .rd_err        (port_rd_err[0]),
    .rd_data       (port_rd_data[0]),
    .sp_valid      (chan_sp_valid[3]),
    .sp_ready      (chan_sp_ready[3]),
    .sp_data       (chan_sp_data[3]),
    .sp_strb       (chan_sp_strb[3]),
    .tr_req_valid  (chan_tr_req_valid[3]),
    .tr_req_ready  (chan_tr_req_ready[3]),
    .tr_req_vpn    (chan_tr_req_vpn[3]),
    .tr_rsp_valid  (chan_tr_rsp_valid[3]),
    .tr_rsp_chan   (chan_tr_rsp_chan[3]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[3]),
    .tr_rsp_huge   (chan_tr_rsp_huge[3]),
    .tr_rsp_fault  (chan_tr_rsp_fault[3]),
    .inv_valid     (chan_inv_valid[3]),
    .inv_vpn       (chan_inv_vpn[3]),
    .inv_all       (chan_inv_all[3]),
    .inv_done      (chan_inv_done[3]),
    .reg_req_valid (chan_reg_req_valid[3]),
    .reg_req_write (chan_reg_req_write[3]),
    .reg_req_addr  (chan_reg_req_addr[3]),
    .reg_req_wdata (chan_reg_req_wdata[3]),
    .reg_rsp_valid (chan_reg_rsp_valid[3]),
    .reg_rsp_err   (chan_reg_rsp_err[3]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[3]),
    .ev_valid      (chan_ev_valid[3]),
    .ev_ready      (chan_ev_ready[3]),
    .ev_kind       (chan_ev_kind[3]),
    .ev_desc       (chan_ev_desc[3]),
    .ev_va         (chan_ev_va[3]),
    .bist_run      (chan_bist_run[3]),
    .bist_done     (chan_bist_done[3]),
    .bist_fail     (chan_bist_fail[3]),
    .idle          (chan_idle[3])
  );

  tdma_channel u_chan4 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[4]),
    .chan_id       (3'd4),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .ar_valid      (chan_ar_valid[4]),
    .ar_ready      (chan_ar_ready[4]),
    .ar_addr       (chan_ar_addr[4]),
    .ar_tag        (chan_ar_tag[4]),
    .rd_valid      (chan_rd_valid[4]),
    .rd_tag        (port_rd_tag[1]),
    .rd_last       (port_rd_last[1]),
    .rd_err        (port_rd_err[1]),
    .rd_data       (port_rd_data[1]),
    .sp_valid      (chan_sp_valid[4]),
    .sp_ready      (chan_sp_ready[4]),
    .sp_data       (chan_sp_data[4]),
    .sp_strb       (chan_sp_strb[4]),
    .tr_req_valid  (chan_tr_req_valid[4]),
    .tr_req_ready  (chan_tr_req_ready[4]),
    .tr_req_vpn    (chan_tr_req_vpn[4]),
    .tr_rsp_valid  (chan_tr_rsp_valid[4]),
    .tr_rsp_chan   (chan_tr_rsp_chan[4]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[4]),
    .tr_rsp_huge   (chan_tr_rsp_huge[4]),
    .tr_rsp_fault  (chan_tr_rsp_fault[4]),
    .inv_valid     (chan_inv_valid[4]),
    .inv_vpn       (chan_inv_vpn[4]),
    .inv_all       (chan_inv_all[4]),
    .inv_done      (chan_inv_done[4]),
    .reg_req_valid (chan_reg_req_valid[4]),
    .reg_req_write (chan_reg_req_write[4]),
    .reg_req_addr  (chan_reg_req_addr[4]),
    .reg_req_wdata (chan_reg_req_wdata[4]),
    .reg_rsp_valid (chan_reg_rsp_valid[4]),
    .reg_rsp_err   (chan_reg_rsp_err[4]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[4]),
    .ev_valid      (chan_ev_valid[4]),
    .ev_ready      (chan_ev_ready[4]),
    .ev_kind       (chan_ev_kind[4]),
    .ev_desc       (chan_ev_desc[4]),
    .ev_va         (chan_ev_va[4]),
    .bist_run      (chan_bist_run[4]),
    .bist_done     (chan_bist_done[4]),
    .bist_fail     (chan_bist_fail[4]),
    .idle          (chan_idle[4])
  );

  tdma_channel u_chan5 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[5]),
    .chan_id       (3'd5),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .ar_valid      (chan_ar_valid[5]),
    .ar_ready      (chan_ar_ready[5]),
    .ar_addr       (chan_ar_addr[5]),
    .ar_tag        (chan_ar_tag[5]),
    .rd_valid      (chan_rd_valid[5]),
    .rd_tag        (port_rd_tag[1]),
    .rd_last       (port_rd_last[1]),
    .rd_err        (port_rd_err[1]),
    .rd_data       (port_rd_data[1]),
    .sp_valid      (chan_sp_valid[5]),
    .sp_ready      (chan_sp_ready[5]),
    .sp_data       (chan_sp_data[5]),
    .sp_strb       (chan_sp_strb[5]),
    .tr_req_valid  (chan_tr_req_valid[5]),
    .tr_req_ready  (chan_tr_req_ready[5]),
    .tr_req_vpn    (chan_tr_req_vpn[5]),
    .tr_rsp_valid  (chan_tr_rsp_valid[5]),
    .tr_rsp_chan   (chan_tr_rsp_chan[5]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[5]),
    .tr_rsp_huge   (chan_tr_rsp_huge[5]),
    .tr_rsp_fault  (chan_tr_rsp_fault[5]),
    .inv_valid     (chan_inv_valid[5]),
    .inv_vpn       (chan_inv_vpn[5]),
    .inv_all       (chan_inv_all[5]),
    .inv_done      (chan_inv_done[5]),
    .reg_req_valid (chan_reg_req_valid[5]),
    .reg_req_write (chan_reg_req_write[5]),
    .reg_req_addr  (chan_reg_req_addr[5]),
    .reg_req_wdata (chan_reg_req_wdata[5]),
    .reg_rsp_valid (chan_reg_rsp_valid[5]),
    .reg_rsp_err   (chan_reg_rsp_err[5]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[5]),
    .ev_valid      (chan_ev_valid[5]),
    .ev_ready      (chan_ev_ready[5]),
    .ev_kind       (chan_ev_kind[5]),
    .ev_desc       (chan_ev_desc[5]),
    .ev_va         (chan_ev_va[5]),
    .bist_run      (chan_bist_run[5]),
    .bist_done     (chan_bist_done[5]),
    .bist_fail     (chan_bist_fail[5]),
    .idle          (chan_idle[5])
  );

  tdma_channel u_chan6 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[6]),
    .chan_id       (3'd6),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .ar_valid      (chan_ar_valid[6]),
    .ar_ready      (chan_ar_ready[6]),
    .ar_addr       (chan_ar_addr[6]),
    .ar_tag        (chan_ar_tag[6]),
    .rd_valid      (chan_rd_valid[6]),
    .rd_tag        (port_rd_tag[1]),
    .rd_last       (port_rd_last[1]),
    .rd_err        (port_rd_err[1]),
    .rd_data       (port_rd_data[1]),
    .sp_valid      (chan_sp_valid[6]),
    .sp_ready      (chan_sp_ready[6]),
    .sp_data       (chan_sp_data[6]),
    .sp_strb       (chan_sp_strb[6]),
    .tr_req_valid  (chan_tr_req_valid[6]),
    .tr_req_ready  (chan_tr_req_ready[6]),
    .tr_req_vpn    (chan_tr_req_vpn[6]),
    .tr_rsp_valid  (chan_tr_rsp_valid[6]),
    .tr_rsp_chan   (chan_tr_rsp_chan[6]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[6]),
    .tr_rsp_huge   (chan_tr_rsp_huge[6]),
    .tr_rsp_fault  (chan_tr_rsp_fault[6]),
    .inv_valid     (chan_inv_valid[6]),
    .inv_vpn       (chan_inv_vpn[6]),
    .inv_all       (chan_inv_all[6]),
    .inv_done      (chan_inv_done[6]),
    .reg_req_valid (chan_reg_req_valid[6]),
    .reg_req_write (chan_reg_req_write[6]),
    .reg_req_addr  (chan_reg_req_addr[6]),
    .reg_req_wdata (chan_reg_req_wdata[6]),
    .reg_rsp_valid (chan_reg_rsp_valid[6]),
    .reg_rsp_err   (chan_reg_rsp_err[6]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[6]),
    .ev_valid      (chan_ev_valid[6]),
    .ev_ready      (chan_ev_ready[6]),
    .ev_kind       (chan_ev_kind[6]),
    .ev_desc       (chan_ev_desc[6]),
    .ev_va         (chan_ev_va[6]),
    .bist_run      (chan_bist_run[6]),
    .bist_done     (chan_bist_done[6]),
    .bist_fail     (chan_bist_fail[6]),
    .idle          (chan_idle[6])
  );

  tdma_channel u_chan7 (
    .clk           (core_clk),
    .rst_n         (chan_rst_n[7]),
    .chan_id       (3'd7),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .ar_valid      (chan_ar_valid[7]),
    .ar_ready      (chan_ar_ready[7]),
    .ar_addr       (chan_ar_addr[7]),
    .ar_tag        (chan_ar_tag[7]),
    .rd_valid      (chan_rd_valid[7]),
    .rd_tag        (port_rd_tag[1]),
    .rd_last       (port_rd_last[1]),
    .rd_err        (port_rd_err[1]),
    .rd_data       (port_rd_data[1]),
    .sp_valid      (chan_sp_valid[7]),
    .sp_ready      (chan_sp_ready[7]),
    .sp_data       (chan_sp_data[7]),
    .sp_strb       (chan_sp_strb[7]),
    .tr_req_valid  (chan_tr_req_valid[7]),
    .tr_req_ready  (chan_tr_req_ready[7]),
    .tr_req_vpn    (chan_tr_req_vpn[7]),
    .tr_rsp_valid  (chan_tr_rsp_valid[7]),
    .tr_rsp_chan   (chan_tr_rsp_chan[7]),
    .tr_rsp_ppn    (chan_tr_rsp_ppn[7]),
    .tr_rsp_huge   (chan_tr_rsp_huge[7]),
    .tr_rsp_fault  (chan_tr_rsp_fault[7]),
    .inv_valid     (chan_inv_valid[7]),
    .inv_vpn       (chan_inv_vpn[7]),
    .inv_all       (chan_inv_all[7]),
    .inv_done      (chan_inv_done[7]),
    .reg_req_valid (chan_reg_req_valid[7]),
    .reg_req_write (chan_reg_req_write[7]),
    .reg_req_addr  (chan_reg_req_addr[7]),
    .reg_req_wdata (chan_reg_req_wdata[7]),
    .reg_rsp_valid (chan_reg_rsp_valid[7]),
    .reg_rsp_err   (chan_reg_rsp_err[7]),
    .reg_rsp_rdata (chan_reg_rsp_rdata[7]),
    .ev_valid      (chan_ev_valid[7]),
    .ev_ready      (chan_ev_ready[7]),
    .ev_kind       (chan_ev_kind[7]),
    .ev_desc       (chan_ev_desc[7]),
    .ev_va         (chan_ev_va[7]),
    .bist_run      (chan_bist_run[7]),
    .bist_done     (chan_bist_done[7]),
    .bist_fail     (chan_bist_fail[7]),
    .idle          (chan_idle[7])
  );

  // Top scan chains are stitched in the layout
  assign scan_out[17:16] = 2'b00;

  // Scratchpad ports
  // Open each port only after its channel has been through its own reset. The channel's
  // reset comes four cycles after the pin, so a short pulse ends before it starts, and
  // sp_wait keeps the port shut across that gap. The channel sees the ready gated the
  // same way as its valid, so the channel and the far side agree on whether a beat moved.
  for (genvar c = 0; c < 8; c++) begin : g_sp_open
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        sp_wait[c] <= 1'b1;
      end else if (!north_rst_n[c]) begin
        sp_wait[c] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      sp_open[c] <= rst_n && north_rst_n[c] && !sp_wait[c];
    end
  end

  tdma_port_gate #(.WIDTH(8)) u_sp_valid_gate (
    .rst_n_pin (rst_n),
    .d         (chan_sp_valid & sp_open),
    .q         (sp_valid_gated)
  );

  tdma_port_gate #(.WIDTH(8)) u_sp_ready_gate (
    .rst_n_pin (rst_n),
    .d         (chan_sp_ready_pin & sp_open),
    .q         (chan_sp_ready)
  );

  assign sp0_data = chan_sp_data[0];
  assign sp0_strb = chan_sp_strb[0];
  assign chan_sp_ready_pin[0] = sp0_ready;
  assign sp0_valid = sp_valid_gated[0];
  assign sp1_data = chan_sp_data[1];
  assign sp1_strb = chan_sp_strb[1];
  assign chan_sp_ready_pin[1] = sp1_ready;
  assign sp1_valid = sp_valid_gated[1];
  assign sp2_data = chan_sp_data[2];
  assign sp2_strb = chan_sp_strb[2];
  assign chan_sp_ready_pin[2] = sp2_ready;
  assign sp2_valid = sp_valid_gated[2];
  assign sp3_data = chan_sp_data[3];
  assign sp3_strb = chan_sp_strb[3];
  assign chan_sp_ready_pin[3] = sp3_ready;
  assign sp3_valid = sp_valid_gated[3];
  assign sp4_data = chan_sp_data[4];
  assign sp4_strb = chan_sp_strb[4];
  assign chan_sp_ready_pin[4] = sp4_ready;
  assign sp4_valid = sp_valid_gated[4];
  assign sp5_data = chan_sp_data[5];
  assign sp5_strb = chan_sp_strb[5];
  assign chan_sp_ready_pin[5] = sp5_ready;
  assign sp5_valid = sp_valid_gated[5];
  assign sp6_data = chan_sp_data[6];
  assign sp6_strb = chan_sp_strb[6];
  assign chan_sp_ready_pin[6] = sp6_ready;
  assign sp6_valid = sp_valid_gated[6];
  assign sp7_data = chan_sp_data[7];
  assign sp7_strb = chan_sp_strb[7];
  assign chan_sp_ready_pin[7] = sp7_ready;
  assign sp7_valid = sp_valid_gated[7];

  // AXI read ports
  tdma_top_axi_port u_axi0 (
    .clk           (core_clk),
    .rst_n         (axi_rst_n[0]),
    .rst_n_pin     (rst_n),
    .stage_rst_n   (chan_rst_n[3:0]),
    .chan_ar_valid (chan_ar_valid[3:0]),
    .chan_ar_ready (chan_ar_ready[3:0]),
    .chan_ar_addr  (chan_ar_addr[3:0]),
    .chan_ar_tag   (chan_ar_tag[3:0]),
    .chan_rd_valid (chan_rd_valid[3:0]),
    .rd_tag        (port_rd_tag[0]),
    .rd_last       (port_rd_last[0]),
    .rd_err        (port_rd_err[0]),
    .rd_data       (port_rd_data[0]),
    .arvalid       (axi0_arvalid),
    .arready       (axi0_arready),
    .arid          (axi0_arid),
    .araddr        (axi0_araddr),
    .arlen         (axi0_arlen),
    .arsize        (axi0_arsize),
    .arburst       (axi0_arburst),
    .rvalid        (axi0_rvalid),
    .rready        (axi0_rready),
    .rid           (axi0_rid),
    .rdata         (axi0_rdata),
    .rresp         (axi0_rresp),
    .rlast         (axi0_rlast)
  );

  tdma_top_axi_port u_axi1 (
    .clk           (core_clk),
    .rst_n         (axi_rst_n[1]),
    .rst_n_pin     (rst_n),
    .stage_rst_n   (chan_rst_n[7:4]),
    .chan_ar_valid (chan_ar_valid[7:4]),
    .chan_ar_ready (chan_ar_ready[7:4]),
    .chan_ar_addr  (chan_ar_addr[7:4]),
    .chan_ar_tag   (chan_ar_tag[7:4]),
    .chan_rd_valid (chan_rd_valid[7:4]),
    .rd_tag        (port_rd_tag[1]),
    .rd_last       (port_rd_last[1]),
    .rd_err        (port_rd_err[1]),
    .rd_data       (port_rd_data[1]),
    .arvalid       (axi1_arvalid),
    .arready       (axi1_arready),
    .arid          (axi1_arid),
    .araddr        (axi1_araddr),
    .arlen         (axi1_arlen),
    .arsize        (axi1_arsize),
    .arburst       (axi1_arburst),
    .rvalid        (axi1_rvalid),
    .rready        (axi1_rready),
    .rid           (axi1_rid),
    .rdata         (axi1_rdata),
    .rresp         (axi1_rresp),
    .rlast         (axi1_rlast)
  );

  // Translation arbiter
  tdma_top_tr_arbiter u_translation (
    .clk             (core_clk),
    .rst_n           (west_rst_n),
    .rst_n_pin       (rst_n),
    .stage_rst_n     (north_rst_n),
    .chan_req_valid  (chan_tr_req_valid),
    .chan_req_ready  (chan_tr_req_ready),
    .chan_req_vpn    (chan_tr_req_vpn),
    .chan_rsp_valid  (chan_tr_rsp_valid),
    .chan_rsp_chan   (chan_tr_rsp_chan),
    .chan_rsp_ppn    (chan_tr_rsp_ppn),
    .chan_rsp_huge   (chan_tr_rsp_huge),
    .chan_rsp_fault  (chan_tr_rsp_fault),
    .chan_inv_valid  (chan_inv_valid),
    .chan_inv_vpn    (chan_inv_vpn),
    .chan_inv_all    (chan_inv_all),
    .chan_inv_done   (chan_inv_done),
    .iommu_req_valid (iommu_req_valid),
    .iommu_req_ready (iommu_req_ready),
    .iommu_req_vpn   (iommu_req_vpn),
    .iommu_req_chan  (iommu_req_chan),
    .iommu_rsp_valid (iommu_rsp_valid),
    .iommu_rsp_ready (iommu_rsp_ready),
    .iommu_rsp_chan  (iommu_rsp_chan),
    .iommu_rsp_ppn   (iommu_rsp_ppn),
    .iommu_rsp_huge  (iommu_rsp_huge),
    .iommu_rsp_fault (iommu_rsp_fault),
    .iommu_inv_valid (iommu_inv_valid),
    .iommu_inv_ready (iommu_inv_ready),
    .iommu_inv_vpn   (iommu_inv_vpn),
    .iommu_inv_all   (iommu_inv_all),
    .iommu_inv_done  (iommu_inv_done)
  );

  // Fault and completion queue
  tdma_top_event_queue u_events (
    .clk         (core_clk),
    .rst_n       (west_rst_n),
    .stage_rst_n (north_rst_n),
    .rst_n_pin   (rst_n),
    .test_mode   (test_mode),
    .ev_valid    (chan_ev_valid),
    .ev_ready    (chan_ev_ready),
    .ev_kind     (chan_ev_kind),
    .ev_desc     (chan_ev_desc),
    .ev_va       (chan_ev_va),
    .head_valid  (event_valid),
    .full        (event_full),
    .head_seq    (event_seq),
    .head_kind   (event_kind),
    .head_chan   (event_chan),
    .head_desc   (event_desc),
    .head_va     (event_va),
    .pop_valid   (event_pop),
    .pop_seq     (event_pop_seq)
  );

  // Ring head
  tdma_top_ring_head u_ring_head (
    .ring_clk       (ring_root_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_rst_n_pin (ring_rst_n),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (core_clk),
    .rst_n          (west_rst_n),
    .rst_n_pin      (rst_n),
    .core_run       (core_run),
    .bus_busy       (bus_busy),
    .req_valid      (bus_req_valid),
    .req_data       (bus_req_data),
    .req_pop        (bus_req_pop),
    .rsp_push       (bus_rsp_push),
    .rsp_data       (bus_rsp_data)
  );

  // Register bus
  tdma_top_reg_bus u_reg_bus (
    .clk            (core_clk),
    .rst_n          (west_rst_n),
    .stage_rst_n    (north_rst_n),
    .rst_n_pin      (rst_n),
    .core_run       (core_run),
    .req_valid      (bus_req_valid),
    .req_data       (bus_req_data),
    .req_pop        (bus_req_pop),
    .rsp_push       (bus_rsp_push),
    .rsp_data       (bus_rsp_data),
    .bus_busy       (bus_busy),
    .chan_req_valid (chan_reg_req_valid),
    .chan_req_write (chan_reg_req_write),
    .chan_req_addr  (chan_reg_req_addr),
    .chan_req_wdata (chan_reg_req_wdata),
    .chan_rsp_valid (chan_reg_rsp_valid),
    .chan_rsp_err   (chan_reg_rsp_err),
    .chan_rsp_rdata (chan_reg_rsp_rdata),
    .hold_channels  (hold_channels),
    .event_valid    (event_valid),
    .event_full     (event_full),
    .event_seq      (event_seq),
    .event_kind     (event_kind),
    .event_chan     (event_chan),
    .event_desc     (event_desc),
    .event_va       (event_va),
    .event_pop      (event_pop),
    .event_pop_seq  (event_pop_seq),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_running   (bist_running),
    .bist_failed    (bist_failed)
  );

  // Memory BIST
  tdma_top_test_ctrl u_test (
    .clk            (core_clk),
    .rst_n          (west_rst_n),
    .stage_rst_n    (north_rst_n),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_running   (bist_running),
    .bist_failed    (bist_failed),
    .hold_channels  (hold_channels),
    .chan_idle      (chan_idle),
    .chan_bist_run  (chan_bist_run),
    .chan_bist_done (chan_bist_done),
    .chan_bist_fail (chan_bist_fail)
  );

  // Scratchpad port protocol
  for (genvar c = 0; c < 8; c++) begin : g_sp_check
    assert property (@(posedge core_clk) !rst_n |-> !sp_valid_gated[c])
      else $error("scratchpad port %0d: valid high while rst_n is low", c);
    assert property (@(posedge core_clk) disable iff (!rst_n)
                     sp_valid_gated[c] && !chan_sp_ready_pin[c]
                     |=> sp_valid_gated[c] && $stable(chan_sp_data[c]) && $stable(chan_sp_strb[c]))
      else $error("scratchpad port %0d: beat dropped or changed before ready", c);
  end

endmodule
