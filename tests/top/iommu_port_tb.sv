// IOMMU port against the reference model
`timescale 1ns/1ps

module iommu_port_tb;

  localparam realtime PERIOD = 1.111ns;
  localparam realtime RING_PERIOD = 5.0ns;
  localparam int TAIL_CYCLES = 10;
  localparam int FAIL_LINES = 20;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [17:0]  scan_out;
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
  logic         iommu_rsp_valid = 1'b0;
  logic         iommu_rsp_ready;
  logic [2:0]   iommu_rsp_chan = '0;
  logic [35:0]  iommu_rsp_ppn = '0;
  logic         iommu_rsp_huge = 1'b0;
  logic         iommu_rsp_fault = 1'b0;
  logic         iommu_inv_valid = 1'b0;
  logic         iommu_inv_ready;
  logic [35:0]  iommu_inv_vpn = '0;
  logic         iommu_inv_all = 1'b0;
  logic         iommu_inv_done;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  // Case from the reference model, in the model's cycles
  string        case_name;
  int           case_cycles;
  logic [2:0]   response_chan [int];
  logic [35:0]  response_ppn [int];
  logic         response_huge [int];
  logic         response_fault [int];
  int           invalidation_at [$];
  logic [35:0]  invalidation_vpn [$];
  logic         invalidation_all [$];
  string        ready_trace;
  string        done_trace;
  string        expected_text [8][$];
  int           expected_cycle [8][$];

  // What the cluster did
  int           cycle = 0;
  int           base = 0;
  bit           running = 1'b0;
  int           errors = 0;
  int           taken [$];
  int           done [$];
  string        seen_text [8][$];
  int           seen_cycle [8][$];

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
    .bist_start      (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .node_id         (2'd1),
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
    .iommu_inv_done  (iommu_inv_done),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  function automatic string cycle_list(input int cycles [$]);
    string text;
    text = "";
    foreach (cycles[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", cycles[i])};
    end
    return (cycles.size() == 0) ? "none" : text;
  endfunction

  task automatic fail(input string text);
    if (errors < FAIL_LINES) begin
      $display("FAIL iommu port: %s: %s", case_name, text);
    end
    errors++;
  endtask

  // Calls that the case file makes
  task automatic offer_response(input int at, input logic [2:0] chan, input logic [35:0] ppn,
                                input logic huge, input logic fault);
    response_chan[at] = chan;
    response_ppn[at] = ppn;
    response_huge[at] = huge;
    response_fault[at] = fault;
  endtask

  task automatic offer_invalidation(input int at, input logic [35:0] vpn, input logic all);
    invalidation_at.push_back(at);
    invalidation_vpn.push_back(vpn);
    invalidation_all.push_back(all);
  endtask

  task automatic expect_port(input string ready, input string inv_done);
    ready_trace = ready;
    done_trace = inv_done;
  endtask

  task automatic expect_arrival(input int channel, input int at, input string text);
    expected_text[channel].push_back(text);
    expected_cycle[channel].push_back(at);
  endtask

  task automatic load_case();
    `include "iommu_port_case.svh"
  endtask

  // Compare the port with the model and record every channel's words
  always @(posedge clk) begin
    int step;
    cycle <= cycle + 1;
    step = cycle - base;
    if (running && step < case_cycles) begin
      if (iommu_rsp_ready !== 1'b1) begin
        fail($sformatf("iommu_rsp_ready is %b in cycle %0d", iommu_rsp_ready, step));
      end
      if (iommu_inv_ready !== (ready_trace[step] == "1")) begin
        fail($sformatf("iommu_inv_ready is %b in cycle %0d, the model gives %s", iommu_inv_ready, step,
                       ready_trace.substr(step, step)));
      end
      if (iommu_inv_done !== (done_trace[step] == "1")) begin
        fail($sformatf("iommu_inv_done is %b in cycle %0d, the model gives %s", iommu_inv_done, step,
                       done_trace.substr(step, step)));
      end
      if (iommu_inv_valid && iommu_inv_ready) begin
        taken.push_back(step);
      end
      if (iommu_inv_done) begin
        done.push_back(step);
      end
    end
    if (running && step < case_cycles + TAIL_CYCLES) begin
      for (int c = 0; c < 8; c++) begin
        if (dut.chan_tr_rsp_valid[c]) begin
          seen_text[c].push_back($sformatf("R chan=%0d ppn=%h huge=%b fault=%b", dut.chan_tr_rsp_chan[c],
                                           dut.chan_tr_rsp_ppn[c], dut.chan_tr_rsp_huge[c], dut.chan_tr_rsp_fault[c]));
          seen_cycle[c].push_back(step);
        end
        if (dut.chan_inv_valid[c]) begin
          seen_text[c].push_back($sformatf("I vpn=%h all=%b", dut.chan_inv_vpn[c], dut.chan_inv_all[c]));
          seen_cycle[c].push_back(step);
        end
      end
    end
  end

  // Drive one cycle's offers, an invalidation held until it is taken
  task automatic drive(input int step);
    int next;
    next = taken.size();
    iommu_rsp_valid = response_chan.exists(step);
    if (iommu_rsp_valid) begin
      iommu_rsp_chan = response_chan[step];
      iommu_rsp_ppn = response_ppn[step];
      iommu_rsp_huge = response_huge[step];
      iommu_rsp_fault = response_fault[step];
    end
    iommu_inv_valid = next < invalidation_at.size() && invalidation_at[next] <= step;
    if (iommu_inv_valid) begin
      iommu_inv_vpn = invalidation_vpn[next];
      iommu_inv_all = invalidation_all[next];
    end
  endtask

  // Check each channel's words against the model's, in order and cycle
  task automatic check_words();
    for (int c = 0; c < 8; c++) begin
      if (seen_text[c].size() != expected_text[c].size()) begin
        fail($sformatf("channel %0d saw %0d words, the model gives %0d", c, seen_text[c].size(),
                       expected_text[c].size()));
      end
      for (int i = 0; i < seen_text[c].size() && i < expected_text[c].size(); i++) begin
        if (seen_text[c][i] != expected_text[c][i] || seen_cycle[c][i] != expected_cycle[c][i]) begin
          fail($sformatf("channel %0d word %0d is %s in cycle %0d, the model gives %s in cycle %0d", c, i,
                         seen_text[c][i], seen_cycle[c][i], expected_text[c][i], expected_cycle[c][i]));
        end
      end
    end
  endtask

  initial begin
    int waited;

    // Power up, the ring's reset released first
    $display("iommu port: reset");
    repeat (16) @(negedge clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (dut.core_run !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (dut.core_run !== 1'b1) begin
      fail("the ring head never left its reset round");
    end
    repeat (8) @(negedge clk);

    // Run the case from this cycle on
    load_case();
    $display("iommu port: %s, %0d cycles, %0d invalidations and %0d responses offered", case_name, case_cycles,
             invalidation_at.size(), response_chan.num());
    base = cycle;
    running = 1'b1;
    for (int step = 0; step < case_cycles + TAIL_CYCLES; step++) begin
      drive(step < case_cycles ? step : -1);
      @(negedge clk);
    end
    running = 1'b0;

    $display("iommu port: %s: invalidations taken in cycles %s, iommu_inv_done in %s", case_name,
             cycle_list(taken), cycle_list(done));
    check_words();
    $display("iommu port: %s: %0d words at channel 0 and %0d at channel 7", case_name, seen_text[0].size(),
             seen_text[7].size());
    if (errors > FAIL_LINES) begin
      $display("iommu port: %0d more faults not shown", errors - FAIL_LINES);
    end
    if (errors == 0) begin
      $display("IOMMU PORT PASS");
    end else begin
      $display("IOMMU PORT FAIL");
    end
    $finish;
  end

endmodule
