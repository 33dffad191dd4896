// Reset and BIST smoke test of the top
`timescale 1ns/1ps

module reset_tb;

  localparam realtime PERIOD = 1.111ns;
  localparam realtime RING_PERIOD = 5.0ns;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [17:0]  scan_out;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic [1:0]   arvalid;
  logic [1:0]   rready;
  logic [1:0][8:0]  arid;
  logic [1:0][47:0] araddr;
  logic [1:0][7:0]  arlen;
  logic [1:0][2:0]  arsize;
  logic [1:0][1:0]  arburst;
  logic [7:0]   sp_valid;
  logic [7:0][255:0] sp_data;
  logic [7:0][31:0]  sp_strb;
  logic         iommu_req_valid;
  logic [35:0]  iommu_req_vpn;
  logic [2:0]   iommu_req_chan;
  logic         iommu_rsp_ready;
  logic         iommu_inv_valid = 1'b0;
  logic         iommu_inv_ready;
  logic         iommu_inv_done;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  int           cycle = 0;
  int           errors = 0;
  int           done_pulses = 0;
  bit           expect_open = 1'b0;
  int           pin_rise = -1;
  int           copy_rise = -1;
  bit           copy_fell = 1'b0;
  bit           core_stopped = 1'b0;
  int           open_at [11];
  logic [10:0]  open_now;
  logic [10:0]  copies;

  always #(PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  tdma_cluster dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_clk        (scan_clk),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .node_id         (2'd2),
    .axi0_arvalid    (arvalid[0]),
    .axi0_arready    (1'b1),
    .axi0_arid       (arid[0]),
    .axi0_araddr     (araddr[0]),
    .axi0_arlen      (arlen[0]),
    .axi0_arsize     (arsize[0]),
    .axi0_arburst    (arburst[0]),
    .axi0_rvalid     (1'b0),
    .axi0_rready     (rready[0]),
    .axi0_rid        ('0),
    .axi0_rdata      ('0),
    .axi0_rresp      ('0),
    .axi0_rlast      (1'b0),
    .axi1_arvalid    (arvalid[1]),
    .axi1_arready    (1'b1),
    .axi1_arid       (arid[1]),
    .axi1_araddr     (araddr[1]),
    .axi1_arlen      (arlen[1]),
    .axi1_arsize     (arsize[1]),
    .axi1_arburst    (arburst[1]),
    .axi1_rvalid     (1'b0),
    .axi1_rready     (rready[1]),
    .axi1_rid        ('0),
    .axi1_rdata      ('0),
    .axi1_rresp      ('0),
    .axi1_rlast      (1'b0),
    .sp0_valid       (sp_valid[0]),
    .sp0_ready       (1'b1),
    .sp0_data        (sp_data[0]),
    .sp0_strb        (sp_strb[0]),
    .sp1_valid       (sp_valid[1]),
    .sp1_ready       (1'b1),
    .sp1_data        (sp_data[1]),
    .sp1_strb        (sp_strb[1]),
    .sp2_valid       (sp_valid[2]),
    .sp2_ready       (1'b1),
    .sp2_data        (sp_data[2]),
    .sp2_strb        (sp_strb[2]),
    .sp3_valid       (sp_valid[3]),
    .sp3_ready       (1'b1),
    .sp3_data        (sp_data[3]),
    .sp3_strb        (sp_strb[3]),
    .sp4_valid       (sp_valid[4]),
    .sp4_ready       (1'b1),
    .sp4_data        (sp_data[4]),
    .sp4_strb        (sp_strb[4]),
    .sp5_valid       (sp_valid[5]),
    .sp5_ready       (1'b1),
    .sp5_data        (sp_data[5]),
    .sp5_strb        (sp_strb[5]),
    .sp6_valid       (sp_valid[6]),
    .sp6_ready       (1'b1),
    .sp6_data        (sp_data[6]),
    .sp6_strb        (sp_strb[6]),
    .sp7_valid       (sp_valid[7]),
    .sp7_ready       (1'b1),
    .sp7_data        (sp_data[7]),
    .sp7_strb        (sp_strb[7]),
    .iommu_req_valid (iommu_req_valid),
    .iommu_req_ready (1'b1),
    .iommu_req_vpn   (iommu_req_vpn),
    .iommu_req_chan  (iommu_req_chan),
    .iommu_rsp_valid (1'b0),
    .iommu_rsp_ready (iommu_rsp_ready),
    .iommu_rsp_chan  ('0),
    .iommu_rsp_ppn   ('0),
    .iommu_rsp_huge  (1'b0),
    .iommu_rsp_fault (1'b0),
    .iommu_inv_valid (iommu_inv_valid),
    .iommu_inv_ready (iommu_inv_ready),
    .iommu_inv_vpn   (36'h123),
    .iommu_inv_all   (1'b0),
    .iommu_inv_done  (iommu_inv_done),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  task automatic fail(input string text);
    $display("FAIL reset: %s (cycle %0d)", text, cycle);
    errors++;
  endtask

  // Watch the reset copies and the ports that open after a core reset
  assign copies = {dut.west_rst_n, dut.axi_rst_n, dut.chan_rst_n};
  assign open_now = {rready, iommu_rsp_ready, dut.chan_sp_ready};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (iommu_inv_done) begin
      done_pulses++;
    end
    if (copies != '0 && copies != '1) begin
      fail($sformatf("reset copies differ: %b", copies));
    end
    if (!rst_n && open_now != '0) begin
      fail($sformatf("ports %b open while rst_n is low", open_now));
    end
    if (rst_n && pin_rise < 0) begin
      pin_rise = cycle;
    end
    if (copies == '0) begin
      copy_fell = 1'b1;
    end
    if (dut.core_run !== 1'b1) begin
      core_stopped = 1'b1;
    end
    if (pin_rise >= 0 && copy_fell && copies == '1 && copy_rise < 0) begin
      copy_rise = cycle;
    end
    for (int i = 0; i < 11; i++) begin
      if (pin_rise >= 0 && open_now[i] && open_at[i] < 0) begin
        open_at[i] = cycle;
        if (copy_rise < 0 || cycle <= copy_rise) begin
          fail($sformatf("port %0d opens in cycle %0d, before the logic behind it leaves reset", i, cycle));
        end
        if (cycle - pin_rise > 6) begin
          fail($sformatf("port %0d opens %0d cycles after rst_n rose", i, cycle - pin_rise));
        end
      end
      if (expect_open && open_at[i] >= 0 && !open_now[i]) begin
        fail($sformatf("port %0d closed again", i));
      end
    end
  end

  // Pulse the core reset and check when each port opens
  task automatic core_pulse(input int cycles, input string name);
    @(negedge clk);
    rst_n = 1'b0;
    expect_open = 1'b0;
    pin_rise = -1;
    copy_rise = -1;
    copy_fell = 1'b0;
    foreach (open_at[i]) begin
      open_at[i] = -1;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    foreach (open_at[i]) begin
      if (open_at[i] < 0) begin
        fail($sformatf("%s: port %0d never opened", name, i));
      end
    end
    $display("reset: %s: copies out of reset %0d cycles and ports open %0d cycles after rst_n rose",
             name, copy_rise - pin_rise, open_at[10] - pin_rise);
    expect_open = 1'b1;
  endtask

  // Wait until the ring head has finished its reset round
  task automatic wait_core_run(input string name);
    int waited;
    waited = 0;
    while (dut.core_run !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (dut.core_run !== 1'b1) begin
      fail($sformatf("%s: the ring head never left its reset round", name));
    end else begin
      $display("reset: %s: ring head back at work after %0d cycles", name, waited);
    end
  endtask

  initial begin
    logic [23:0] failed_expected;
    int waited;
    if (!$value$plusargs("failed=%h", failed_expected)) begin
      failed_expected = '0;
    end

    // Power-up: both resets, the ring's released first
    $display("reset: both resets for 16 cycles");
    foreach (open_at[i]) begin
      open_at[i] = -1;
    end
    repeat (16) @(negedge clk);
    ring_rst_n = 1'b1;
    core_pulse(4, "power-up");
    wait_core_run("power-up");

    // Core reset alone, long and two cycles
    core_pulse(20, "core reset of 20 cycles");
    wait_core_run("core reset of 20 cycles");
    core_pulse(2, "core reset of 2 cycles");
    wait_core_run("core reset of 2 cycles");

    // An invalidation waiting at the port is taken in the first cycle it opens
    @(negedge clk);
    rst_n = 1'b0;
    expect_open = 1'b0;
    iommu_inv_valid = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!(iommu_inv_valid && iommu_inv_ready) && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    iommu_inv_valid = 1'b0;
    $display("reset: invalidation taken %0d cycles after rst_n rose", waited);
    if (waited > 6) begin
      fail("invalidation not taken within six cycles of rst_n rising");
    end
    repeat (60) @(negedge clk);
    if (done_pulses != 1) begin
      fail($sformatf("%0d inv_done pulses for the invalidation after reset", done_pulses));
    end

    // Ring reset alone: the core ports stay open and the copies stay high
    $display("reset: ring reset alone");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    core_stopped = 1'b0;
    repeat (4) @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during a ring reset");
    end
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    if (!core_stopped) begin
      fail("the ring head's core side kept running through a ring reset");
    end
    wait_core_run("ring reset");
    expect_open = 1'b1;
    if (copies != '1 || open_now != '1) begin
      fail($sformatf("ring reset moved the core: copies %b ports %b", copies, open_now));
    end

    // Memory BIST and its failed macros
    $display("reset: memory BIST, expecting failed macros %h", failed_expected);
    @(negedge clk);
    bist_start = 1'b1;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    bist_start = 1'b0;
    if (bist_done !== 1'b1) begin
      fail("no bist_done within 4,000 cycles");
    end else if (dut.bist_failed !== failed_expected || bist_fail !== (failed_expected != '0)) begin
      fail($sformatf("BIST failed macros %h and fail %b, %h expected", dut.bist_failed, bist_fail, failed_expected));
    end else begin
      $display("reset: BIST done after %0d cycles with failed macros %h", waited, dut.bist_failed);
    end

    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
