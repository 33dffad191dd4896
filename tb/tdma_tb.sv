// Cluster testbench
`timescale 1ns / 1ps

module tdma_tb;
  import tdma_tb_common::*;

  // Clocks and resets
  logic clk = 0;
  logic ring_clk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  real period_ns = 1.111;
  bit clk_held = 0;

  // Test access
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic        bist_start = 0;
  logic        bist_done;
  logic        bist_fail;
  logic [1:0]  node_id = 2'd2;

  // AXI read ports
  logic         axi0_arvalid, axi1_arvalid;
  logic         axi0_arready, axi1_arready;
  logic [8:0]   axi0_arid, axi1_arid;
  logic [47:0]  axi0_araddr, axi1_araddr;
  logic [7:0]   axi0_arlen, axi1_arlen;
  logic [2:0]   axi0_arsize, axi1_arsize;
  logic [1:0]   axi0_arburst, axi1_arburst;
  logic         axi0_rvalid, axi1_rvalid;
  logic         axi0_rready, axi1_rready;
  logic [8:0]   axi0_rid, axi1_rid;
  logic [255:0] axi0_rdata, axi1_rdata;
  logic [1:0]   axi0_rresp, axi1_rresp;
  logic         axi0_rlast, axi1_rlast;

  // Scratchpad ports
  logic [7:0]   sp_valid;
  logic [7:0]   sp_ready;
  logic [255:0] sp_data [8];
  logic [31:0]  sp_strb [8];

  // IOMMU port
  logic        iommu_req_valid;
  logic        iommu_req_ready;
  logic [35:0] iommu_req_vpn;
  logic [2:0]  iommu_req_chan;
  logic        iommu_rsp_valid;
  logic        iommu_rsp_ready;
  logic [2:0]  iommu_rsp_chan;
  logic [35:0] iommu_rsp_ppn;
  logic        iommu_rsp_huge;
  logic        iommu_rsp_fault;
  logic        iommu_inv_valid;
  logic        iommu_inv_ready;
  logic [35:0] iommu_inv_vpn;
  logic        iommu_inv_all;
  logic        iommu_inv_done;

  // Register ring
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  tdma_cluster dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .node_id          (node_id),
    .axi0_arvalid     (axi0_arvalid),
    .axi0_arready     (axi0_arready),
    .axi0_arid        (axi0_arid),
    .axi0_araddr      (axi0_araddr),
    .axi0_arlen       (axi0_arlen),
    .axi0_arsize      (axi0_arsize),
    .axi0_arburst     (axi0_arburst),
    .axi0_rvalid      (axi0_rvalid),
    .axi0_rready      (axi0_rready),
    .axi0_rid         (axi0_rid),
    .axi0_rdata       (axi0_rdata),
    .axi0_rresp       (axi0_rresp),
    .axi0_rlast       (axi0_rlast),
    .axi1_arvalid     (axi1_arvalid),
    .axi1_arready     (axi1_arready),
    .axi1_arid        (axi1_arid),
    .axi1_araddr      (axi1_araddr),
    .axi1_arlen       (axi1_arlen),
    .axi1_arsize      (axi1_arsize),
    .axi1_arburst     (axi1_arburst),
    .axi1_rvalid      (axi1_rvalid),
    .axi1_rready      (axi1_rready),
    .axi1_rid         (axi1_rid),
    .axi1_rdata       (axi1_rdata),
    .axi1_rresp       (axi1_rresp),
    .axi1_rlast       (axi1_rlast),
    .sp0_valid        (sp_valid[0]),
    .sp0_ready        (sp_ready[0]),
    .sp0_data         (sp_data[0]),
    .sp0_strb         (sp_strb[0]),
    .sp1_valid        (sp_valid[1]),
    .sp1_ready        (sp_ready[1]),
    .sp1_data         (sp_data[1]),
    .sp1_strb         (sp_strb[1]),
    .sp2_valid        (sp_valid[2]),
    .sp2_ready        (sp_ready[2]),
    .sp2_data         (sp_data[2]),
    .sp2_strb         (sp_strb[2]),
    .sp3_valid        (sp_valid[3]),
    .sp3_ready        (sp_ready[3]),
    .sp3_data         (sp_data[3]),
    .sp3_strb         (sp_strb[3]),
    .sp4_valid        (sp_valid[4]),
    .sp4_ready        (sp_ready[4]),
    .sp4_data         (sp_data[4]),
    .sp4_strb         (sp_strb[4]),
    .sp5_valid        (sp_valid[5]),
    .sp5_ready        (sp_ready[5]),
    .sp5_data         (sp_data[5]),
    .sp5_strb         (sp_strb[5]),
    .sp6_valid        (sp_valid[6]),
    .sp6_ready        (sp_ready[6]),
    .sp6_data         (sp_data[6]),
    .sp6_strb         (sp_strb[6]),
    .sp7_valid        (sp_valid[7]),
    .sp7_ready        (sp_ready[7]),
    .sp7_data         (sp_data[7]),
    .sp7_strb         (sp_strb[7]),
    .iommu_req_valid  (iommu_req_valid),
    .iommu_req_ready  (iommu_req_ready),
    .iommu_req_vpn    (iommu_req_vpn),
    .iommu_req_chan   (iommu_req_chan),
    .iommu_rsp_valid  (iommu_rsp_valid),
    .iommu_rsp_ready  (iommu_rsp_ready),
    .iommu_rsp_chan   (iommu_rsp_chan),
    .iommu_rsp_ppn    (iommu_rsp_ppn),
    .iommu_rsp_huge   (iommu_rsp_huge),
    .iommu_rsp_fault  (iommu_rsp_fault),
    .iommu_inv_valid  (iommu_inv_valid),
    .iommu_inv_ready  (iommu_inv_ready),
    .iommu_inv_vpn    (iommu_inv_vpn),
    .iommu_inv_all    (iommu_inv_all),
    .iommu_inv_done   (iommu_inv_done),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // Bench models
  tdma_tb_memory u_mem0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_index (1'b0),
    .arvalid    (axi0_arvalid),
    .arready    (axi0_arready),
    .arid       (axi0_arid),
    .araddr     (axi0_araddr),
    .arlen      (axi0_arlen),
    .arsize     (axi0_arsize),
    .arburst    (axi0_arburst),
    .rvalid     (axi0_rvalid),
    .rready     (axi0_rready),
    .rid        (axi0_rid),
    .rdata      (axi0_rdata),
    .rresp      (axi0_rresp),
    .rlast      (axi0_rlast)
  );

  tdma_tb_memory u_mem1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_index (1'b1),
    .arvalid    (axi1_arvalid),
    .arready    (axi1_arready),
    .arid       (axi1_arid),
    .araddr     (axi1_araddr),
    .arlen      (axi1_arlen),
    .arsize     (axi1_arsize),
    .arburst    (axi1_arburst),
    .rvalid     (axi1_rvalid),
    .rready     (axi1_rready),
    .rid        (axi1_rid),
    .rdata      (axi1_rdata),
    .rresp      (axi1_rresp),
    .rlast      (axi1_rlast)
  );

  tdma_tb_iommu u_iommu (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (iommu_req_valid),
    .req_ready  (iommu_req_ready),
    .req_vpn    (iommu_req_vpn),
    .req_chan   (iommu_req_chan),
    .rsp_valid  (iommu_rsp_valid),
    .rsp_ready  (iommu_rsp_ready),
    .rsp_chan   (iommu_rsp_chan),
    .rsp_ppn    (iommu_rsp_ppn),
    .rsp_huge   (iommu_rsp_huge),
    .rsp_fault  (iommu_rsp_fault),
    .inv_valid  (iommu_inv_valid),
    .inv_ready  (iommu_inv_ready),
    .inv_vpn    (iommu_inv_vpn),
    .inv_all    (iommu_inv_all),
    .inv_done   (iommu_inv_done)
  );

  tdma_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sp
    tdma_tb_scratchpad u_sp (
      .clk     (clk),
      .rst_n   (rst_n),
      .channel (3'(c)),
      .valid   (sp_valid[c]),
      .ready   (sp_ready[c]),
      .data    (sp_data[c]),
      .strb    (sp_strb[c])
    );
  end

  // Drive the clocks, asynchronous to each other
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    #0.213;
    forever begin
      clk = !clk_held;
      #(high_ns);
      clk = 0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    #0.371;
    forever begin
      ring_clk = 1;
      #2.5;
      ring_clk = 0;
      #2.5;
    end
  end

  initial begin
    #1.234;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // Core cycle count and port beats
  longint cycle = 0;
  int unsigned port_beats [2] = '{0, 0};
  int unsigned beat_history [2][$];
  longint first_beat [2] = '{-1, -1};
  bit record_beats = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && axi0_rvalid && axi0_rready) begin
      port_beats[0]++;
      if (first_beat[0] < 0) begin
        first_beat[0] = cycle;
      end
    end
    if (rst_n && axi1_rvalid && axi1_rready) begin
      port_beats[1]++;
      if (first_beat[1] < 0) begin
        first_beat[1] = cycle;
      end
    end
    if (record_beats) begin
      beat_history[0].push_back(port_beats[0]);
      beat_history[1].push_back(port_beats[1]);
    end
  end

  // Check that every valid and ready leaving a core port is low while rst_n is low
  function automatic void check_quiet();
    logic [15:0] outputs;
    outputs = {axi0_arvalid, axi0_rready, axi1_arvalid, axi1_rready, iommu_req_valid, iommu_rsp_ready,
               iommu_inv_ready, iommu_inv_done, sp_valid};
    if (outputs !== 16'h0) begin
      fail($sformatf("valid or ready %b out of the cluster while rst_n is low", outputs));
    end
  endfunction

  // Sample a little after the edge, so that a reset asserted on it has settled
  initial begin
    forever begin
      @(negedge clk);
      #0.02;
      if (!rst_n) begin
        check_quiet();
      end
    end
  end

  initial begin
    forever begin
      @(negedge rst_n);
      #0.05;
      check_quiet();
    end
  end

  // Check that an invalidation completes only after the lines requested before it have
  // left on their scratchpad ports
  longint requested_at_invalidation [CHANNELS];

  always @(posedge clk) begin
    if (rst_n && iommu_inv_valid && iommu_inv_ready) begin
      for (int c = 0; c < CHANNELS; c++) begin
        requested_at_invalidation[c] = lines_requested[c];
      end
    end
    if (rst_n && iommu_inv_done === 1'b1 && u_iommu.inv_pending) begin
      if (u_mem0.oldest_accepted() < u_iommu.inv_accepted || u_mem1.oldest_accepted() < u_iommu.inv_accepted) begin
        fail("inv_done while a line requested before the invalidation is still out");
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (lines_retired[c] < requested_at_invalidation[c]) begin
          fail($sformatf("inv_done while channel %0d has lines requested before the invalidation still to retire", c));
        end
      end
    end
  end

  // Check that a channel never holds more lines than its 128 staging slots
  initial begin
    forever begin
      @(negedge clk);
      for (int c = 0; c < CHANNELS; c++) begin
        if (lines_requested[c] - lines_retired[c] > most_lines_held[c]) begin
          most_lines_held[c] = lines_requested[c] - lines_retired[c];
          if (most_lines_held[c] > 128) begin
            fail($sformatf("channel %0d has %0d lines requested and not retired", c, most_lines_held[c]));
          end
        end
      end
    end
  end

  // Stop a run that hangs
  initial begin
    longint limit_ns;
    limit_ns = 200000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Stop early once errors pile up
  initial begin
    int max_errors;
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    wait (errors >= max_errors);
    $display("BENCH FAIL");
    $finish;
  end

  // Register access
  function automatic logic [15:0] channel_reg(input int channel, input logic [11:0] offset);
    return 16'(channel * 'h1000) | 16'(offset);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit was_lost;
    u_ring.access(0, address, '0, error, data, was_lost);
    if (error) begin
      fail($sformatf("read of %h got an error response", address));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit error;
    bit was_lost;
    logic [31:0] unused;
    u_ring.access(1, address, data, error, unused, was_lost);
    if (error) begin
      fail($sformatf("write of %h to %h got an error response", data, address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] wdata = '0);
    bit error;
    bit was_lost;
    logic [31:0] data;
    u_ring.access(write, address, wdata, error, data, was_lost);
    if (!error || was_lost) begin
      fail($sformatf("%s of %h: expected an error response (error %0b lost %0b)",
                     access_name(write), address, error, was_lost));
    end
  endtask

  // Wait for the core registers to answer after a core reset
  task automatic wait_core_ready();
    bit error;
    bit was_lost;
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_ring.access(0, REG_ID, '0, error, data, was_lost);
      if (!error && !was_lost) begin
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        return;
      end
      wait_cycles(20);
    end
    fail("core registers still refused 200 reads after reset");
  endtask

  task automatic start_up();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (24) @(negedge clk);
    rst_n = 1;
    wait_cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b bist_fail %b after reset", bist_done, bist_fail));
    end
    wait_core_ready();
    note("reset done, core registers answer");
  endtask

  // Address plan: each channel has its own VA region and its own 2 MB PA region
  logic [35:0] next_ppn = 36'h4_0000_0000;

  function automatic logic [47:0] channel_va(input int channel);
    return 48'h1000_0000_0000 + (48'(channel) << 36);
  endfunction

  function automatic logic [47:0] huge_pa(input int channel, input int page = 0);
    return 48'h0800_0000_0000 + (48'(channel) << 32) + (48'(page) << 21);
  endfunction

  function automatic logic [35:0] fresh_ppn();
    next_ppn = next_ppn + 36'h101;
    return next_ppn;
  endfunction

  function automatic void map_huge(input logic [47:0] va, input logic [47:0] pa);
    map_2m(va[47:12], pa[47:12]);
  endfunction

  // Map every 4 KB page that a tile touches and that has no mapping yet
  function automatic void map_tile_small(input tile_t tile);
    logic [35:0] vpn;
    logic [35:0] ppn;
    bit huge;
    for (int unsigned line = 0; line < tile_lines(tile); line++) begin
      vpn = line_va(tile, line) >> 12;
      if (!lookup(vpn, ppn, huge)) begin
        map_4k(vpn, fresh_ppn());
      end
    end
  endfunction

  // Queue a descriptor's expectations before its push can take effect
  function automatic tile_t expect_push(input tile_t tile);
    int c;
    c = tile.channel;
    tile.index = next_index[c];
    tile.serial = tiles_pushed[c];
    tile.first_error_line = first_error(tile);
    tile.line_offset = lines_pushed[c];
    lines_pushed[c] += tile_lines(tile);
    next_index[c] = (next_index[c] + 1) % 64;
    tiles_pushed[c]++;
    beat_tiles[c].push_back(tile);
    event_tiles[c].push_back(tile);
    return tile;
  endfunction

  // Drop the expectations of the latest push of a channel, which was refused
  function automatic void unexpect_push(input int c);
    tile_t tile;
    tile = beat_tiles[c].pop_back();
    void'(event_tiles[c].pop_back());
    next_index[c] = (next_index[c] + 63) % 64;
    lines_pushed[c] -= tile_lines(tile);
    tiles_pushed[c]--;
  endfunction

  // Push descriptors
  task automatic push_many(input tile_t tiles [$], input bit expect_refused = 0);
    int ids [$];
    int c;
    bit error;
    bit was_lost;
    logic [31:0] data;

    foreach (tiles[k]) begin
      c = tiles[k].channel;
      tiles[k] = expect_push(tiles[k]);
      for (int w = 0; w < 8; w++) begin
        ids.push_back(u_ring.post(1, channel_reg(c, REG_DESC0 + 12'(4 * w)), descriptor_word(tiles[k], w)));
      end
      ids.push_back(u_ring.post(1, channel_reg(c, REG_PUSH), '0));
    end

    foreach (tiles[k]) begin
      c = tiles[k].channel;
      for (int w = 0; w < 9; w++) begin
        u_ring.wait_result(ids[9 * k + w], error, data, was_lost);
        if (w < 8 && (error || was_lost)) begin
          fail($sformatf("channel %0d: DESC%0d write refused", c, w));
        end
      end
      if (error && !expect_refused) begin
        fail($sformatf("channel %0d: push of descriptor %0d refused", c, tiles[k].index));
      end
      if (!error && !was_lost && expect_refused) begin
        fail($sformatf("channel %0d: push of descriptor %0d accepted, expected a refusal", c, tiles[k].index));
      end
      if (error || was_lost) begin
        unexpect_push(c);
      end
    end
  endtask

  task automatic push_tile(input tile_t tile, input bit expect_refused = 0);
    tile_t tiles [$];
    tiles.push_back(tile);
    push_many(tiles, expect_refused);
  endtask

  // Events
  bit events_auto = 0;
  bit poller_busy = 0;
  int resume_delay = 100;
  int faults_seen = 0;
  logic [35:0] fault_maps [logic [35:0]];
  int fault_refusals [logic [35:0]];

  task automatic read_event(output bit valid, output logic [31:0] info, output logic [47:0] va);
    int ids [3];
    bit error [3];
    bit was_lost;
    logic [31:0] data [3];
    ids[0] = u_ring.post(0, REG_EVT_INFO, '0);
    ids[1] = u_ring.post(0, REG_EVT_VA_LO, '0);
    ids[2] = u_ring.post(0, REG_EVT_VA_HI, '0);
    for (int i = 0; i < 3; i++) begin
      u_ring.wait_result(ids[i], error[i], data[i], was_lost);
      if (error[i]) begin
        fail("event register read got an error response");
      end
    end
    info = data[0];
    valid = data[0][31] === 1'b1 && !error[0];
    va = {data[2][15:0], data[1]};
  endtask

  // Check an event against the channel's oldest tile
  function automatic void check_event(input logic [31:0] info, input logic [47:0] va);
    int c;
    int kind;
    int expected_kind;
    tile_t head;
    logic [47:0] pa;
    c = int'(info[10:8]);
    kind = int'(info[13:12]);
    note($sformatf("event %0d: kind %0d channel %0d descriptor %0d va %h", info[23:16], kind, c, info[5:0], va));
    if (info[23:16] !== 8'(event_sequence)) begin
      fail($sformatf("event sequence number %0d, expected %0d", info[23:16], event_sequence % 256));
    end
    event_sequence++;
    if (event_tiles[c].size() == 0) begin
      fail($sformatf("event from channel %0d with no descriptor pending", c));
      return;
    end
    head = event_tiles[c][0];
    if (info[5:0] !== 6'(head.index)) begin
      fail($sformatf("channel %0d event for descriptor %0d, expected %0d", c, info[5:0], head.index));
    end
    if (kind == KIND_FAULT) begin
      faults_seen++;
      if (translate(va, pa)) begin
        fail($sformatf("channel %0d fault on mapped va %h", c, va));
      end
      if (!is_span_start(head, va)) begin
        fail($sformatf("channel %0d fault va %h is not the start of a span of descriptor %0d", c, va, head.index));
      end
      return;
    end
    if (head.first_error_line >= 0) begin
      expected_kind = KIND_READ_ERROR;
    end else if (head.skipped) begin
      expected_kind = KIND_SKIPPED;
    end else begin
      expected_kind = KIND_DONE;
    end
    if (kind != expected_kind) begin
      fail($sformatf("channel %0d descriptor %0d event kind %0d, expected %0d", c, head.index, kind, expected_kind));
    end
    if (va !== {head.base[47:6], 6'h0}) begin
      fail($sformatf("channel %0d descriptor %0d event va %h, expected %h", c, head.index, va, head.base));
    end
    if (tiles_done[c] <= head.serial) begin
      fail($sformatf("channel %0d descriptor %0d event before its last scratchpad beat", c, head.index));
    end
    void'(event_tiles[c].pop_front());
  endfunction

  task automatic pop_event(input logic [7:0] sequence_number);
    reg_write(REG_EVT_POP, {24'h0, sequence_number});
  endtask

  // Map the faulting page unless the test refuses it once more, then resume
  task automatic handle_fault(input logic [31:0] info, input logic [47:0] va);
    int c;
    logic [35:0] vpn;
    c = int'(info[10:8]);
    vpn = va[47:12];
    expect_read(channel_reg(c, REG_STATUS), 32'h200, 32'h200);
    expect_read(channel_reg(c, REG_FAULT_VA_LO), va[31:0]);
    expect_read(channel_reg(c, REG_FAULT_VA_HI), {16'h0, va[47:32]}, 32'hFFFF);
    if (fault_refusals.exists(vpn) && fault_refusals[vpn] > 0) begin
      fault_refusals[vpn]--;
      note($sformatf("channel %0d resumes with page %h still unmapped", c, vpn));
    end else if (fault_maps.exists(vpn)) begin
      map_4k(vpn, fault_maps[vpn]);
      fault_maps.delete(vpn);
    end else begin
      fail($sformatf("channel %0d faulted on page %h, which the test left unmapped for no fault", c, vpn));
    end
    pop_event(info[23:16]);
    wait_cycles(resume_delay);
    check_fault_held(c, va);
    reg_write(channel_reg(c, REG_RESUME), '0);
  endtask

  // Check that no line of the faulting span or after it has reached the scratchpad
  // before RESUME, read error or not
  function automatic void check_fault_held(input int c, input logic [47:0] va);
    tile_t head;
    int last_start;
    if (event_tiles[c].size() == 0) begin
      return;
    end
    head = event_tiles[c][0];
    last_start = -1;
    for (int unsigned line = 0; line < tile_lines(head); line++) begin
      if (line_va(head, line) == va) begin
        last_start = int'(line);
      end
    end
    if (tiles_done[c] > head.serial) begin
      fail($sformatf("channel %0d: descriptor %0d finished before the RESUME of its fault at %h", c, head.index, va));
    end else if (last_start >= 0 && beat_tiles[c].size() != 0 && beat_tiles[c][0].serial == head.serial
                 && int'(head_lines_written[c]) > last_start) begin
      fail($sformatf("channel %0d: %0d lines of descriptor %0d written before the RESUME of its fault at line %0d",
                     c, head_lines_written[c], head.index, last_start));
    end
  endfunction

  task automatic service_events();
    bit valid;
    logic [31:0] info;
    logic [47:0] va;
    forever begin
      read_event(valid, info, va);
      if (!valid) begin
        return;
      end
      check_event(info, va);
      if (int'(info[13:12]) == KIND_FAULT) begin
        handle_fault(info, va);
      end else begin
        pop_event(info[23:16]);
      end
      if (!events_auto) begin
        return;
      end
    end
  endtask

  initial begin
    forever begin
      if (events_auto && rst_n) begin
        poller_busy = 1;
        service_events();
        poller_busy = 0;
      end
      wait_cycles(40);
    end
  end

  task automatic stop_poller();
    events_auto = 0;
    while (poller_busy) begin
      wait_cycles(1);
    end
  endtask

  // Wait until every pushed tile has arrived and its event has been read
  task automatic wait_all(input int limit = 60000);
    int waited;
    waited = 0;
    events_auto = 1;
    while (!all_tiles_done() && waited < limit) begin
      wait_cycles(32);
      waited += 32;
    end
    if (!all_tiles_done()) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (beat_tiles[c].size() != 0 || event_tiles[c].size() != 0) begin
          fail($sformatf("channel %0d: %0d tiles still short of beats and %0d events unread after %0d cycles, %0d tiles done",
                         c, beat_tiles[c].size(), event_tiles[c].size(), waited, tiles_done[c]));
        end
      end
    end
  endtask

  task automatic finish_run();
    bit valid;
    logic [31:0] info;
    logic [47:0] va;
    wait_all();
    stop_poller();
    read_event(valid, info, va);
    if (valid) begin
      fail($sformatf("event %h left in the queue", info));
    end
    if (u_mem0.pending.size() != 0 || u_mem1.pending.size() != 0) begin
      fail($sformatf("lines still out at the end: %0d on port 0, %0d on port 1",
                     u_mem0.pending.size(), u_mem1.pending.size()));
    end
  endtask

  // The rate promise holds only for round trips within 440 cycles
  function automatic void check_round_trip(input int port);
    longint longest;
    longest = port == 0 ? u_mem0.longest_return : u_mem1.longest_return;
    if (longest > 440) begin
      fail($sformatf("port %0d: the bench's memory took %0d cycles, beyond the 440 that the rate needs", port, longest));
    end
  endfunction

  // Cycles per line between two line requests of a channel
  function automatic real issue_rate(input int channel, input int first, input int last);
    if (ar_cycles[channel].size() <= last) begin
      fail($sformatf("channel %0d: only %0d line requests seen", channel, ar_cycles[channel].size()));
      return 99.0;
    end
    return real'(ar_cycles[channel][last] - ar_cycles[channel][first]) / real'(last - first);
  endfunction

  task automatic set_latency(input int port, input int minimum, input int maximum, input int window);
    if (port == 0) begin
      u_mem0.latency_min = minimum;
      u_mem0.latency_max = maximum;
      u_mem0.reorder_window = window;
    end else begin
      u_mem1.latency_min = minimum;
      u_mem1.latency_max = maximum;
      u_mem1.reorder_window = window;
    end
  endtask

  // Sustained workload: all channels, both ports busy
  task automatic test_workload();
    int lines;
    int order [8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    tile_t tiles [$];
    tile_t tile;
    longint window_start;
    longint window_end;
    longint history_start;
    real percent;

    lines = 1536;
    void'($value$plusargs("lines=%d", lines));
    set_latency(0, 100, 200, 4);
    set_latency(1, 100, 200, 4);
    u_iommu.latency_min = 20;
    u_iommu.latency_max = 60;

    foreach (order[i]) begin
      int c;
      c = order[i];
      tile = make_tile(c, channel_va(c), c == 3 ? 4000 : 4096, lines / 128, c % 2 ? 8192 : 4096);
      tile.count2 = 1;
      tile.stride2 = 48'h10_0000;
      if (c < 6) begin
        map_huge(channel_va(c), huge_pa(c));
      end else begin
        map_tile_small(tile);
      end
      tiles.push_back(tile);
    end

    history_start = cycle;
    record_beats = 1;
    events_auto = 1;
    push_many(tiles);
    note("workload: all descriptors pushed");
    wait_all();
    record_beats = 0;

    // Steady window: from 256 cycles after both ports and every channel have started
    // to the last line request of the first channel to finish issuing
    window_start = first_beat[0] > first_beat[1] ? first_beat[0] : first_beat[1];
    window_end = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ar_cycles[c].size() == 0) begin
        fail($sformatf("channel %0d sent no line request", c));
        return;
      end
      if (ar_cycles[c][0] > window_start) begin
        window_start = ar_cycles[c][0];
      end
      if (ar_cycles[c][ar_cycles[c].size() - 1] < window_end) begin
        window_end = ar_cycles[c][ar_cycles[c].size() - 1];
      end
    end
    window_start += 256;
    note($sformatf("workload: steady window cycles %0d to %0d", window_start, window_end));
    if (window_end - window_start < 1000) begin
      fail("workload: steady window shorter than 1000 cycles");
      return;
    end
    for (int port = 0; port < 2; port++) begin
      percent = 100.0 * real'(beat_history[port][window_end - history_start - 1] -
                              beat_history[port][window_start - history_start - 1]) /
                real'(window_end - window_start);
      $display("FIGURE port%0d_beat_pct %.2f", port, percent);
    end
    $display("FIGURE steady_start_ns %.1f", 0.213 + period_ns * real'(window_start));
    $display("FIGURE steady_end_ns %.1f", 0.213 + period_ns * real'(window_end));
  endtask

  // One channel alone on micro-TLB hits
  task automatic test_single();
    tile_t tile;
    int requests;
    real rate;
    set_latency(0, 360, 420, 4);
    map_huge(channel_va(2), huge_pa(2));
    push_tile(make_tile(2, channel_va(2), 4096, 1, 4096));
    wait_all();
    note("single: micro-TLB warm");

    ar_cycles[2].delete();
    requests = u_iommu.requests;
    push_tile(make_tile(2, channel_va(2) + 48'h1_0000, 4096, 10, 4096));
    wait_all();
    rate = issue_rate(2, 128, 639);
    note($sformatf("single: %0d translations during the measured tile, longest return %0d cycles",
                   u_iommu.requests - requests, u_mem0.longest_return));
    $display("FIGURE issue_cycles_per_line %.3f", rate);
    check_round_trip(0);
  endtask

  // Two channels streaming on each port
  task automatic test_pairs();
    int channels [4] = '{0, 1, 4, 5};
    tile_t tiles [$];
    real rate;
    set_latency(0, 330, 380, 4);
    set_latency(1, 330, 380, 4);
    foreach (channels[i]) begin
      map_huge(channel_va(channels[i]), huge_pa(channels[i]));
      tiles.push_back(make_tile(channels[i], channel_va(channels[i]), 2048, 1, 0));
    end
    push_many(tiles);
    wait_all();

    tiles.delete();
    foreach (channels[i]) begin
      ar_cycles[channels[i]].delete();
      tiles.push_back(make_tile(channels[i], channel_va(channels[i]) + 48'h2_0000, 4096, 8, 4096));
    end
    push_many(tiles);
    wait_all();
    foreach (channels[i]) begin
      rate = issue_rate(channels[i], 128, 511);
      note($sformatf("pairs: channel %0d issues %.3f cycles per line, longest return %0d cycles",
                     channels[i], rate, channels[i] < 4 ? u_mem0.longest_return : u_mem1.longest_return));
      if (rate > 4.0) begin
        fail($sformatf("pairs: channel %0d at %.3f cycles per line, above 4.0", channels[i], rate));
      end
    end
    check_round_trip(0);
    check_round_trip(1);
  endtask

  // One-line rows at a round trip near 440 cycles
  task automatic test_short_rows();
    tile_t tiles [$];
    tile_t tile;
    real rate;
    set_latency(0, 370, 420, 4);
    set_latency(1, 370, 420, 4);
    map_huge(channel_va(5), huge_pa(5));
    map_huge(channel_va(1), huge_pa(1));
    tiles.push_back(make_tile(5, channel_va(5), 64, 16, 128));
    tiles.push_back(make_tile(1, channel_va(1), 64, 16, 128));
    push_many(tiles);
    wait_all();

    // Walk channel 1 backwards with a negative stride
    tiles.delete();
    ar_cycles[5].delete();
    ar_cycles[1].delete();
    tiles.push_back(make_tile(5, channel_va(5) + 48'h1000, 64, 640, 128));
    tile = make_tile(1, channel_va(1) + 48'h1F_0000, 64, 640, -48'sd192);
    tiles.push_back(tile);
    push_many(tiles);
    wait_all();
    foreach (tiles[i]) begin
      rate = issue_rate(tiles[i].channel, 128, 639);
      note($sformatf("short_rows: channel %0d issues %.3f cycles per line, longest return %0d cycles",
                     tiles[i].channel, rate, tiles[i].channel < 4 ? u_mem0.longest_return : u_mem1.longest_return));
      if (rate > 4.0) begin
        fail($sformatf("short_rows: channel %0d at %.3f cycles per line, above 4.0", tiles[i].channel, rate));
      end
    end
    check_round_trip(0);
    check_round_trip(1);
  endtask

  // Translation misses, faults with resume, and invalidation
  task automatic test_faults();
    tile_t tile;
    tile_t tiles [$];
    logic [35:0] vpn;
    logic [47:0] va;
    int cycles;

    set_latency(0, 60, 200, 4);
    set_latency(1, 60, 200, 4);
    u_iommu.req_ready_percent = 60;
    u_mem0.read_once = 1;
    u_mem1.read_once = 1;
    events_auto = 1;

    // Sub-page rows at an 8 KB stride, with row 10 unmapped and row 16 refused once
    tile = make_tile(3, channel_va(3), 256, 24, 8192);
    map_tile_small(tile);
    vpn = row_va(tile, 10) >> 12;
    fault_maps[vpn] = pages_4k[vpn];
    unmap_4k(vpn);
    vpn = row_va(tile, 16) >> 12;
    fault_maps[vpn] = pages_4k[vpn];
    fault_refusals[vpn] = 1;
    unmap_4k(vpn);
    tiles.push_back(tile);

    // Rows that start mid-page and cross 4 KB pages, the first page unmapped
    tile = make_tile(6, channel_va(6) + 48'h840, 8192, 4, 12288);
    tile.count2 = 1;
    tile.stride2 = -48'sd262144;
    map_tile_small(tile);
    vpn = tile.base >> 12;
    fault_maps[vpn] = pages_4k[vpn];
    unmap_4k(vpn);
    tiles.push_back(tile);

    // Rows that cross 2 MB pages mapped out of order
    for (int page = 0; page < 4; page++) begin
      map_huge(channel_va(7) + (48'(page) << 21), huge_pa(7, 3 - page));
    end
    tile = make_tile(7, channel_va(7) + 48'h1F_F040, 8192, 3, 48'h20_0000);
    tiles.push_back(tile);
    push_many(tiles);
    wait_all();
    if (faults_seen != 4) begin
      fail($sformatf("faults: %0d fault events, expected 4", faults_seen));
    end
    note($sformatf("faults: fault runs done, %0d translations", u_iommu.requests));

    // Remap a 4 KB page under two channels' micro-TLBs, with traffic in flight
    u_mem0.read_once = 0;
    u_mem1.read_once = 0;
    va = channel_va(0) + 48'h5000;
    map_4k(va[47:12], fresh_ppn());
    tiles.delete();
    tiles.push_back(make_tile(0, va, 1024, 1, 0));
    tiles.push_back(make_tile(5, va, 1024, 1, 0));
    push_many(tiles);
    wait_all();
    map_4k(va[47:12], fresh_ppn());
    map_huge(channel_va(2), huge_pa(2));
    tiles.delete();
    tiles.push_back(make_tile(2, channel_va(2), 4096, 4, 4096));

    // Keep channel 6 translating a new 4 KB page every line meanwhile
    tile = make_tile(6, channel_va(6) + 48'h80_0000, 64, 80, 4096);
    map_tile_small(tile);
    tiles.push_back(tile);
    push_many(tiles);
    tiles.delete();
    tiles.push_back(make_tile(0, va, 1024, 1, 0));
    tiles.push_back(make_tile(5, va, 1024, 1, 0));
    wait_cycles(300);
    u_iommu.invalidate(va[47:12], 0, cycles);
    note($sformatf("faults: page invalidated in %0d cycles", cycles));
    push_many(tiles);
    wait_all();

    // Remap a 2 MB page, invalidated through one of its 4 KB pages
    va = channel_va(4);
    map_huge(va, huge_pa(4, 0));
    push_tile(make_tile(4, va + 48'h3000, 512, 1, 0));
    wait_all();
    map_huge(va, huge_pa(4, 1));
    u_iommu.invalidate(va[47:12] + 36'h7, 0, cycles);
    note($sformatf("faults: 2 MB page invalidated in %0d cycles", cycles));
    push_tile(make_tile(4, va + 48'h3000, 512, 1, 0));
    wait_all();

    // A response from the old table accepted in the same cycle as the invalidation
    va = channel_va(1) + 48'h9000;
    map_4k(va[47:12], fresh_ppn());
    u_iommu.stale_vpn = va[47:12];
    u_iommu.stale_armed = 1;
    push_tile(make_tile(1, va, 1024, 1, 0));
    while (!u_iommu.stale_waiting) begin
      wait_cycles(1);
    end
    map_4k(va[47:12], fresh_ppn());
    u_iommu.invalidate(va[47:12], 0, cycles);
    wait_all();
    if (u_iommu.stale_sent != 1) begin
      fail("faults: the old response did not go out with the invalidation");
    end

    // Read the page again, in case the old entry was left in the micro-TLB
    push_tile(make_tile(1, va + 48'h400, 1024, 1, 0));
    wait_all();
    note("faults: old response and invalidation taken in one cycle");

    // Remap both again and invalidate everything
    va = channel_va(4);
    map_huge(va, huge_pa(4, 2));
    map_4k((channel_va(0) + 48'h5000) >> 12, fresh_ppn());
    u_iommu.invalidate('0, 1, cycles);
    note($sformatf("faults: all entries invalidated in %0d cycles", cycles));
    tiles.delete();
    tiles.push_back(make_tile(4, va + 48'h3000, 512, 1, 0));
    tiles.push_back(make_tile(0, channel_va(0) + 48'h5000, 1024, 1, 0));
    push_many(tiles);
    wait_all();
    if (u_iommu.inv_count != 4) begin
      fail($sformatf("faults: %0d invalidations completed, expected 4", u_iommu.inv_count));
    end
    resume_delay = 20;
    translate_every_line();
    invalidate_behind_stall();
    hold_micro_tlb();
  endtask

  // Fill every channel's 32 micro-TLB entries with new 4 KB pages and read the pages
  // again, which must need no translation
  task automatic hold_micro_tlb();
    tile_t tiles [$];
    tile_t tile;
    int taken [CHANNELS];

    set_latency(0, 20, 60, 2);
    set_latency(1, 20, 60, 2);
    for (int c = 0; c < CHANNELS; c++) begin
      tile = make_tile(c, channel_va(c) + 48'h9_0000_0000, 64, 32, 48'h1000);
      map_tile_small(tile);
      tiles.push_back(tile);
    end

    // Translate the 32 pages once
    for (int c = 0; c < CHANNELS; c++) begin
      taken[c] = u_iommu.channel_requests[c];
    end
    push_many(tiles);
    wait_all();
    for (int c = 0; c < CHANNELS; c++) begin
      if (u_iommu.channel_requests[c] - taken[c] != 32) begin
        fail($sformatf("faults: channel %0d took %0d translations for 32 new pages",
                       c, u_iommu.channel_requests[c] - taken[c]));
      end
      taken[c] = u_iommu.channel_requests[c];
    end

    // Read them again from the micro-TLB
    push_many(tiles);
    wait_all();
    for (int c = 0; c < CHANNELS; c++) begin
      if (u_iommu.channel_requests[c] != taken[c]) begin
        fail($sformatf("faults: channel %0d took %0d translations for 32 pages it had just translated",
                       c, u_iommu.channel_requests[c] - taken[c]));
      end
    end
    note("faults: every channel held 32 pages in its micro-TLB");
  endtask

  // Translation requests taken at the IOMMU port, by channel
  bit record_translations = 0;
  int translation_channels [$];

  always @(posedge clk) begin
    if (rst_n && record_translations && iommu_req_valid && iommu_req_ready) begin
      translation_channels.push_back(int'(iommu_req_chan));
    end
  end

  // Every channel translates a new 4 KB page on each of 256 one-line rows, whose starts
  // step through every line of a page, with one page unmapped on each channel
  localparam int FAULT_ROW = 232;

  task automatic translate_every_line();
    tile_t tiles [$];
    tile_t tile;
    logic [35:0] vpn;
    logic [47:0] fault_va [CHANNELS];
    int last_seen [CHANNELS];
    int longest [CHANNELS];
    int seen [CHANNELS];
    int window_open;
    int cycles;

    set_latency(0, 2, 6, 2);
    set_latency(1, 2, 6, 2);
    u_iommu.latency_min = 12;
    u_iommu.latency_max = 20;
    u_iommu.req_ready_percent = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      tile = make_tile(c, channel_va(c) + 48'h8_0000_0000 + 48'(c * 'h240), 64, 256, 48'h1040);
      map_tile_small(tile);
      fault_va[c] = row_va(tile, FAULT_ROW + c);
      vpn = fault_va[c] >> 12;
      fault_maps[vpn] = pages_4k[vpn];
      unmap_4k(vpn);
      tiles.push_back(tile);
    end
    translation_channels.delete();
    record_translations = 1;
    push_many(tiles);

    // Invalidate unused pages while every channel looks pages up
    for (int i = 0; i < 3; i++) begin
      wait_cycles(400);
      u_iommu.invalidate(36'h0_0BAD_0000 + 36'(i), 0, cycles);
    end
    wait_all();
    record_translations = 0;

    // No channel waits behind more than 64 requests of others, counted from the time every
    // channel has started to the time the first reaches its faulting row
    foreach (seen[c]) begin
      seen[c] = 0;
      longest[c] = 0;
    end
    window_open = 0;
    foreach (translation_channels[i]) begin
      int c;
      c = translation_channels[i];
      if (seen[c] == 0) begin
        window_open++;
      end
      seen[c]++;
      last_seen[c] = i;
      if (seen[c] >= FAULT_ROW) begin
        break;
      end
      if (window_open == CHANNELS) begin
        for (int other = 0; other < CHANNELS; other++) begin
          if (i - last_seen[other] > longest[other]) begin
            longest[other] = i - last_seen[other];
          end
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (longest[c] > 64) begin
        fail($sformatf("faults: channel %0d waited behind %0d translation requests of others", c, longest[c]));
      end
    end
    note($sformatf("faults: %0d translations for eight channels, longest wait %0d requests on channel 0 and %0d on channel 7",
                   translation_channels.size(), longest[0], longest[7]));

    // The fault address stays that of the last fault after the channel has moved on
    for (int c = 0; c < CHANNELS; c++) begin
      expect_read(channel_reg(c, REG_FAULT_VA_LO), fault_va[c][31:0]);
      expect_read(channel_reg(c, REG_FAULT_VA_HI), {16'h0, fault_va[c][47:32]}, 32'hFFFF);
    end
  endtask

  // An invalidation waits for channel 7's lines, held behind a stalled scratchpad
  task automatic invalidate_behind_stall();
    int cycles;
    set_latency(1, 150, 200, 4);
    ready_mode[7] = READY_BURST;
    burst_low[7] = 50;
    burst_period[7] = 100;
    map_huge(channel_va(7) + 48'h4000_0000, huge_pa(7, 9));
    push_tile(make_tile(7, channel_va(7) + 48'h4000_0000, 4096, 2, 4096));
    wait_cycles(100);
    u_iommu.invalidate(36'h0_1234_5678, 0, cycles);
    note($sformatf("faults: invalidation behind channel 7's stalled lines done in %0d cycles", cycles));
    wait_all();
    ready_mode[7] = READY_ALWAYS;
  endtask

  // Read errors in the middle, at the start and at the end of a tile, each followed by
  // more than 128 lines, so that every line tag is used again after the error
  int close_latency [$] = '{10, 20, 25, 30, 35, 40};

  task automatic test_read_error();
    tile_t tile;
    tile_t tiles [$];
    logic [47:0] pa;
    int faults;
    set_latency(0, 40, 120, 4);
    set_latency(1, 40, 120, 4);
    u_mem0.arready_percent = 80;
    u_mem1.arready_percent = 80;
    for (int c = 0; c < CHANNELS; c++) begin
      map_huge(channel_va(c), huge_pa(c));
    end

    // Line 20 of 160, on beat 1
    tile = make_tile(1, channel_va(1), 640, 16, 1024);
    void'(translate(line_va(tile, 20), pa));
    error_lines[pa[47:6]] = 2'b10;
    tiles.push_back(tile);
    tiles.push_back(make_tile(1, channel_va(1) + 48'h2_0000, 1000, 9, 1024));

    // Line 5 of 120, on beat 0, through 4 KB pages with translations still ahead
    tile = make_tile(6, channel_va(6) + 48'h40_0000, 1920, 4, 4096);
    map_tile_small(tile);
    void'(translate(line_va(tile, 5), pa));
    error_lines[pa[47:6]] = 2'b01;
    tiles.push_back(tile);
    tile = make_tile(6, channel_va(6) + 48'h40_8000, 1920, 5, 4096);
    map_tile_small(tile);
    tiles.push_back(tile);

    // The last line, on both beats
    tile = make_tile(3, channel_va(3), 768, 1, 0);
    void'(translate(line_va(tile, 11), pa));
    error_lines[pa[47:6]] = 2'b11;
    tiles.push_back(tile);
    tiles.push_back(make_tile(3, channel_va(3) + 48'h1000, 768, 12, 1024));

    // The first line
    tile = make_tile(4, channel_va(4), 2048, 2, 4096);
    void'(translate(line_va(tile, 0), pa));
    error_lines[pa[47:6]] = 2'b01;
    tiles.push_back(tile);
    tiles.push_back(make_tile(4, channel_va(4) + 48'h4_0000, 2048, 5, 4096));

    push_many(tiles);
    wait_all();

    // No line is requested well after the error reached the cluster
    foreach (tiles[i]) begin
      check_stopped_issue(tiles[i]);
    end

    // An error that lands before a fault answer wins, and the answer is ignored
    faults = faults_seen;
    u_iommu.latency_min = 300;
    u_iommu.latency_max = 300;
    set_latency(1, 40, 60, 1);
    tile = error_before_fault(channel_va(5) + 48'h60_0000);
    push_tile(tile);
    wait_all();
    check_stopped_issue(tile);
    if (faults_seen != faults) begin
      fail("read_error: a fault answer after a read error was posted");
    end

    // A fault posted before the error lands still waits for RESUME, and nothing is fetched after it
    u_iommu.latency_min = 5;
    u_iommu.latency_max = 10;
    set_latency(1, 400, 420, 1);
    resume_delay = 600;
    tile = error_before_fault(channel_va(5) + 48'h70_0000);
    fault_refusals[line_va(tile, 64) >> 12] = 1;
    push_tile(tile);
    wait_all();
    check_stopped_issue(tile);
    if (faults_seen != faults + 1) begin
      fail($sformatf("read_error: %0d fault events for a fault posted before a read error, expected 1", faults_seen - faults));
    end
    resume_delay = 100;

    // Error beats and fault answers close together, where either outcome is correct
    // unless the error beat was taken at least 16 cycles before the fault answer
    u_iommu.latency_min = 40;
    u_iommu.latency_max = 40;
    foreach (close_latency[i]) begin
      longint error_at;
      longint fault_at;
      set_latency(1, close_latency[i], close_latency[i], 1);
      tile = error_before_fault(channel_va(5) + 48'h80_0000 + 48'(i) * 48'h2_0000);
      fault_refusals[line_va(tile, 64) >> 12] = 1;
      faults = faults_seen;
      push_tile(tile);
      wait_all();
      check_stopped_issue(tile);
      void'(translate(line_va(tile, 3), pa));
      error_at = u_mem1.error_cycle[pa[47:6]];
      fault_at = u_iommu.last_fault_cycle;
      note($sformatf("read_error: fault answer %0d cycles after the error beat, %0d fault events",
                     fault_at - error_at, faults_seen - faults));
      if (fault_at - error_at >= 16 && faults_seen != faults) begin
        fail($sformatf("read_error: a fault answer %0d cycles after the error beat was posted", fault_at - error_at));
      end
    end
  endtask

  // One row over a mapped page and an unmapped one, with an error on line 3
  function automatic tile_t error_before_fault(input logic [47:0] va);
    tile_t tile;
    logic [47:0] pa;
    map_4k(va >> 12, fresh_ppn());
    unmap_4k((va >> 12) + 36'h1);
    tile = make_tile(5, va, 5120, 1, 0);
    void'(translate(line_va(tile, 3), pa));
    error_lines[pa[47:6]] = 2'b01;
    return tile;
  endfunction

  function automatic void check_stopped_issue(input tile_t tile);
    logic [47:0] pa;
    longint stopped;
    int late;
    int requested;
    stopped = -1;
    late = 0;
    requested = 0;
    for (int unsigned line = 0; line < tile_lines(tile); line++) begin
      void'(translate(line_va(tile, line), pa));
      if (tile.channel < 4 && u_mem0.error_cycle.exists(pa[47:6])) begin
        stopped = u_mem0.error_cycle[pa[47:6]];
      end
      if (tile.channel >= 4 && u_mem1.error_cycle.exists(pa[47:6])) begin
        stopped = u_mem1.error_cycle[pa[47:6]];
      end
    end
    if (stopped < 0) begin
      return;
    end
    for (int unsigned line = 0; line < tile_lines(tile); line++) begin
      void'(translate(line_va(tile, line), pa));
      if (tile.channel < 4 && u_mem0.request_cycle.exists(pa[47:6])) begin
        requested++;
        late += u_mem0.request_cycle[pa[47:6]] > stopped + 24;
      end
      if (tile.channel >= 4 && u_mem1.request_cycle.exists(pa[47:6])) begin
        requested++;
        late += u_mem1.request_cycle[pa[47:6]] > stopped + 24;
      end
    end
    note($sformatf("read_error: channel %0d tile at %h, %0d of %0d lines read, %0d of them more than 24 cycles after its error",
                   tile.channel, tile.base, requested, tile_lines(tile), late));
    if (late != 0) begin
      fail($sformatf("channel %0d kept reading the tile at %h after its read error", tile.channel, tile.base));
    end
  endfunction

  // Full staging under scratchpad backpressure and reordering
  task automatic test_backpressure();
    tile_t tile;
    tile_t tiles [$];
    real rate;
    int patterns [6][3] = '{'{READY_RANDOM, 50, 0}, '{READY_BURST, 8, 32}, '{READY_RANDOM, 70, 0},
                            '{READY_BURST, 20, 50}, '{READY_RANDOM, 40, 0}, '{READY_BURST, 12, 24}};
    int groups [2][4] = '{'{0, 1, 4, 5}, '{2, 3, 6, 7}};

    // Ready low 8 cycles in every 32, the most that the rate allows, on two channels of
    // each port at a time
    set_latency(0, 330, 380, 4);
    set_latency(1, 330, 380, 4);
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = READY_BURST;
      burst_low[c] = 8;
      burst_period[c] = 32;
      map_huge(channel_va(c), huge_pa(c));
    end
    foreach (groups[g]) begin
      tiles.delete();
      foreach (groups[g][i]) begin
        ar_cycles[groups[g][i]].delete();
        tiles.push_back(make_tile(groups[g][i], channel_va(groups[g][i]) + 48'h1_0000, 4096, 10, 4096));
      end
      push_many(tiles);
      wait_all();
      foreach (groups[g][i]) begin
        rate = issue_rate(groups[g][i], 128, 639);
        note($sformatf("backpressure: channel %0d issues %.3f cycles per line with ready low 8 in 32",
                       groups[g][i], rate));
        if (rate > 4.0) begin
          fail($sformatf("backpressure: channel %0d at %.3f cycles per line, above 4.0", groups[g][i], rate));
        end
      end
    end
    note($sformatf("backpressure: longest return %0d cycles on port 0 and %0d on port 1",
                   u_mem0.longest_return, u_mem1.longest_return));
    check_round_trip(0);
    check_round_trip(1);
    tiles.delete();

    // Harsher, on every channel: random ready and long gaps, wide reordering and a
    // slow arready, with a 4-D tile on channel 7
    set_latency(0, 50, 700, 16);
    set_latency(1, 50, 700, 16);
    u_mem0.arready_percent = 40;
    u_mem1.arready_percent = 40;
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 30;
    ready_mode[7] = READY_BURST;
    burst_low[7] = 40;
    burst_period[7] = 60;
    for (int c = 1; c < 7; c++) begin
      ready_mode[c] = patterns[c - 1][0];
      ready_percent[c] = patterns[c - 1][1];
      burst_low[c] = patterns[c - 1][1];
      burst_period[c] = patterns[c - 1][2];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      map_huge(channel_va(c), huge_pa(c));
    end
    tiles.push_back(make_tile(0, channel_va(0), 3000, 6, 4096));
    for (int c = 1; c < 7; c++) begin
      tiles.push_back(make_tile(c, channel_va(c) + 48'h4_0000 + 48'(c * 'h3C0), 1000 + 24 * c, 8, 4096 + 64 * c));
    end
    tile = make_tile(7, channel_va(7) + 48'h10_0000, 512, 5, 1024);
    tile.count2 = 2;
    tile.stride2 = 8192;
    tile.count3 = 1;
    tile.stride3 = -48'sd65536;
    tiles.push_back(tile);
    push_many(tiles);
    wait_all();
    note($sformatf("backpressure: at most %0d lines in flight or staged on channel 0 and %0d on channel 7",
                   most_lines_held[0], most_lines_held[7]));
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = READY_ALWAYS;
    end
  endtask

  // Core reset alone, in mid-traffic
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    clear_core_state();
  endtask

  task automatic traffic(input int lines, input logic [47:0] offset);
    int channels [4] = '{0, 3, 4, 6};
    tile_t tiles [$];
    foreach (channels[i]) begin
      tiles.push_back(make_tile(channels[i], channel_va(channels[i]) + offset, 4096, lines / 64, 4096));
    end
    push_many(tiles);
  endtask

  task automatic check_quiet_after_reset();
    int requests;
    requests = u_iommu.requests;
    wait_cycles(200);
    if (u_iommu.requests != requests) begin
      fail("translation requested after the core reset with nothing queued");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (ar_cycles[c].size() != 0) begin
        fail($sformatf("channel %0d requested a line after the core reset with nothing queued", c));
      end
      expect_read(channel_reg(c, REG_STATUS), 32'h0000_0400, 32'h003F_077F);
    end
  endtask

  task automatic test_core_reset();
    int ids [$];
    int lost;
    int refused;
    bit error;
    bit was_lost;
    logic [31:0] data;
    int first;
    set_latency(0, 60, 200, 4);
    set_latency(1, 60, 200, 4);
    u_ring.passthrough_percent = 20;
    for (int c = 0; c < CHANNELS; c++) begin
      map_huge(channel_va(c), huge_pa(c));
    end
    traffic(384, 0);
    events_auto = 1;
    wait_cycles(1500);

    // Two-cycle pulse, and an access in the first ring cycle after it
    stop_poller();
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    @(posedge ring_clk);
    #1.0;
    core_reset_assert();
    repeat (2) @(negedge clk);
    rst_n = 1;
    first = u_ring.post(0, REG_ID, '0);
    u_ring.wait_result(first, error, data, was_lost);
    note($sformatf("core_reset: access after the two-cycle pulse: error %0b lost %0b data %h", error, was_lost, data));
    if (!error && !was_lost && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h after the two-cycle pulse", data));
    end
    expect_round_over("a two-cycle core reset");
    check_quiet_after_reset();
    for (int w = 0; w < 8; w++) begin
      expect_read(channel_reg(3, REG_DESC0 + 12'(4 * w)), 32'h0);
    end
    note("core_reset: quiet after the two-cycle pulse, traffic restarts");

    traffic(256, 48'h10_0000);
    events_auto = 1;
    wait_cycles(1200);

    // Long pulse, with accesses to core registers all through it
    stop_poller();
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    // Catch four accesses in flight. Only the one that the core register bus had taken
    // may be lost, and the others are answered, with an error once the reset holds.
    u_ring.loss_allowed = 1;
    for (int i = 0; i < 4; i++) begin
      ids.push_back(u_ring.post(0, REG_ID, '0));
    end
    repeat (2) @(posedge ring_clk);
    core_reset_assert();
    lost = 0;
    refused = 0;
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, data, was_lost);
      lost += was_lost;
      refused += error;
      if (!error && !was_lost && data !== ID_VALUE) begin
        fail($sformatf("core_reset: ID read in flight at the reset gave %h", data));
      end
    end
    note($sformatf("core_reset: of four reads in flight at the reset, %0d lost and %0d refused", lost, refused));
    if (lost > 1) begin
      fail($sformatf("core_reset: %0d reads in flight at the reset lost, at most the one the core had taken may be", lost));
    end
    u_ring.loss_allowed = 0;
    repeat (4) @(posedge ring_clk);
    for (int i = 0; i < 12; i++) begin
      u_ring.access(0, i % 2 ? REG_ID : channel_reg(i % 8, REG_STATUS), '0, error, data, was_lost);
      if (!error) begin
        fail($sformatf("core_reset: access %0d during reset answered without an error", i));
      end
    end
    @(posedge ring_clk);
    #3.5;
    @(negedge clk);
    rst_n = 1;
    first = u_ring.post(0, REG_ID, '0);
    u_ring.wait_result(first, error, data, was_lost);
    note($sformatf("core_reset: access in the first ring cycle after the long pulse: error %0b lost %0b data %h", error, was_lost, data));
    if (!error && !was_lost && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h after the long pulse", data));
    end
    expect_round_over("a long core reset");
    check_quiet_after_reset();

    traffic(256, 48'h18_0000);
    wait_all();
    expect_read(channel_reg(0, REG_STATUS), 32'h0001_0400, 32'h003F_077F);
    reset_under_access();
    reset_in_test_mode();
  endtask

  // A core reset in test mode with clk held low. The core then runs on scan_clk, so its
  // ports must open within six scan_clk cycles of rst_n rising.
  task automatic reset_in_test_mode();
    logic [3:0] ports;
    int edges;
    stop_poller();
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    u_ring.passthrough_percent = 0;

    // Enter test mode under reset
    core_reset_assert();
    wait_cycles(4);
    clk_held = 1;
    @(negedge scan_clk);
    #1.3;
    test_mode = 1;
    repeat (4) @(negedge scan_clk);

    // Release the reset and count scan_clk edges until the ports open
    rst_n = 1;
    edges = 0;
    do begin
      @(posedge scan_clk);
      #0.5;
      edges++;
      ports = {axi0_rready, axi1_rready, iommu_rsp_ready, iommu_inv_ready};
    end while (ports !== 4'hF && edges < 6);
    if (ports !== 4'hF) begin
      fail($sformatf("core_reset: ports %b still shut %0d scan_clk cycles after a reset in test mode", ports, edges));
    end else begin
      note($sformatf("core_reset: ports open %0d scan_clk cycles after a reset in test mode", edges));
    end
    repeat (16) @(posedge scan_clk);
    #0.5;
    ports = {axi0_rready, axi1_rready, iommu_rsp_ready, iommu_inv_ready};
    if (ports !== 4'hF || axi0_arvalid !== 1'b0 || axi1_arvalid !== 1'b0 || iommu_req_valid !== 1'b0
        || sp_valid !== 8'h0) begin
      fail($sformatf("core_reset: in test mode ports %b, arvalid %b%b, iommu_req_valid %b, sp_valid %b with nothing queued",
                     ports, axi0_arvalid, axi1_arvalid, iommu_req_valid, sp_valid));
    end

    // Leave test mode under reset and start again on clk
    rst_n = 0;
    repeat (4) @(negedge scan_clk);
    #1.3;
    test_mode = 0;
    clk_held = 0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    expect_round_over("a core reset in test mode");
    u_ring.passthrough_percent = 20;
  endtask

  // Two-cycle core resets at a range of times after two reads, so that some reset
  // comes while the register bus executes one of them. Only that one may be lost,
  // and the registers must answer ten ring cycles after the reset.
  task automatic reset_under_access();
    int first;
    int second;
    bit error;
    bit was_lost;
    logic [31:0] data;
    int lost;
    bit first_lost;
    stop_poller();
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    u_ring.passthrough_percent = 0;
    lost = 0;
    for (int delay = 0; delay <= 24; delay += 2) begin
      first = u_ring.post(0, channel_reg(delay % 8, REG_STATUS), '0, 1);
      second = u_ring.post(0, REG_ID, '0, 1);
      while (u_ring.to_send.size() != 0) begin
        @(posedge ring_clk);
      end
      wait_cycles(delay);
      core_reset_assert();
      repeat (2) @(negedge clk);
      rst_n = 1;
      u_ring.wait_result(first, error, data, was_lost);
      first_lost = was_lost;
      u_ring.wait_result(second, error, data, was_lost);
      if (!error && !was_lost && data !== ID_VALUE) begin
        fail($sformatf("core_reset: ID read behind a read cut by a reset gave %h", data));
      end
      if (first_lost && was_lost) begin
        fail($sformatf("core_reset: both reads lost in a reset %0d cycles after they were sent", delay));
      end
      lost += first_lost + was_lost;
      expect_round_over("a core reset under a register access");
    end
    note($sformatf("core_reset: 13 resets under a register read, %0d reads lost", lost));
    u_ring.passthrough_percent = 20;
  endtask

  // Ring reset alone, in mid-traffic
  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  function automatic longint total_beats();
    return g_sp[0].u_sp.beats + g_sp[1].u_sp.beats + g_sp[2].u_sp.beats + g_sp[3].u_sp.beats +
           g_sp[4].u_sp.beats + g_sp[5].u_sp.beats + g_sp[6].u_sp.beats + g_sp[7].u_sp.beats;
  endfunction

  task automatic test_ring_reset();
    tile_t tiles [$];
    int ids [$];
    int first;
    int second;
    bit error;
    bit was_lost;
    bit valid;
    logic [31:0] data;
    logic [31:0] info;
    logic [47:0] va;
    longint beats;
    int delays [4] = '{0, 1, 2, 4};
    logic [7:0] popped;

    set_latency(0, 60, 200, 4);
    set_latency(1, 60, 200, 4);
    u_ring.passthrough_percent = 20;
    for (int c = 0; c < CHANNELS; c++) begin
      map_huge(channel_va(c), huge_pa(c));
    end
    for (int i = 0; i < 7; i++) begin
      tiles.push_back(make_tile(7, channel_va(7) + 48'(i * 'h1000), 512, 1, 0));
    end
    tiles.push_back(make_tile(1, channel_va(1), 4096, 10, 4096));
    tiles.push_back(make_tile(2, channel_va(2), 4096, 10, 4096));
    tiles.push_back(make_tile(5, channel_va(5), 4096, 10, 4096));
    push_many(tiles);
    while (tiles_done[7] < 7) begin
      wait_cycles(32);
    end

    // Reset with accesses in flight; DMA goes on meanwhile
    for (int i = 0; i < 3; i++) begin
      ids.push_back(u_ring.post(0, channel_reg(i, REG_STATUS), '0, 1));
    end
    while (u_ring.to_send.size() != 0) begin
      @(posedge ring_clk);
    end
    beats = total_beats();
    ring_reset_pulse(40);

    // The node drops flits in the first two ring cycles and takes them from the third edge
    first = u_ring.post(0, REG_ID, '0, 1);
    second = u_ring.post(0, REG_ID, '0, 1);
    if (total_beats() == beats) begin
      fail("ring_reset: no scratchpad beat during a 40-cycle ring reset");
    end
    u_ring.wait_result(first, error, data, was_lost);
    note($sformatf("ring_reset: access in the first ring cycle after reset: error %0b lost %0b data %h",
                   error, was_lost, data));
    if (!was_lost) begin
      fail($sformatf("ring_reset: access in the first ring cycle after reset answered (error %0b data %h)", error, data));
    end
    u_ring.wait_result(second, error, data, was_lost);
    note($sformatf("ring_reset: access in the second ring cycle after reset: error %0b lost %0b data %h",
                   error, was_lost, data));
    // The node takes it from the third or fourth edge, and refuses it while the round runs
    if (!was_lost && !error && data !== ID_VALUE) begin
      fail($sformatf("ring_reset: access in the second ring cycle after reset: error %0b lost %0b data %h",
                     error, was_lost, data));
    end
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, data, was_lost);
    end
    expect_round_over("a 40-cycle ring reset");

    // Events queued before the reset are still there
    read_event(valid, info, va);
    if (!valid) begin
      fail("ring_reset: event queue empty after the ring reset");
      return;
    end
    check_event(info, va);
    pop_event(info[23:16]);

    // A pop whose response is lost, then repeated, removes one event
    foreach (delays[d]) begin
      read_event(valid, info, va);
      if (!valid) begin
        fail("ring_reset: event queue empty before a lost pop");
        return;
      end
      check_event(info, va);
      first = u_ring.post(1, REG_EVT_POP, {24'h0, info[23:16]}, 1);
      while (u_ring.to_send.size() != 0) begin
        @(posedge ring_clk);
      end
      repeat (delays[d]) @(posedge ring_clk);
      ring_reset_pulse(3);
      u_ring.wait_result(first, error, data, was_lost);
      popped = info[23:16];
      repeat (8) @(posedge ring_clk);
      read_event(valid, info, va);
      note($sformatf("ring_reset: pop of event %0d sent %0d ring cycles before a reset: lost %0b, oldest event now %0d",
                     popped, delays[d], was_lost, info[23:16]));
      pop_event(popped);
      read_event(valid, info, va);
      if (!valid || info[23:16] !== 8'(event_sequence)) begin
        fail($sformatf("ring_reset: after a repeated pop the oldest event is %h, expected number %0d", info, event_sequence));
      end
    end
    wait_all();
    reset_storm();
  endtask

  // An access that the node takes more than ten ring cycles after a reset rises finds
  // the core registers answering
  task automatic expect_round_over(input string what);
    bit error;
    bit was_lost;
    logic [31:0] data;
    repeat (10) @(posedge ring_clk);
    u_ring.access(0, REG_ID, '0, error, data, was_lost);
    if (error || was_lost || data !== ID_VALUE) begin
      fail($sformatf("ID read eleven ring cycles after %s: error %0b lost %0b data %h",
                     what, error, was_lost, data));
    end
  endtask

  // Ring resets in quick succession, and core resets that overlap a ring reset
  task automatic reset_storm();
    int offsets [9] = '{-3, -1, 0, 1, 2, 3, 4, 5, 6};
    stop_poller();
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    u_ring.passthrough_percent = 0;
    for (int gap = 1; gap <= 10; gap++) begin
      ring_reset_pulse(2);
      repeat (gap) @(negedge ring_clk);
    end
    ring_reset_pulse(2);
    expect_round_over("ten short ring resets");

    // A positive offset lets the ring reset fall that many ring cycles ahead of the core
    // reset, a negative one after it
    foreach (offsets[i]) begin
      fork
        begin
          repeat (offsets[i] < 0 ? 0 : offsets[i]) @(negedge ring_clk);
          core_reset_assert();
          repeat (3) @(negedge ring_clk);
          @(negedge clk);
          rst_n = 1;
        end
        begin
          repeat (offsets[i] < 0 ? -offsets[i] : 0) @(negedge ring_clk);
          ring_reset_pulse(2);
        end
      join
      expect_round_over("a core and a ring reset");
      note($sformatf("ring_reset: ring reset %0d ring cycles ahead of a core reset, registers answer", offsets[i]));
    end
    u_ring.passthrough_percent = 20;

    // DMA after the resets starts from descriptor 0
    map_huge(channel_va(1), huge_pa(1));
    push_tile(make_tile(1, channel_va(1) + 48'h8_0000, 1024, 2, 4096));
  endtask

  // Read every address one offset bit away from a register, which must be unmapped
  task automatic read_aliases();
    logic [11:0] channel_offsets [$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                         12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034};
    logic [11:0] top_offsets [$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014};
    logic [15:0] addresses [$];
    int ids [$];
    bit error;
    bit was_lost;
    logic [31:0] data;
    logic [11:0] offset;

    foreach (channel_offsets[i]) begin
      for (int b = 2; b < 12; b++) begin
        offset = channel_offsets[i] ^ 12'(1 << b);
        if (!(offset inside {channel_offsets})) begin
          addresses.push_back(channel_reg(5, offset));
        end
      end
    end
    foreach (top_offsets[i]) begin
      for (int b = 2; b < 12; b++) begin
        offset = top_offsets[i] ^ 12'(1 << b);
        if (!(offset inside {top_offsets})) begin
          addresses.push_back(16'h8000 | 16'(offset));
        end
      end
    end
    foreach (addresses[i]) begin
      ids.push_back(u_ring.post(0, addresses[i], '0));
    end
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, data, was_lost);
      if (!error) begin
        fail($sformatf("read of unmapped address %h answered without an error (data %h)", addresses[i], data));
      end
    end
    note($sformatf("registers: %0d unmapped addresses next to registers refused", addresses.size()));
  endtask

  // Every register, a full descriptor queue and a full event queue
  task automatic test_registers();
    int ids [$];
    bit error;
    bit was_lost;
    logic [31:0] data;
    logic [31:0] pattern [8][8];
    logic [31:0] values [5];
    logic [15:0] unmapped [6] = '{16'h8018, 16'h8FFC, 16'h9000, 16'hF000, 16'h3038, 16'h7FFC};
    logic [15:0] read_only [9] = '{REG_ID, REG_EVT_INFO, REG_EVT_VA_LO, REG_EVT_VA_HI, REG_BIST,
                                   16'h5024, 16'h5034, 16'h502C, 16'h5030};
    tile_t tile;
    tile_t tiles [$];
    bit valid;
    logic [31:0] info;
    logic [47:0] va;
    logic [35:0] vpn;
    int waited;
    int faults;

    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_EVT_INFO, 32'h0, 32'h8000_0000);
    expect_read(REG_BIST, 32'h0);

    // Descriptor words read back on every channel
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 8; w++) begin
        pattern[c][w] = $urandom;
        ids.push_back(u_ring.post(1, channel_reg(c, REG_DESC0 + 12'(4 * w)), pattern[c][w]));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 8; w++) begin
        ids.push_back(u_ring.post(0, channel_reg(c, REG_DESC0 + 12'(4 * w)), '0));
      end
    end
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, data, was_lost);
      if (error) begin
        fail($sformatf("DESC access %0d got an error response", i));
      end
      if (i >= 64 && data !== pattern[(i - 64) / 8][(i - 64) % 8]) begin
        fail($sformatf("channel %0d DESC%0d reads %h, wrote %h", (i - 64) / 8, (i - 64) % 8, data,
                       pattern[(i - 64) / 8][(i - 64) % 8]));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_read(channel_reg(c, REG_STATUS), 32'h0000_0400, 32'h003F_077F);
      expect_read(channel_reg(c, REG_LINES), 32'h0);
    end
    note("registers: descriptor words and status read back");

    // Errors with no effect
    foreach (read_only[i]) begin
      expect_error(1, read_only[i], 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i]);
      expect_error(1, unmapped[i], 32'hFFFF_FFFF);
    end
    expect_error(0, channel_reg(6, REG_PUSH));
    expect_error(0, channel_reg(6, REG_RESUME));
    expect_error(0, REG_EVT_POP);

    // A RESUME with no fault has no effect
    reg_write(channel_reg(6, REG_RESUME), '0);
    expect_read(channel_reg(6, REG_STATUS), 32'h0000_0400, 32'h003F_077F);
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_BIST, 32'h0);
    expect_read(16'h5024, 32'h0000_0400, 32'h003F_077F);
    read_aliases();

    // A fifth request while four are unanswered is dropped and not executed
    u_ring.max_outstanding = 5;
    ids.delete();
    for (int i = 0; i < 5; i++) begin
      values[i] = $urandom;
      ids.push_back(u_ring.post(1, channel_reg(3, REG_DESC0), values[i], i == 4));
    end
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, data, was_lost);
      if (i == 4 && !was_lost) begin
        fail("registers: a fifth outstanding request was answered");
      end
    end
    u_ring.max_outstanding = 4;
    expect_read(channel_reg(3, REG_DESC0), values[3]);
    note("registers: fifth request dropped");

    // Fill the queue behind a fault
    map_huge(channel_va(2), huge_pa(2));
    tile = make_tile(2, channel_va(2) + 48'h20_0000, 64, 1, 0);
    map_tile_small(tile);
    vpn = tile.base >> 12;
    fault_maps[vpn] = pages_4k[vpn];
    unmap_4k(vpn);
    push_tile(tile);
    do begin
      wait_cycles(50);
      reg_read(channel_reg(2, REG_STATUS), data);
    end while (!data[9]);
    for (int i = 0; i < 63; i++) begin
      tiles.push_back(make_tile(2, channel_va(2) + 48'(i * 'h200), 64 + 16 * (i % 5), 1, 0));
    end
    push_many(tiles);
    expect_read(channel_reg(2, REG_STATUS), 32'h0000_0340, 32'h003F_077F);
    for (int w = 0; w < 8; w++) begin
      expect_read(channel_reg(2, REG_DESC0 + 12'(4 * w)), descriptor_word(tiles[62], w));
    end
    push_tile(make_tile(2, channel_va(2) + 48'h8000, 64, 1, 0), 1);
    expect_read(channel_reg(2, REG_STATUS), 32'h0000_0340, 32'h003F_077F);
    expect_read(channel_reg(2, REG_FAULT_VA_LO), tile.base[31:0]);
    expect_read(channel_reg(2, REG_FAULT_VA_HI), {16'h0, tile.base[47:32]}, 32'hFFFF);
    expect_read(channel_reg(2, REG_LINES), 32'h0);
    note("registers: 64 descriptors queued, the 65th refused");

    // Resume and fill the event queue: the fault and 15 completions, one more held back
    read_event(valid, info, va);
    if (!valid || int'(info[13:12]) != KIND_FAULT) begin
      fail($sformatf("registers: oldest event %h is not the fault", info));
      return;
    end
    check_event(info, va);
    map_4k(vpn, fault_maps[vpn]);
    reg_write(channel_reg(2, REG_RESUME), '0);
    while (tiles_done[2] < 16) begin
      wait_cycles(50);
    end
    wait_cycles(600);
    if (tiles_done[2] != 16) begin
      fail($sformatf("registers: %0d tiles done with the event queue full, expected 16", tiles_done[2]));
    end
    expect_read(channel_reg(2, REG_LINES), 32'(lines_done[2]));

    // Fault on another channel while the queue is full, resumed with the page still
    // unmapped before its event could enter the queue, so that it faults again
    tile = make_tile(3, channel_va(3) + 48'h40_0000, 256, 2, 4096);
    map_tile_small(tile);
    vpn = tile.base >> 12;
    unmap_4k(vpn);
    push_tile(tile);
    waited = 0;
    do begin
      wait_cycles(20);
      reg_read(channel_reg(3, REG_STATUS), data);
      waited++;
    end while (!data[9] && waited < 50);
    if (!data[9]) begin
      fail("registers: channel 3 never waited on its fault");
    end
    reg_write(channel_reg(3, REG_RESUME), '0);
    wait_cycles(300);
    pop_event(info[23:16] + 8'd1);
    expect_read(REG_EVT_INFO, {1'b1, 7'h0, info[23:16], 16'h0}, 32'h80FF_0000);
    pop_event(info[23:16]);

    // Both fault events come out once the queue has room, then the page is mapped
    faults = 0;
    waited = 0;
    while (faults < 2 && waited < 100) begin
      read_event(valid, info, va);
      waited++;
      if (!valid) begin
        wait_cycles(20);
        continue;
      end
      check_event(info, va);
      if (int'(info[10:8]) == 3 && int'(info[13:12]) == KIND_FAULT) begin
        faults++;
        if (va !== tile.base) begin
          fail($sformatf("registers: channel 3 fault at %h, expected %h", va, tile.base));
        end
      end
      pop_event(info[23:16]);
    end
    if (faults != 2) begin
      fail($sformatf("registers: %0d fault events from channel 3, expected 2", faults));
    end
    map_4k(vpn, fresh_ppn());
    reg_write(channel_reg(3, REG_RESUME), '0);
    note("registers: event queue filled and held back, now draining");
    wait_all();
    expect_read(channel_reg(2, REG_LINES), 32'(lines_done[2]));
    expect_read(channel_reg(2, REG_STATUS), 32'h0000_0400, 32'h0000_077F);
    event_wrap();
  endtask

  // Take event numbers past 256 with one-line tiles, pushed again from the kept words
  task automatic event_wrap();
    tile_t tile;
    int ids [$];
    bit error;
    bit was_lost;
    logic [31:0] data;
    int batch;

    map_huge(channel_va(6), huge_pa(6));
    tile = make_tile(6, channel_va(6) + 48'h3000, 64, 1, 0);
    push_tile(tile);
    events_auto = 1;
    while (event_sequence + beat_tiles[6].size() < 262) begin
      batch = 48 - beat_tiles[6].size();
      if (batch > 262 - int'(event_sequence) - beat_tiles[6].size()) begin
        batch = 262 - int'(event_sequence) - beat_tiles[6].size();
      end
      ids.delete();
      for (int i = 0; i < batch; i++) begin
        void'(expect_push(tile));
        ids.push_back(u_ring.post(1, channel_reg(6, REG_PUSH), '0));
      end
      foreach (ids[i]) begin
        u_ring.wait_result(ids[i], error, data, was_lost);
        if (error || was_lost) begin
          fail("registers: a push of the kept descriptor words was refused");
        end
      end
      wait_cycles(200);
    end
    wait_all();
    note($sformatf("registers: %0d events, numbers wrapped at 256", event_sequence));
    expect_read(channel_reg(6, REG_LINES), 32'(lines_done[6]));
  endtask

  // Memory BIST
  longint bist_done_cycle = 0;

  task automatic pulse_bist_start();
    @(negedge clk);
    bist_start = 1;
    wait_cycles(10);
    @(negedge clk);
    bist_start = 0;
    if (bist_done !== 1'b0) begin
      fail("bist: bist_done still 1 ten cycles after a start");
    end
  endtask

  // Wait for the run to end, then check its result and the emptied queues
  task automatic wait_bist(input logic [23:0] failed);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    bist_done_cycle = cycle;
    note($sformatf("bist: done %b fail %b", bist_done, bist_fail));
    if (bist_done !== 1'b1 || bist_fail !== (failed != '0)) begin
      fail($sformatf("bist: bist_done %b bist_fail %b, expected failed macros %h", bist_done, bist_fail, failed));
    end
    expect_read(REG_BIST, {failed, 6'h0, failed != '0, 1'b1});
    for (int c = 0; c < CHANNELS; c++) begin
      next_index[c] = 0;
      tag_known[c] = 0;
      expect_read(channel_reg(c, REG_STATUS), 32'h0000_0400, 32'h003F_077F);
    end
  endtask

  // Start a run just as a push reaches an idle channel: the push is either refused,
  // or its tile completes before the run starts. A negative offset raises the start
  // first, a positive one sends the push first.
  int race_offsets [4] = '{-4, 0, 3, 8};

  task automatic bist_race(input tile_t tile, input int offset);
    int id;
    bit error;
    bit was_lost;
    logic [31:0] data;

    for (int w = 0; w < 8; w++) begin
      reg_write(channel_reg(tile.channel, REG_DESC0 + 12'(4 * w)), descriptor_word(tile, w));
    end
    tile = expect_push(tile);
    if (offset < 0) begin
      fork
        pulse_bist_start();
      join_none
      wait_cycles(-offset);
    end
    id = u_ring.post(1, channel_reg(tile.channel, REG_PUSH), '0);
    while (u_ring.to_send.size() != 0) begin
      @(posedge ring_clk);
    end
    if (offset >= 0) begin
      wait_cycles(offset);
      fork
        pulse_bist_start();
      join_none
    end
    wait_cycles(12);
    u_ring.wait_result(id, error, data, was_lost);
    if (error) begin
      note($sformatf("bist: push %0d cycles before the start refused", offset));
    end else begin
      note($sformatf("bist: push %0d cycles before the start taken", offset));
    end
    if (error) begin
      unexpect_push(tile.channel);
    end
    wait_bist('0);
    wait_all();
  endtask

  // Run with a stuck cell in the macro that +sram_fault names, from +sram_fault_ns on.
  // +sram_fault_macro gives its bit in the BIST register's failed field.
  task automatic bist_with_fault();
    string part;
    longint from_ns;
    int macro;
    if (!$value$plusargs("sram_fault=%s", part) || !$value$plusargs("sram_fault_macro=%d", macro)) begin
      note("bist: no SRAM fault asked for");
      return;
    end
    from_ns = 0;
    void'($value$plusargs("sram_fault_ns=%d", from_ns));
    if ($time > from_ns) begin
      fail($sformatf("bist: the SRAM fault came at %0d ns, before the good runs had ended", from_ns));
    end
    while ($time < from_ns) begin
      wait_cycles(1);
    end
    note($sformatf("bist: run with a stuck cell in %s, failed macro %0d expected", part, macro));
    pulse_bist_start();
    wait_bist(24'(1) << macro);
  endtask

  task automatic test_bist();
    tile_t tiles [$];
    logic [31:0] data;
    int waited;

    // Start while a channel is busy
    set_latency(1, 40, 100, 4);
    map_huge(channel_va(4), huge_pa(4));
    push_tile(make_tile(4, channel_va(4), 4096, 3, 4096));
    wait_cycles(50);
    pulse_bist_start();
    events_auto = 1;
    wait_all();
    note("bist: tile done while the start waited");

    // Refuse pushes while the run goes on
    waited = 0;
    do begin
      reg_read(REG_BIST, data);
      waited++;
    end while (!data[2] && !data[0] && waited < 100);
    if (data[2]) begin
      push_tile(make_tile(1, channel_va(1), 64, 1, 0), 1);
    end else begin
      fail($sformatf("bist: BIST register %h, never seen running", data));
    end

    wait_bist('0);
    note($sformatf("bist: run ended %0d cycles after the last tile", bist_done_cycle - last_tile_cycle[4]));
    if (bist_done_cycle - last_tile_cycle[4] < 1200 || bist_done_cycle - last_tile_cycle[4] > 2500) begin
      fail($sformatf("bist: run ended %0d cycles after the channels went idle, expected about 1,700",
                     bist_done_cycle - last_tile_cycle[4]));
    end

    // Two tiles after the run
    map_huge(channel_va(0), huge_pa(0));
    map_huge(channel_va(7), huge_pa(7));
    tiles.push_back(make_tile(0, channel_va(0), 1000, 4, 2048));
    tiles.push_back(make_tile(7, channel_va(7), 4096, 2, 8192));
    push_many(tiles);
    wait_all();
    if (bist_done !== 1'b1) begin
      fail("bist: bist_done fell without a start or reset");
    end

    // A push that meets a start, from a start ahead of the push to a push well ahead
    foreach (race_offsets[i]) begin
      bist_race(make_tile(7, channel_va(7) + 48'h1000, 64, 1, 0), race_offsets[i]);
    end

    bist_with_fault();

    // A core reset clears the result
    stop_poller();
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    core_reset_assert();
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist: bist_done %b bist_fail %b after a core reset", bist_done, bist_fail));
    end
    expect_read(REG_BIST, 32'h0);
  endtask

  // Skipping a faulting tile
  logic [35:0] unused_page = 36'h0_0BAD_1000;
  longint skip_answer_cycle;

  function automatic logic [31:0] skip_word(input int unsigned index);
    return {10'h0, 6'(index), 15'h0, 1'b1};
  endfunction

  // One row with its first lines_before lines on a mapped page and the next page unmapped,
  // so that it faults at line lines_before. Pages after that are mapped.
  function automatic tile_t fault_row(input int channel, input logic [47:0] page, input int lines_before,
                                      input int lines);
    tile_t tile;
    tile = make_tile(channel, page + 48'h1000 - 48'(64 * lines_before), 64 * lines, 1, 0);
    map_tile_small(tile);
    unmap_4k(page[47:12] + 36'h1);
    return tile;
  endfunction

  function automatic tile_t pushed_tile(input int channel, input int unsigned serial);
    tile_t none;
    for (int i = 0; i < event_tiles[channel].size(); i++) begin
      if (event_tiles[channel][i].serial == serial) begin
        return event_tiles[channel][i];
      end
    end
    fail($sformatf("skip: no descriptor with serial %0d pending on channel %0d", serial, channel));
    none = make_tile(channel, '0, 64, 1, 0);
    return none;
  endfunction

  // Push tiles and give them back with their indices and serials
  task automatic push_all(inout tile_t tiles [$]);
    int unsigned serials [$];
    int unsigned counts [CHANNELS];
    foreach (counts[c]) begin
      counts[c] = tiles_pushed[c];
    end
    foreach (tiles[k]) begin
      serials.push_back(counts[tiles[k].channel]);
      counts[tiles[k].channel]++;
    end
    push_many(tiles);
    foreach (tiles[k]) begin
      tiles[k] = pushed_tile(tiles[k].channel, serials[k]);
    end
  endtask

  task automatic wait_fault(input int channel);
    logic [31:0] data;
    int waited;
    waited = 0;
    do begin
      wait_cycles(20);
      reg_read(channel_reg(channel, REG_STATUS), data);
      waited++;
    end while (data[9] !== 1'b1 && waited < 200);
    if (data[9] !== 1'b1) begin
      fail($sformatf("skip: channel %0d never waited on a fault", channel));
    end
  endtask

  task automatic wait_tile(input tile_t tile);
    int waited;
    waited = 0;
    while (tiles_done[tile.channel] <= tile.serial && waited < 30000) begin
      wait_cycles(8);
      waited += 8;
    end
    if (tiles_done[tile.channel] <= tile.serial) begin
      fail($sformatf("skip: channel %0d descriptor %0d short of beats after %0d cycles", tile.channel, tile.index, waited));
    end
  endtask

  // Read the oldest event, which must come from this channel with this kind, and pop it
  task automatic take_event(input int channel, input int kind, output logic [31:0] info, output logic [47:0] va);
    bit valid;
    int waited;
    waited = 0;
    read_event(valid, info, va);
    while (!valid && waited < 100) begin
      wait_cycles(20);
      read_event(valid, info, va);
      waited++;
    end
    if (!valid) begin
      fail($sformatf("skip: no event from channel %0d, expected one of kind %0d", channel, kind));
      return;
    end
    check_event(info, va);
    if (int'(info[10:8]) != channel || int'(info[13:12]) != kind) begin
      fail($sformatf("skip: event of kind %0d from channel %0d, expected kind %0d from channel %0d",
                     info[13:12], info[10:8], kind, channel));
    end
    pop_event(info[23:16]);
  endtask

  // Read, check and pop events until every pushed tile has its event
  task automatic drain_events();
    bit valid;
    logic [31:0] info;
    logic [47:0] va;
    int idle_reads;
    idle_reads = 0;
    while (!all_tiles_done() && idle_reads < 200) begin
      read_event(valid, info, va);
      if (!valid) begin
        idle_reads++;
        wait_cycles(20);
        continue;
      end
      check_event(info, va);
      pop_event(info[23:16]);
    end
    if (!all_tiles_done()) begin
      fail("skip: events missing after the queue drained");
    end
  endtask

  // Mark the tile skipped, map its faulting page if asked, so that a skip taken for a
  // retry would fetch it, and write the skip
  task automatic skip_tile(input tile_t tile, input logic [47:0] fault_va, input int stop_line, input bit map_page);
    check_fault_held(tile.channel, fault_va);
    mark_skip(tile.channel, tile.serial, stop_line);
    if (map_page) begin
      map_4k(fault_va[47:12], fresh_ppn());
    end
    reg_write(channel_reg(tile.channel, REG_RESUME), skip_word(tile.index));
    skip_answer_cycle = cycle;
  endtask

  // A skip that must have no effect, with an OK response and STATUS[9] as it was
  task automatic idle_skip(input int channel, input int unsigned index, input bit waiting);
    reg_write(channel_reg(channel, REG_RESUME), skip_word(index));
    expect_read(channel_reg(channel, REG_STATUS), waiting ? 32'h200 : 32'h0, 32'h200);
  endtask

  function automatic int translations_between(input int channel, input longint first_cycle, input longint last_cycle);
    int count;
    count = 0;
    foreach (u_iommu.request_log[i]) begin
      if (u_iommu.request_log[i].channel == channel && u_iommu.request_log[i].cycle >= first_cycle
          && u_iommu.request_log[i].cycle <= last_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int line_requests_between(input int channel, input longint first_cycle, input longint last_cycle);
    int count;
    count = 0;
    foreach (u_mem0.request_log[i]) begin
      if (u_mem0.request_log[i].channel == channel && u_mem0.request_log[i].cycle >= first_cycle
          && u_mem0.request_log[i].cycle <= last_cycle) begin
        count++;
      end
    end
    foreach (u_mem1.request_log[i]) begin
      if (u_mem1.request_log[i].channel == channel && u_mem1.request_log[i].cycle >= first_cycle
          && u_mem1.request_log[i].cycle <= last_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int fault_answers(input int channel);
    int count;
    count = 0;
    foreach (u_iommu.answer_log[i]) begin
      count += u_iommu.answer_log[i].channel == channel && u_iommu.answer_log[i].fault;
    end
    return count;
  endfunction

  // No translation request leaves the channel from its fault until the skipped tile's
  // last beat, so none leaves for a line that is not fetched
  function automatic void check_no_lookup(input tile_t tile, input longint first_cycle);
    longint last_cycle;
    int count;
    last_cycle = tile_closed.exists(tile_key(tile.channel, tile.serial)) ? tile_closed[tile_key(tile.channel, tile.serial)] : cycle;
    count = translations_between(tile.channel, first_cycle, last_cycle);
    if (count != 0) begin
      fail($sformatf("skip: channel %0d sent %0d translation requests between its fault and the end of skipped descriptor %0d",
                     tile.channel, count, tile.index));
    end
  endfunction

  // The first tag of a tile follows on from an earlier tile's, past every line between
  function automatic void check_next_tag(input tile_t earlier, input tile_t later, input int unsigned lines_between);
    logic [6:0] expected;
    if (!first_tags.exists(tile_key(earlier.channel, earlier.serial)) || !first_tags.exists(tile_key(later.channel, later.serial))) begin
      fail($sformatf("skip: channel %0d descriptors %0d and %0d have no first line request", later.channel, earlier.index, later.index));
      return;
    end
    expected = first_tags[tile_key(earlier.channel, earlier.serial)] + 7'(lines_between);
    note($sformatf("skip: channel %0d descriptor %0d starts at tag %0d, %0d lines after descriptor %0d's tag %0d",
                   later.channel, later.index, first_tags[tile_key(later.channel, later.serial)], lines_between,
                   earlier.index, first_tags[tile_key(earlier.channel, earlier.serial)]));
    if (first_tags[tile_key(later.channel, later.serial)] !== expected) begin
      fail($sformatf("skip: channel %0d descriptor %0d starts at tag %0d, expected %0d",
                     later.channel, later.index, first_tags[tile_key(later.channel, later.serial)], expected));
    end
  endfunction

  // Lines in flight at the skip land with their data and the rest go out with strobes 0.
  // The next descriptors' tags run on past the unfetched lines.
  task automatic skip_in_flight();
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [47:0] fault_va;
    longint fault_at;
    int out;
    int waited;

    set_latency(0, 300, 400, 4);
    tiles.push_back(fault_row(2, channel_va(2) + 48'h10_0000, 40, 96));
    tiles.push_back(make_tile(2, channel_va(2) + 48'h20_0000, 1280, 1, 0));
    tiles.push_back(fault_row(2, channel_va(2) + 48'h30_0000, 0, 12));
    // Set base bits the channel ignores, which its event VA must leave at 0
    tiles[2].base[5:0] = 6'h25;
    tiles.push_back(make_tile(2, channel_va(2) + 48'h40_0000, 512, 2, 4096));
    map_tile_small(tiles[1]);
    map_tile_small(tiles[3]);
    push_all(tiles);

    // Skip once the lines ahead of the fault have all gone out
    wait_fault(2);
    fault_at = cycle;
    take_event(2, KIND_FAULT, info, va);
    fault_va = line_va(tiles[0], 40);
    if (va !== fault_va) begin
      fail($sformatf("skip: fault at %h, expected %h", va, fault_va));
    end
    expect_read(channel_reg(2, REG_STATUS), 32'h200, 32'h600);
    waited = 0;
    while (tile_lines_requested(2, tiles[0].serial) < 40 && waited < 2000) begin
      wait_cycles(4);
      waited += 4;
    end
    out = u_mem0.lines_out(2);
    skip_tile(tiles[0], fault_va, 40, 1);
    note($sformatf("skip: channel 2 skips descriptor %0d at line 40 of 96, %0d lines in flight at the write and %0d at its response",
                   tiles[0].index, out, u_mem0.lines_out(2)));
    if (u_mem0.lines_out(2) == 0) begin
      fail("skip: no line in flight when the skip's response came back");
    end
    expect_read(channel_reg(2, REG_STATUS), 32'h0, 32'h200);
    wait_tile(tiles[0]);
    take_event(2, KIND_SKIPPED, info, va);
    check_no_lookup(tiles[0], fault_at);
    wait_tile(tiles[1]);
    take_event(2, KIND_DONE, info, va);

    // A tile that faults on its first line sends every line with strobes 0
    wait_fault(2);
    fault_at = cycle;
    take_event(2, KIND_FAULT, info, va);
    skip_tile(tiles[2], line_va(tiles[2], 0), 0, 1);
    wait_tile(tiles[2]);
    take_event(2, KIND_SKIPPED, info, va);
    check_no_lookup(tiles[2], fault_at);
    wait_tile(tiles[3]);
    take_event(2, KIND_DONE, info, va);

    check_next_tag(tiles[0], tiles[1], tile_lines(tiles[0]));
    check_next_tag(tiles[1], tiles[3], tile_lines(tiles[1]) + tile_lines(tiles[2]));
    expect_read(channel_reg(2, REG_LINES), 32'(lines_done[2]));
    note("skip: lines in flight kept, unfetched lines blank, tags run on");
  endtask

  task automatic invalidate_unused();
    int cycles;
    u_iommu.invalidate(unused_page, 0, cycles);
    note($sformatf("skip: invalidation done in %0d cycles", cycles));
  endtask

  // A stalled scratchpad stops issue at the staging limit with spans translated ahead of
  // the faulting one. An invalidation during the wait clears them, so that their lines
  // are not fetched either. Without one they are not fetched either, because they were
  // not issued when the skip was carried out.
  task automatic skip_after_invalidation(input bit invalidate);
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [47:0] fault_va;
    longint fault_at;
    longint inv_at;
    int unsigned issued;
    int unsigned fetched;
    int fault_line;
    int count;
    int waited;

    set_latency(1, 40, 80, 4);
    tiles.push_back(make_tile(5, channel_va(5) + (invalidate ? 48'h40_0000 : 48'h60_0000), 1024, 14, 48'h1000));
    map_tile_small(tiles[0]);
    fault_line = 9 * 16;
    fault_va = line_va(tiles[0], fault_line);
    unmap_4k(fault_va[47:12]);
    ready_mode[5] = READY_RANDOM;
    ready_percent[5] = 0;
    push_all(tiles);
    wait_fault(5);
    fault_at = cycle;
    take_event(5, KIND_FAULT, info, va);
    wait_cycles(100);
    issued = tile_lines_requested(5, tiles[0].serial);
    count = u_iommu.inv_count;
    if (invalidate) begin
      fork
        invalidate_unused();
      join_none
      while (!u_iommu.inv_pending) begin
        wait_cycles(1);
      end
      inv_at = u_iommu.inv_accepted;
      wait_cycles(40);

      // Allow a line issued just ahead of the invalidation six cycles to reach the port
      if (line_requests_between(5, inv_at + 6, cycle) != 0) begin
        fail("skip: channel 5 requested a line after an invalidation during its fault wait");
      end
      issued = tile_lines_requested(5, tiles[0].serial);
    end
    note($sformatf("skip: channel 5 issued %0d lines with its scratchpad stalled, faulting span from line %0d%s",
                   issued, fault_line, invalidate ? ", then an invalidation" : ""));
    if (issued >= fault_line) begin
      fail("skip: every line ahead of the faulting span issued with the scratchpad stalled");
    end

    skip_tile(tiles[0], fault_va, issued, 1);
    wait_cycles(50);
    ready_mode[5] = READY_ALWAYS;
    wait_tile(tiles[0]);
    take_event(5, KIND_SKIPPED, info, va);
    check_no_lookup(tiles[0], fault_at);
    fetched = tile_lines_requested(5, tiles[0].serial);
    if (fetched != issued) begin
      fail($sformatf("skip: channel 5 fetched %0d lines of the skipped tile, expected the %0d issued before the skip",
                     fetched, issued));
    end
    waited = 0;
    while (u_iommu.inv_count == count && invalidate && waited < 5000) begin
      wait_cycles(8);
      waited += 8;
    end
    expect_read(channel_reg(5, REG_LINES), 32'(lines_done[5]));
    note($sformatf("skip: %0d lines fetched and %0d sent blank after a skip %s an invalidation", fetched,
                   tile_lines(tiles[0]) - fetched, invalidate ? "behind" : "without"));
  endtask

  // A read error that landed before the skip, or that lands after it on a line in flight,
  // blanks the tile from its line on and ends the tile with a read-error event. The first
  // follows the staging model's case of a skip after an error (8 lines, error on line 1,
  // fault at line 2), with a tile after it whose tags must run on 8 lines.
  task automatic skip_with_read_error(input bit error_first);
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [47:0] fault_va;
    logic [47:0] pa;
    longint fault_at;
    int c;
    int error_line;
    int fault_line;
    int waited;

    c = error_first ? 6 : 7;
    error_line = error_first ? 1 : 50;
    fault_line = error_first ? 2 : 64;
    u_iommu.latency_min = 5;
    u_iommu.latency_max = 10;
    set_latency(1, 400, 420, 1);
    tiles.push_back(fault_row(c, channel_va(c) + 48'h10_0000, fault_line, error_first ? 8 : 80));
    tiles.push_back(make_tile(c, channel_va(c) + 48'h20_0000, 512, 1, 0));
    map_tile_small(tiles[1]);
    void'(translate(line_va(tiles[0], error_line), pa));
    error_lines[pa[47:6]] = error_first ? 2'b01 : 2'b10;
    push_all(tiles);
    fault_va = line_va(tiles[0], fault_line);
    wait_fault(c);
    fault_at = cycle;
    take_event(c, KIND_FAULT, info, va);

    // Skip once both beats of the failed line are in, or with every line still out
    waited = 0;
    if (error_first) begin
      while ((!u_mem1.error_cycle.exists(pa[47:6]) || u_mem1.lines_out(c) != 0) && waited < 3000) begin
        wait_cycles(4);
        waited += 4;
      end
      wait_cycles(10);
    end else begin
      while (tile_lines_requested(c, tiles[0].serial) < fault_line && waited < 3000) begin
        wait_cycles(4);
        waited += 4;
      end
    end
    skip_tile(tiles[0], fault_va, fault_line, 1);
    if (u_mem1.error_cycle.exists(pa[47:6]) != error_first) begin
      fail($sformatf("skip: the error beat of line %0d was %staken before the skip's response", error_line,
                     error_first ? "not " : ""));
    end
    wait_tile(tiles[0]);
    take_event(c, KIND_READ_ERROR, info, va);
    check_no_lookup(tiles[0], fault_at);
    note($sformatf("skip: channel %0d, error beat of line %0d taken %0d cycles from the skip's response, read-error event",
                   c, error_line, u_mem1.error_cycle[pa[47:6]] - skip_answer_cycle));
    wait_tile(tiles[1]);
    take_event(c, KIND_DONE, info, va);
    check_next_tag(tiles[0], tiles[1], tile_lines(tiles[0]));
    u_iommu.latency_min = 8;
    u_iommu.latency_max = 30;
  endtask

  // Skips naming other descriptors leave the fault waiting, and a RESUME with bit 0 at 0
  // retries whatever its other bits
  task automatic skip_other_descriptor();
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [47:0] fault_va;
    bit valid;
    longint fault_at;

    set_latency(1, 60, 200, 4);
    tiles.push_back(fault_row(4, channel_va(4) + 48'h10_0000, 16, 32));
    tiles.push_back(make_tile(4, channel_va(4) + 48'h20_0000, 512, 1, 0));
    map_tile_small(tiles[1]);
    push_all(tiles);
    fault_va = line_va(tiles[0], 16);
    wait_fault(4);
    fault_at = cycle;
    take_event(4, KIND_FAULT, info, va);
    idle_skip(4, (tiles[0].index + 1) % 64, 1);
    idle_skip(4, (tiles[0].index + 63) % 64, 1);
    idle_skip(4, tiles[0].index ^ 32, 1);
    wait_cycles(200);
    check_fault_held(4, fault_va);
    read_event(valid, info, va);
    if (valid) begin
      fail($sformatf("skip: event %h after skips that name other descriptors", info));
    end
    if (translations_between(4, fault_at, cycle) != 0) begin
      fail("skip: channel 4 translated again after skips that name other descriptors");
    end
    expect_read(channel_reg(4, REG_STATUS), 32'h200, 32'h200);
    note("skip: three skips naming other descriptors had no effect");

    // Retry with the page still unmapped, then mapped
    reg_write(channel_reg(4, REG_RESUME), 32'hFFFF_FFFE);
    take_event(4, KIND_FAULT, info, va);
    if (va !== fault_va) begin
      fail($sformatf("skip: second fault at %h, expected %h", va, fault_va));
    end
    wait_fault(4);
    map_4k(fault_va[47:12], fresh_ppn());
    reg_write(channel_reg(4, REG_RESUME), {10'h0, 6'(tiles[0].index), 16'h0});
    wait_tile(tiles[0]);
    take_event(4, KIND_DONE, info, va);
    wait_tile(tiles[1]);
    take_event(4, KIND_DONE, info, va);
    note("skip: RESUME with bit 0 at 0 and other bits set retried the span");
  endtask

  // Skips while STATUS[9] is 0, on an idle channel and on one streaming, have no effect
  task automatic skip_without_fault();
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [31:0] status;
    int waited;

    status = 32'h400 | (32'(next_index[1]) << 16);
    expect_read(channel_reg(1, REG_STATUS), status, 32'h003F_077F);
    idle_skip(1, next_index[1], 0);
    idle_skip(1, (next_index[1] + 63) % 64, 0);
    expect_read(channel_reg(1, REG_STATUS), status, 32'h003F_077F);

    set_latency(0, 200, 300, 4);
    tiles.push_back(make_tile(1, channel_va(1) + 48'h10_0000, 4096, 2, 4096));
    map_tile_small(tiles[0]);
    push_all(tiles);
    waited = 0;
    while (tile_lines_requested(1, tiles[0].serial) < 16 && waited < 3000) begin
      wait_cycles(4);
      waited += 4;
    end
    idle_skip(1, tiles[0].index, 0);
    wait_tile(tiles[0]);
    take_event(1, KIND_DONE, info, va);
    expect_read(channel_reg(1, REG_LINES), 32'(lines_done[1]));
    note("skip: skips without a fault had no effect, on an idle channel and a streaming one");
  endtask

  // Fill the event queue with 16 completions of one-line tiles on channels 0 and 6, each
  // pushed again from the kept descriptor words
  task automatic fill_event_queue();
    int channels [2] = '{0, 6};
    tile_t tile;
    int ids [$];
    bit error;
    bit was_lost;
    logic [31:0] data;
    int unsigned done [2];

    set_latency(0, 20, 40, 4);
    set_latency(1, 20, 40, 4);
    u_mem0.read_once = 0;
    u_mem1.read_once = 0;
    foreach (channels[k]) begin
      tile = make_tile(channels[k], channel_va(channels[k]) + 48'h70_0000, 64, 1, 0);
      map_tile_small(tile);
      for (int w = 0; w < 8; w++) begin
        ids.push_back(u_ring.post(1, channel_reg(channels[k], REG_DESC0 + 12'(4 * w)), descriptor_word(tile, w)));
      end
      done[k] = tiles_done[channels[k]] + 8;
      for (int i = 0; i < 8; i++) begin
        void'(expect_push(tile));
        ids.push_back(u_ring.post(1, channel_reg(channels[k], REG_PUSH), '0));
      end
    end
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, data, was_lost);
      if (error || was_lost) begin
        fail("skip: a descriptor word or push refused while filling the event queue");
      end
    end
    while (tiles_done[0] < done[0] || tiles_done[6] < done[1]) begin
      wait_cycles(16);
    end
    wait_cycles(100);
    u_mem0.read_once = 1;
    u_mem1.read_once = 1;
  endtask

  // Read, check and pop the oldest event, whichever channel it comes from
  task automatic pop_oldest();
    bit valid;
    logic [31:0] info;
    logic [47:0] va;
    read_event(valid, info, va);
    if (!valid) begin
      fail("skip: event queue empty, expected it full");
      return;
    end
    check_event(info, va);
    pop_event(info[23:16]);
  endtask

  // A channel whose fault event waits behind an earlier one of its own has STATUS[9] at 0,
  // so a skip then has no effect. Once the queue takes the first event, it works.
  task automatic skip_behind_held_fault();
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [47:0] fault_va;
    int answers;
    int waited;

    fill_event_queue();
    tiles.push_back(fault_row(1, channel_va(1) + 48'h30_0000, 16, 48));
    push_all(tiles);
    fault_va = line_va(tiles[0], 16);
    wait_fault(1);
    answers = fault_answers(1);
    reg_write(channel_reg(1, REG_RESUME), '0);
    waited = 0;
    while (fault_answers(1) == answers && waited < 2000) begin
      wait_cycles(4);
      waited += 4;
    end
    wait_cycles(40);
    expect_read(channel_reg(1, REG_STATUS), 32'h0, 32'h200);
    idle_skip(1, tiles[0].index, 0);
    wait_cycles(200);
    check_fault_held(1, fault_va);
    expect_read(channel_reg(1, REG_STATUS), 32'h0, 32'h200);
    note("skip: with its second fault event held back, channel 1 ignored the skip");

    pop_oldest();
    wait_fault(1);
    skip_tile(tiles[0], fault_va, 16, 0);
    wait_tile(tiles[0]);
    drain_events();
    note("skip: channel 1 skipped once its second fault event was in place");
  endtask

  // With the event queue full, the skipped event is held back and the next descriptor
  // waits until the queue has taken it
  task automatic skip_queue_full();
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [47:0] fault_va;

    fill_event_queue();
    tiles.push_back(fault_row(3, channel_va(3) + 48'h30_0000, 16, 32));
    tiles.push_back(make_tile(3, channel_va(3) + 48'h40_0000, 512, 1, 0));
    map_tile_small(tiles[1]);
    push_all(tiles);
    fault_va = line_va(tiles[0], 16);
    wait_fault(3);
    skip_tile(tiles[0], fault_va, 16, 0);
    expect_read(channel_reg(3, REG_STATUS), 32'h0, 32'h200);
    wait_tile(tiles[0]);
    for (int pops = 0; pops < 2; pops++) begin
      wait_cycles(200);
      if (tile_lines_requested(3, tiles[1].serial) != 0 || tiles_done[3] > tiles[1].serial
          || translations_between(3, tile_closed[tile_key(3, tiles[0].serial)], cycle) != 0) begin
        fail($sformatf("skip: channel 3 started its next descriptor with %0d of its events held back", 2 - pops));
      end
      pop_oldest();
    end
    wait_tile(tiles[1]);
    drain_events();
    note("skip: with the event queue full, the skipped event held the next descriptor back");
  endtask

  // A ring reset loses the skip's response after the channel carried it out. The repeated
  // skip names the old descriptor, and the next one, which has faulted meanwhile, waits.
  // As in the message model's case, both are one 8-line row, whose lines 2 to 7 lie on an
  // unmapped page, so the second reads lines 0 and 1 again.
  task automatic skip_response_lost();
    tile_t tiles [$];
    tile_t tile;
    logic [31:0] info;
    logic [47:0] va;
    logic [31:0] data;
    logic [47:0] fault_va;
    bit valid;
    bit error;
    bit was_lost;
    bit carried_out;
    bit repeated;
    int id;
    int waited;
    longint fault_at;

    u_ring.passthrough_percent = 0;
    u_mem0.read_once = 0;
    repeated = 0;
    for (int delay = 0; delay <= 12 && !repeated; delay++) begin
      tile = fault_row(0, channel_va(0) + 48'h100_0000 + (48'(delay) << 16), 2, 8);
      fault_va = line_va(tile, 2);
      tiles.delete();
      tiles.push_back(tile);
      tiles.push_back(tile);
      push_all(tiles);
      wait_fault(0);
      take_event(0, KIND_FAULT, info, va);
      check_fault_held(0, fault_va);
      mark_skip(0, tiles[0].serial, 2);
      id = u_ring.post(1, channel_reg(0, REG_RESUME), skip_word(tiles[0].index), 1);
      while (u_ring.to_send.size() != 0) begin
        @(posedge ring_clk);
      end
      repeat (delay) @(posedge ring_clk);
      ring_reset_pulse(3);
      u_ring.wait_result(id, error, data, was_lost);
      expect_round_over("a ring reset under a skip");
      waited = 0;
      while (tiles_done[0] <= tiles[0].serial && waited < 600) begin
        wait_cycles(8);
        waited += 8;
      end
      carried_out = tiles_done[0] > tiles[0].serial;
      note($sformatf("skip: ring reset %0d ring cycles after the skip was sent: lost %0b error %0b, carried out %0b",
                     delay, was_lost, error, carried_out));
      if (!carried_out) begin
        reg_write(channel_reg(0, REG_RESUME), skip_word(tiles[0].index));
        wait_tile(tiles[0]);
      end
      take_event(0, KIND_SKIPPED, info, va);
      wait_fault(0);
      fault_at = cycle;
      take_event(0, KIND_FAULT, info, va);

      // Repeat the skip whose response was lost, once the next descriptor has faulted
      if (carried_out && was_lost) begin
        repeated = 1;
        idle_skip(0, tiles[0].index, 1);
        wait_cycles(200);
        check_fault_held(0, fault_va);
        read_event(valid, info, va);
        if (valid) begin
          fail($sformatf("skip: event %h after a repeated skip", info));
        end
        if (translations_between(0, fault_at, cycle) != 0) begin
          fail("skip: channel 0 translated again after a repeated skip");
        end
        expect_read(channel_reg(0, REG_STATUS), 32'h200, 32'h200);
        note($sformatf("skip: repeated skip of descriptor %0d left descriptor %0d waiting on its fault",
                       tiles[0].index, tiles[1].index));
      end
      map_4k(fault_va[47:12], fresh_ppn());
      reg_write(channel_reg(0, REG_RESUME), '0);
      wait_tile(tiles[1]);
      take_event(0, KIND_DONE, info, va);
    end
    if (!repeated) begin
      fail("skip: no ring reset fell between a skip being carried out and its response");
    end
    u_mem0.read_once = 1;
    u_ring.passthrough_percent = 5;
  endtask

  // A ring reset while a skipped tile is being sent does not stop it
  task automatic skip_ring_reset();
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [31:0] data;
    logic [47:0] fault_va;
    bit error;
    bit was_lost;
    int ids [$];
    longint fault_at;
    longint beats;
    int waited;

    set_latency(0, 60, 200, 4);
    ready_mode[2] = READY_RANDOM;
    ready_percent[2] = 50;
    tiles.push_back(fault_row(2, channel_va(2) + 48'h50_0000, 16, 160));
    push_all(tiles);
    fault_va = line_va(tiles[0], 16);
    wait_fault(2);
    fault_at = cycle;
    take_event(2, KIND_FAULT, info, va);
    skip_tile(tiles[0], fault_va, 16, 1);
    waited = 0;
    while (head_lines_written[2] < 40 && waited < 3000) begin
      wait_cycles(4);
      waited += 4;
    end
    expect_read(channel_reg(2, REG_STATUS), 32'h0, 32'h600);
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    beats = g_sp[2].u_sp.beats;
    ring_reset_pulse(20);

    // Send reads in the first four ring cycles after the reset. The node drops flits in
    // the first two and takes them from the third or fourth edge.
    u_ring.timeout_cycles = 60;
    for (int i = 0; i < 4; i++) begin
      ids.push_back(u_ring.post(0, REG_ID, '0, i < 3));
    end
    if (g_sp[2].u_sp.beats == beats) begin
      fail("skip: no beat of the skipped tile during a 20-cycle ring reset");
    end
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, data, was_lost);
      note($sformatf("skip: read in ring cycle %0d after a ring reset in mid-skip: error %0b lost %0b data %h",
                     i + 1, error, was_lost, data));
      if ((i == 0 && !was_lost) || (!was_lost && !error && data !== ID_VALUE)) begin
        fail($sformatf("skip: read in ring cycle %0d after the ring reset: error %0b lost %0b data %h",
                       i + 1, error, was_lost, data));
      end
    end
    u_ring.timeout_cycles = 150;
    expect_round_over("a ring reset in mid-skip");
    wait_tile(tiles[0]);
    take_event(2, KIND_SKIPPED, info, va);
    check_no_lookup(tiles[0], fault_at);
    expect_read(channel_reg(2, REG_STATUS), 32'h400, 32'h700);
    ready_mode[2] = READY_ALWAYS;
    note("skip: the skipped tile went on through a ring reset");
  endtask

  // A core reset while a skipped tile is being sent clears it with the rest
  task automatic skip_core_reset();
    tile_t tiles [$];
    logic [31:0] info;
    logic [47:0] va;
    logic [31:0] data;
    logic [47:0] fault_va;
    bit error;
    bit was_lost;
    int first;
    int waited;

    set_latency(0, 60, 200, 4);
    set_latency(1, 60, 200, 4);
    ready_mode[3] = READY_RANDOM;
    ready_percent[3] = 50;
    tiles.push_back(fault_row(3, channel_va(3) + 48'h50_0000, 16, 160));
    tiles.push_back(make_tile(4, channel_va(4) + 48'h50_0000, 4096, 8, 4096));
    map_tile_small(tiles[1]);
    push_all(tiles);
    fault_va = line_va(tiles[0], 16);
    wait_fault(3);
    skip_tile(tiles[0], fault_va, 16, 1);
    waited = 0;
    while (head_lines_written[3] < 40 && waited < 3000) begin
      wait_cycles(4);
      waited += 4;
    end
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    core_reset_assert();
    repeat (4) @(negedge clk);
    rst_n = 1;
    first = u_ring.post(0, channel_reg(3, REG_STATUS), '0);
    u_ring.wait_result(first, error, data, was_lost);
    note($sformatf("skip: STATUS read in the first ring cycle after a core reset in mid-skip: error %0b lost %0b data %h",
                   error, was_lost, data));
    if (was_lost || (!error && (data & 32'h003F_077F) !== 32'h400)) begin
      fail($sformatf("skip: STATUS read in the first ring cycle after the core reset: error %0b lost %0b data %h",
                     error, was_lost, data));
    end
    expect_round_over("a core reset in mid-skip");
    check_quiet_after_reset();
    expect_read(channel_reg(3, REG_LINES), 32'h0);
    expect_read(REG_EVT_INFO, 32'h0, 32'h8000_0000);
    ready_mode[3] = READY_ALWAYS;

    // The channel skips again from descriptor 0
    tiles.delete();
    tiles.push_back(fault_row(3, channel_va(3) + 48'h60_0000, 8, 24));
    push_all(tiles);
    wait_fault(3);
    take_event(3, KIND_FAULT, info, va);
    skip_tile(tiles[0], line_va(tiles[0], 8), 8, 1);
    wait_tile(tiles[0]);
    take_event(3, KIND_SKIPPED, info, va);
    note("skip: a core reset cleared the skip, and descriptor 0 skips after it");
  endtask

  task automatic test_skip();
    u_mem0.read_once = 1;
    u_mem1.read_once = 1;
    note("skip: lines in flight");
    skip_in_flight();
    note("skip: invalidation during the fault wait");
    skip_after_invalidation(1);
    note("skip: spans ahead of the fault held by a stalled scratchpad, no invalidation");
    skip_after_invalidation(0);
    note("skip: read error landed before the skip");
    skip_with_read_error(1);
    note("skip: read error landing after the skip");
    skip_with_read_error(0);
    note("skip: skips naming other descriptors, then retries");
    skip_other_descriptor();
    note("skip: skips without a fault");
    skip_without_fault();
    note("skip: fault event held behind another");
    skip_behind_held_fault();
    note("skip: event queue full");
    skip_queue_full();
    note("skip: response lost in a ring reset");
    skip_response_lost();
    note("skip: ring reset in mid-skip");
    skip_ring_reset();
    note("skip: core reset in mid-skip");
    skip_core_reset();
  endtask

  // Event held and queue full bits
  localparam logic [31:0] INFO_MASK = 32'h80FF_4000;

  logic [15:0] poll_addresses [$];
  logic [31:0] poll_data [$];
  int poll_ids [$];
  int pop_position = -1;
  longint pop_cycle;

  function automatic logic [31:0] info_word(input logic [7:0] sequence_number, input bit full);
    return {1'b1, 7'h0, sequence_number, 1'b0, full, 14'h0};
  endfunction

  function automatic bit is_status(input logic [15:0] address);
    return address[15:12] < 4'd8 && address[11:0] == REG_STATUS;
  endfunction

  // Check the fields of one STATUS or EVT_INFO read against each other
  function automatic void check_fields(input logic [15:0] address, input logic [31:0] data);
    if ($isunknown(data)) begin
      fail($sformatf("status_bits: %h reads %h, with unknown bits", address, data));
    end else if (address == REG_EVT_INFO) begin
      if ((data & 32'h7F00_88C0) != 32'h0) begin
        fail($sformatf("status_bits: EVT_INFO reads %h, with bits set outside its fields", data));
      end
      if (data[14] && !data[31]) begin
        fail($sformatf("status_bits: EVT_INFO reads %h, a full queue with no valid event", data));
      end
    end else if (is_status(address)) begin
      if ((data & 32'hFFC0_F080) != 32'h0) begin
        fail($sformatf("status_bits: channel %0d STATUS reads %h, with bits set outside its fields", address[14:12], data));
      end
      if (data[10] && data[11]) begin
        fail($sformatf("status_bits: channel %0d STATUS reads %h, idle with an event held", address[14:12], data));
      end
    end
  endfunction

  task automatic expect_fields(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
    logic [31:0] data;
    reg_read(address, data);
    check_fields(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("status_bits: %s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_all_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_fields(channel_reg(c, REG_STATUS), expected, mask, what);
    end
  endtask

  // Polls post the addresses in turn, rounds times, behind whatever is already posted,
  // and keep the answers in the order the register bus ran them
  function automatic void poll_clear();
    poll_addresses.delete();
    poll_data.delete();
    poll_ids.delete();
    pop_position = -1;
  endfunction

  function automatic void poll_post(input logic [15:0] addresses [$], input int rounds);
    for (int r = 0; r < rounds; r++) begin
      foreach (addresses[i]) begin
        poll_addresses.push_back(addresses[i]);
        poll_ids.push_back(u_ring.post(0, addresses[i], '0));
      end
    end
  endfunction

  task automatic poll_collect();
    bit error;
    bit was_lost;
    logic [31:0] data;
    for (int i = poll_data.size(); i < poll_ids.size(); i++) begin
      u_ring.wait_result(poll_ids[i], error, data, was_lost);
      if (error || was_lost) begin
        fail($sformatf("status_bits: read of %h in a poll: error %0b lost %0b", poll_addresses[i], error, was_lost));
      end
      poll_data.push_back(data);
      check_fields(poll_addresses[i], data);
    end
  endtask

  task automatic poll(input logic [15:0] addresses [$], input int rounds);
    poll_post(addresses, rounds);
    poll_collect();
  endtask

  function automatic int last_read(input logic [15:0] address);
    int position;
    position = -1;
    foreach (poll_addresses[i]) begin
      if (poll_addresses[i] == address) begin
        position = i;
      end
    end
    return position;
  endfunction

  // Poll in groups of eight rounds until the latest read of address shows the bit at
  // value, then eight rounds more
  task automatic poll_until(input logic [15:0] addresses [$], input logic [15:0] address, input int index,
                            input bit value, input int groups);
    int position;
    bit seen;
    seen = 0;
    for (int g = 0; g < groups && !seen; g++) begin
      poll(addresses, 8);
      position = last_read(address);
      seen = position >= 0 && poll_data[position][index] == value;
    end
    poll(addresses, 8);
  endtask

  // One bit of one address over the poll, oldest first, with a bar where the pop went in
  function automatic string poll_trace(input logic [15:0] address, input int index);
    string trace;
    trace = "";
    foreach (poll_addresses[i]) begin
      if (i == pop_position) begin
        trace = {trace, "|"};
      end
      if (poll_addresses[i] == address) begin
        trace = {trace, poll_data[i][index] ? "1" : "0"};
      end
    end
    return trace;
  endfunction

  // From position first on, the bit may change once, to value, and must end there. With
  // from_other set, the first read must show the other value, so that the change is seen.
  function automatic void check_settles(input logic [15:0] address, input int index, input bit value,
                                        input bit from_other, input int first, input string what);
    int reads;
    bit reached;
    bit bounced;
    bit last_value;
    reads = 0;
    reached = 0;
    bounced = 0;
    last_value = !value;
    for (int i = first; i < poll_addresses.size(); i++) begin
      if (poll_addresses[i] == address) begin
        if (reads == 0 && from_other && poll_data[i][index] == value) begin
          bounced = 1;
        end
        if (poll_data[i][index] == value) begin
          reached = 1;
        end else if (reached) begin
          bounced = 1;
        end
        last_value = poll_data[i][index];
        reads++;
      end
    end
    if (reads == 0 || bounced || last_value != value) begin
      fail($sformatf("status_bits: %s: bit %0d of %h read %s, expected one change to %0b", what, index, address,
                     poll_trace(address, index), value));
    end
  endfunction

  // The bit keeps one value on every read from position first to before position last
  function automatic void check_steady(input logic [15:0] address, input int index, input bit value,
                                       input int first, input int last, input string what);
    for (int i = first; i < last; i++) begin
      if (poll_addresses[i] == address && poll_data[i][index] != value) begin
        fail($sformatf("status_bits: %s: bit %0d of %h read %s, expected %0b throughout", what, index, address,
                       poll_trace(address, index), value));
        return;
      end
    end
  endfunction

  // Every EVT_INFO read shows the oldest event, which the pop advances by one
  function automatic void check_poll_head(input logic [7:0] sequence_number);
    logic [7:0] expected;
    foreach (poll_addresses[i]) begin
      expected = (pop_position >= 0 && i >= pop_position) ? sequence_number + 8'd1 : sequence_number;
      if (poll_addresses[i] == REG_EVT_INFO && (poll_data[i][31] !== 1'b1 || poll_data[i][23:16] !== expected)) begin
        fail($sformatf("status_bits: EVT_INFO reads %h in a poll, expected event %0d at the head", poll_data[i], expected));
      end
    end
  endfunction

  // Once EVT_INFO shows the queue full again after the pop, the held event has entered,
  // so no later STATUS read of its channel may show it held
  function automatic void check_entered_first(input int channel);
    bit full_seen;
    full_seen = 0;
    for (int i = pop_position; i < poll_addresses.size(); i++) begin
      if (poll_addresses[i] == REG_EVT_INFO && poll_data[i][14]) begin
        full_seen = 1;
      end
      if (full_seen && poll_addresses[i] == channel_reg(channel, REG_STATUS) && poll_data[i][11]) begin
        fail($sformatf("status_bits: channel %0d STATUS reads %h after EVT_INFO showed its event in a full queue",
                       channel, poll_data[i]));
        return;
      end
    end
  endfunction

  // STATUS[9] and STATUS[11] rise in one cycle, and a full queue then holds both at 1
  function automatic void check_fault_with_event(input int channel);
    foreach (poll_addresses[i]) begin
      if (poll_addresses[i] == channel_reg(channel, REG_STATUS) && poll_data[i][9] != poll_data[i][11]) begin
        fail($sformatf("status_bits: channel %0d STATUS reads %h with the queue full, [9] and [11] differ (STATUS[9] %s, STATUS[11] %s)",
                       channel, poll_data[i], poll_trace(poll_addresses[i], 9), poll_trace(poll_addresses[i], 11)));
        return;
      end
    end
  endfunction

  function automatic void note_trace(input logic [15:0] address, input int index, input string what);
    note($sformatf("status_bits: %s: %s", what, poll_trace(address, index)));
  endfunction

  // Post descriptor words and pushes without waiting for their answers
  task automatic post_tiles(inout tile_t tiles [$], inout int ids [$]);
    int c;
    foreach (tiles[k]) begin
      c = tiles[k].channel;
      tiles[k] = expect_push(tiles[k]);
      for (int w = 0; w < 8; w++) begin
        ids.push_back(u_ring.post(1, channel_reg(c, REG_DESC0 + 12'(4 * w)), descriptor_word(tiles[k], w)));
      end
      ids.push_back(u_ring.post(1, channel_reg(c, REG_PUSH), '0));
    end
  endtask

  task automatic confirm_writes(inout int ids [$]);
    bit error;
    bit was_lost;
    logic [31:0] unused;
    foreach (ids[i]) begin
      u_ring.wait_result(ids[i], error, unused, was_lost);
      if (error || was_lost) begin
        fail("status_bits: a descriptor word or push refused");
      end
    end
    ids.delete();
  endtask

  // Complete one-line tiles on the channels in turn, leaving their events queued
  task automatic complete_tiles(input int channels [$], input int count);
    tile_t tiles [$];
    int unsigned target [CHANNELS];
    int c;
    int waited;
    bit pending;
    foreach (target[k]) begin
      target[k] = tiles_done[k];
    end
    for (int i = 0; i < count; i++) begin
      c = channels[i % channels.size()];
      tiles.push_back(make_tile(c, channel_va(c) + 48'(192 * i), 64, 1, 0));
      target[c]++;
    end
    push_many(tiles);
    waited = 0;
    do begin
      wait_cycles(16);
      waited += 16;
      pending = 0;
      foreach (target[k]) begin
        pending |= tiles_done[k] < target[k];
      end
    end while (pending && waited < 5000);
    if (pending) begin
      fail($sformatf("status_bits: %0d one-line tiles still short of beats", count));
    end
    wait_cycles(200);
  endtask

  // Read the oldest event, check it, and pop it in the middle of a poll
  task automatic pop_with_poll(input logic [15:0] addresses [$], input int rounds_before, input int rounds_after,
                               output logic [7:0] popped);
    bit valid;
    logic [31:0] info;
    logic [47:0] va;
    int id;
    bit error;
    bit was_lost;
    logic [31:0] unused;
    read_event(valid, info, va);
    check_fields(REG_EVT_INFO, info);
    popped = info[23:16];
    if (!valid) begin
      fail("status_bits: event queue empty, expected events");
      return;
    end
    check_event(info, va);
    poll_clear();
    poll_post(addresses, rounds_before);
    pop_position = poll_addresses.size();
    id = u_ring.post(1, REG_EVT_POP, {24'h0, popped});
    pop_cycle = cycle;
    poll_post(addresses, rounds_after);
    poll_collect();
    u_ring.wait_result(id, error, unused, was_lost);
    if (error || was_lost) begin
      fail($sformatf("status_bits: pop of event %0d: error %0b lost %0b", popped, error, was_lost));
    end
  endtask

  // Return the cluster to its start-up state with a core reset
  task automatic restart_core();
    stop_poller();
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    core_reset_assert();
    repeat (24) @(negedge clk);
    rst_n = 1;
    wait_cycles(8);
    wait_core_ready();
    check_quiet_after_reset();
    expect_read(REG_EVT_INFO, 32'h0, 32'h8000_4000);
    note("core reset done, every channel idle and the event queue empty");
  endtask

  task automatic test_status_bits();
    int fill_channels [$] = '{1, 2, 4, 6};
    tile_t tiles [$];
    int ids [$];
    logic [15:0] addresses [$];
    logic [15:0] info_then_status [$];
    logic [15:0] status0;
    logic [15:0] status3;
    logic [15:0] status5;
    logic [15:0] status7;
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] info;
    logic [7:0] popped;
    logic [7:0] head;
    tile_t held;
    tile_t next;
    tile_t stream;
    longint closed;
    longint beats;
    int first;
    int second;
    int waited;
    int rounds_running;
    bit error;
    bit was_lost;
    bit done;
    string trace;

    status0 = channel_reg(0, REG_STATUS);
    status3 = channel_reg(3, REG_STATUS);
    status5 = channel_reg(5, REG_STATUS);
    status7 = channel_reg(7, REG_STATUS);
    set_latency(0, 20, 40, 4);
    set_latency(1, 20, 40, 4);
    for (int c = 0; c < CHANNELS; c++) begin
      map_huge(channel_va(c), huge_pa(c));
    end

    // Queue 15 events, then poll EVT_INFO across the 16th
    complete_tiles(fill_channels, 15);
    expect_fields(REG_EVT_INFO, info_word(0, 0), INFO_MASK, "15 events queued");
    expect_all_status(32'h400, 32'hC00, "15 events queued, every channel idle");
    note("status_bits: 15 events queued, EVT_INFO[14] at 0");

    tiles.push_back(make_tile(6, channel_va(6) + 48'h4_0000, 64, 1, 0));
    post_tiles(tiles, ids);
    poll_clear();
    addresses.push_back(REG_EVT_INFO);
    poll_until(addresses, REG_EVT_INFO, 14, 1, 8);
    confirm_writes(ids);
    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] as the 16th event enters");
    check_poll_head(0);
    check_settles(REG_EVT_INFO, 14, 1, 1, 0, "EVT_INFO[14] as the 16th event enters");
    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "16 events queued");

    // Hold channel 7's completion with its next descriptor queued
    note("status_bits: channel 7 completes a tile with the queue full");
    set_latency(1, 300, 350, 4);
    tiles.delete();
    tiles.push_back(make_tile(7, channel_va(7) + 48'h1_0000, 64, 1, 0));
    tiles.push_back(make_tile(7, channel_va(7) + 48'h2_0000, 4096, 4, 4096));
    post_tiles(tiles, ids);
    held = tiles[0];
    next = tiles[1];
    poll_clear();
    addresses.delete();
    addresses.push_back(status7);
    poll_until(addresses, status7, 11, 1, 16);
    confirm_writes(ids);
    note_trace(status7, 11, "channel 7 STATUS[11] as its first tile ends");
    check_settles(status7, 11, 1, 0, 0, "channel 7 STATUS[11] as its first tile ends");
    if (!tile_closed.exists(tile_key(7, held.serial))) begin
      fail("status_bits: channel 7 showed an event held before its tile ended");
      return;
    end
    closed = tile_closed[tile_key(7, held.serial)];
    wait_cycles(200);
    expect_fields(status7, 32'h800, 32'hE00, "completion held");
    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "queue full, channel 7 held");
    if (tile_lines_requested(7, next.serial) != 0 || line_requests_between(7, closed, cycle) != 0
        || translations_between(7, closed, cycle) != 0) begin
      fail("status_bits: channel 7 started its next descriptor with its completion held");
    end

    // Pop one event and see the next descriptor start
    addresses.delete();
    addresses.push_back(status7);
    addresses.push_back(REG_EVT_INFO);
    pop_with_poll(addresses, 4, 20, popped);
    note_trace(status7, 11, "channel 7 STATUS[11] around a pop");
    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] around a pop");
    check_poll_head(popped);
    check_settles(status7, 11, 0, 1, 0, "channel 7 STATUS[11] around a pop");
    check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
    check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after a pop");
    check_entered_first(7);
    if (tiles_done[7] > next.serial) begin
      fail("status_bits: channel 7's next descriptor ended within the poll");
    end
    if (line_requests_between(7, closed, pop_cycle) != 0) begin
      fail("status_bits: channel 7 requested a line of its next descriptor before the pop");
    end
    waited = 0;
    while (tile_lines_requested(7, next.serial) == 0 && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
    end
    if (tile_lines_requested(7, next.serial) == 0) begin
      fail("status_bits: channel 7 did not start its next descriptor after the pop");
    end
    note("status_bits: channel 7's event entered after the pop, and its next descriptor started");

    // Hold the next descriptor's completion
    waited = 0;
    while (head_lines_written[7] < 240 && tiles_done[7] <= next.serial && waited < 8000) begin
      wait_cycles(8);
      waited += 8;
    end
    poll_clear();
    addresses.delete();
    addresses.push_back(status7);
    poll_until(addresses, status7, 11, 1, 16);
    note_trace(status7, 11, "channel 7 STATUS[11] as its second tile ends");
    check_settles(status7, 11, 1, 1, 0, "channel 7 STATUS[11] as its second tile ends");
    expect_fields(REG_EVT_INFO, info_word(popped + 8'd1, 1), INFO_MASK, "queue full, channel 7 held again");

    // Fault channel 5 behind the full queue
    note("status_bits: channel 5 faults with the queue full");
    tiles.delete();
    tiles.push_back(make_tile(5, channel_va(5) + 48'h100_0000, 64, 1, 0));
    post_tiles(tiles, ids);
    poll_clear();
    addresses.delete();
    addresses.push_back(status5);
    poll_until(addresses, status5, 9, 1, 16);
    confirm_writes(ids);
    note_trace(status5, 9, "channel 5 STATUS[9] as it faults");
    note_trace(status5, 11, "channel 5 STATUS[11] as it faults");
    check_settles(status5, 9, 1, 0, 0, "channel 5 STATUS[9] as it faults");
    check_fault_with_event(5);

    // Pop twice with two events held
    addresses.delete();
    addresses.push_back(status7);
    addresses.push_back(status5);
    addresses.push_back(REG_EVT_INFO);
    pop_with_poll(addresses, 4, 12, popped);
    note_trace(status7, 11, "channel 7 STATUS[11] around a pop with two events held");
    note_trace(status5, 11, "channel 5 STATUS[11] around a pop with two events held");
    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] around a pop with two events held");
    check_poll_head(popped);
    check_steady(status7, 11, 1, 0, pop_position, "channel 7 STATUS[11] before a pop");
    check_steady(status5, 11, 1, 0, pop_position, "channel 5 STATUS[11] before a pop");
    check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
    check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after a pop with two events held");
    check_steady(status5, 9, 1, 0, poll_addresses.size(), "channel 5 STATUS[9] around a pop");
    wait_cycles(100);
    reg_read(status7, data);
    check_fields(status7, data);
    reg_read(status5, other);
    check_fields(status5, other);
    note($sformatf("status_bits: after one pop, channel 7 STATUS %h, channel 5 STATUS %h", data, other));
    if (data[11] == other[11] || other[9] !== 1'b1) begin
      fail($sformatf("status_bits: after one pop with two events held, channel 7 STATUS %h and channel 5 STATUS %h",
                     data, other));
    end
    expect_fields(REG_EVT_INFO, info_word(popped + 8'd1, 1), INFO_MASK, "queue full after one of two held events entered");
    pop_with_poll(addresses, 4, 12, popped);
    note_trace(status7, 11, "channel 7 STATUS[11] around the second pop");
    note_trace(status5, 11, "channel 5 STATUS[11] around the second pop");
    check_poll_head(popped);
    check_settles(status7, 11, 0, 0, 0, "channel 7 STATUS[11] around the second pop");
    check_settles(status5, 11, 0, 0, 0, "channel 5 STATUS[11] around the second pop");
    check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after the second pop");
    wait_cycles(100);
    expect_fields(status7, 32'h0, 32'hA00, "both held events entered");
    expect_fields(status5, 32'h200, 32'hA00, "both held events entered, fault still waiting");
    expect_fields(REG_EVT_INFO, info_word(popped + 8'd1, 1), INFO_MASK, "queue full after both held events entered");

    // Retry channel 5 with its page unmapped, then pop to let the new fault event in
    // A lag between STATUS[9] and STATUS[11] shows only to a read in the cycle they rise,
    // so a random wait moves each rise against the reads.
    addresses.delete();
    addresses.push_back(status5);
    info_then_status.push_back(REG_EVT_INFO);
    info_then_status.push_back(status5);
    for (int round = 0; round < 24; round++) begin
      wait_cycles($urandom_range(24, 0));
      poll_clear();
      first = u_ring.post(1, channel_reg(5, REG_RESUME), '0);
      poll_until(addresses, status5, 9, 1, 16);
      u_ring.wait_result(first, error, data, was_lost);
      if (error || was_lost) begin
        fail($sformatf("status_bits: RESUME of channel 5: error %0b lost %0b", error, was_lost));
      end
      check_fault_with_event(5);
      trace = poll_trace(status5, 9);
      pop_with_poll(info_then_status, 2, 8, popped);
      note($sformatf("status_bits: channel 5 fault %0d: STATUS[9] and [11] %s, then around a pop STATUS[11] %s and EVT_INFO[14] %s",
                     round + 2, trace, poll_trace(status5, 11), poll_trace(REG_EVT_INFO, 14)));
      check_poll_head(popped);
      check_steady(status5, 9, 1, 0, poll_addresses.size(), "channel 5 STATUS[9] around a pop");
      check_steady(status5, 11, 1, 0, pop_position, "channel 5 STATUS[11] before a pop");
      check_settles(status5, 11, 0, 0, pop_position, "channel 5 STATUS[11] after a pop");
      check_entered_first(5);
      check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
      check_settles(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] after a pop");
    end

    // Hold channel 0's completion while channel 3 streams
    note("status_bits: ring reset with the queue full");
    set_latency(1, 20, 40, 4);
    tiles.delete();
    tiles.push_back(make_tile(0, channel_va(0) + 48'h3_0000, 64, 1, 0));
    tiles.push_back(make_tile(3, channel_va(3) + 48'h10_0000, 4096, 16, 4096));
    post_tiles(tiles, ids);
    stream = tiles[1];
    poll_clear();
    addresses.delete();
    addresses.push_back(status0);
    poll_until(addresses, status0, 11, 1, 16);
    confirm_writes(ids);
    note_trace(status0, 11, "channel 0 STATUS[11] as its tile ends");
    check_settles(status0, 11, 1, 0, 0, "channel 0 STATUS[11] as its tile ends");
    waited = 0;
    while (tile_lines_requested(3, stream.serial) < 64 && waited < 2000) begin
      wait_cycles(8);
      waited += 8;
    end
    reg_read(REG_EVT_INFO, info);
    check_fields(REG_EVT_INFO, info);
    head = info[23:16];
    if (info[31] !== 1'b1 || info[14] !== 1'b1) begin
      fail($sformatf("status_bits: EVT_INFO reads %h before the ring reset, expected a full queue", info));
    end
    expect_fields(status0, 32'h800, 32'hE00, "before the ring reset");
    expect_fields(status5, 32'h200, 32'hA00, "before the ring reset");
    expect_fields(status3, 32'h100, 32'hD00, "before the ring reset");

    // Reset the ring, reading in the first two ring cycles after
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    beats = total_beats();
    ring_reset_pulse(20);
    first = u_ring.post(0, REG_EVT_INFO, '0, 1);
    second = u_ring.post(0, status0, '0, 1);
    if (total_beats() == beats) begin
      fail("status_bits: no scratchpad beat during the ring reset");
    end
    u_ring.wait_result(first, error, data, was_lost);
    note($sformatf("status_bits: EVT_INFO read in the first ring cycle after the ring reset: error %0b lost %0b data %h",
                   error, was_lost, data));
    if (!was_lost) begin
      fail($sformatf("status_bits: EVT_INFO read in the first ring cycle after the ring reset answered (error %0b data %h)",
                     error, data));
    end
    u_ring.wait_result(second, error, data, was_lost);
    note($sformatf("status_bits: STATUS read in the second ring cycle after the ring reset: error %0b lost %0b data %h",
                   error, was_lost, data));
    if (!was_lost && !error) begin
      check_fields(status0, data);
      if (data[11] !== 1'b1) begin
        fail($sformatf("status_bits: channel 0 STATUS reads %h in the second ring cycle after the ring reset", data));
      end
    end
    expect_round_over("a ring reset with the event queue full");
    expect_fields(REG_EVT_INFO, info_word(head, 1), INFO_MASK, "after the ring reset");
    expect_fields(status0, 32'h800, 32'hE00, "after the ring reset");
    expect_fields(status5, 32'h200, 32'hA00, "after the ring reset");
    note("status_bits: ring reset done, channel 0 still held and the queue still full");

    // Reset the core in mid-traffic
    note("status_bits: core reset with the queue full");
    if (tiles_done[3] > stream.serial) begin
      fail("status_bits: channel 3's tile ended before the core reset");
    end
    while (!u_ring.idle()) begin
      wait_cycles(1);
    end
    @(posedge ring_clk);
    #1.0;
    core_reset_assert();
    repeat (4) @(posedge ring_clk);
    expect_error(0, status0);
    expect_error(0, REG_EVT_INFO);
    @(posedge ring_clk);
    #3.5;
    @(negedge clk);
    rst_n = 1;
    first = u_ring.post(0, status0, '0);
    second = u_ring.post(0, REG_EVT_INFO, '0);
    u_ring.wait_result(first, error, data, was_lost);
    note($sformatf("status_bits: STATUS read in the first ring cycle after the core reset: error %0b lost %0b data %h",
                   error, was_lost, data));
    if (was_lost || (!error && data[11] !== 1'b0)) begin
      fail($sformatf("status_bits: channel 0 STATUS in the first ring cycle after the core reset: error %0b lost %0b data %h",
                     error, was_lost, data));
    end
    if (!was_lost && !error) begin
      check_fields(status0, data);
    end
    u_ring.wait_result(second, error, data, was_lost);
    note($sformatf("status_bits: EVT_INFO read right behind it: error %0b lost %0b data %h", error, was_lost, data));
    if (was_lost || (!error && (data & 32'h8000_4000) !== 32'h0)) begin
      fail($sformatf("status_bits: EVT_INFO right after the core reset: error %0b lost %0b data %h", error, was_lost, data));
    end
    if (!was_lost && !error) begin
      check_fields(REG_EVT_INFO, data);
    end
    expect_round_over("a core reset with the event queue full");
    check_quiet_after_reset();
    expect_all_status(32'h400, 32'hC00, "after the core reset");
    expect_fields(REG_EVT_INFO, 32'h0, 32'h8000_4000, "after the core reset");
    note("status_bits: both bits at 0 after the core reset");

    // Fill the queue with every channel idle and run the memory test
    note("status_bits: memory test with the queue full");
    complete_tiles(fill_channels, 16);
    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "16 events queued before the memory test");
    expect_all_status(32'h400, 32'hC00, "16 events queued before the memory test");
    pulse_bist_start();
    addresses.delete();
    addresses.push_back(REG_BIST);
    addresses.push_back(REG_EVT_INFO);
    for (int c = 0; c < CHANNELS; c++) begin
      addresses.push_back(channel_reg(c, REG_STATUS));
    end
    addresses.push_back(REG_BIST);
    rounds_running = 0;
    waited = 0;
    do begin
      poll_clear();
      poll(addresses, 1);
      foreach (poll_addresses[i]) begin
        if (poll_addresses[i] == REG_EVT_INFO && (poll_data[i] & INFO_MASK) !== info_word(0, 1)) begin
          fail($sformatf("status_bits: EVT_INFO reads %h during the memory test", poll_data[i]));
        end
        if (is_status(poll_addresses[i]) && poll_data[i][11] !== 1'b0) begin
          fail($sformatf("status_bits: channel %0d STATUS reads %h during the memory test", poll_addresses[i][14:12],
                         poll_data[i]));
        end
      end
      rounds_running += poll_data[0][2] && poll_data[poll_data.size() - 1][2];
      done = poll_data[poll_data.size() - 1][0];
      waited++;
    end while (!done && waited < 200);
    note($sformatf("status_bits: %0d rounds of reads while the memory test ran", rounds_running));
    if (rounds_running == 0) begin
      fail("status_bits: no round of reads fell inside the memory test");
    end
    wait_bist('0);
    expect_fields(REG_EVT_INFO, info_word(0, 1), INFO_MASK, "16 events queued after the memory test");
    expect_all_status(32'h400, 32'hC00, "after the memory test");

    // Pop once with no event held
    addresses.delete();
    addresses.push_back(REG_EVT_INFO);
    pop_with_poll(addresses, 4, 8, popped);
    note_trace(REG_EVT_INFO, 14, "EVT_INFO[14] around a pop with no event held");
    check_poll_head(popped);
    check_steady(REG_EVT_INFO, 14, 1, 0, pop_position, "EVT_INFO[14] before a pop");
    check_steady(REG_EVT_INFO, 14, 0, pop_position, poll_addresses.size(), "EVT_INFO[14] after a pop with no event held");
  endtask

  // Run the test named on the command line
  initial begin
    string test_name;
    int seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s seed %0d period %.3f ns", test_name, seed, period_ns));

    start_up();
    case (test_name)
      "workload": test_workload();
      "single": test_single();
      "pairs": test_pairs();
      "short_rows": test_short_rows();
      "faults": test_faults();
      "read_error": test_read_error();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": begin
        test_registers();
        finish_run();
        restart_core();
        test_status_bits();
      end
      "bist": test_bist();
      "skip": test_skip();
      "status_bits": test_status_bits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();

    note($sformatf("%0d core cycles, %0d ring responses, %0d flits passed on, %0d translations, %0d errors",
                   cycle, u_ring.responses, u_ring.passed_flits, u_iommu.requests, errors));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
