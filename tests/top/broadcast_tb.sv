// Broadcast order smoke test
`timescale 1ns/1ps

module broadcast_tb;

  localparam realtime PERIOD = 1.111ns;

  logic              clk = 1'b0;
  logic              rst_n_pin = 1'b0;
  logic              rst_n = 1'b0;
  logic [7:0]        stage_rst_n = '0;
  logic [7:0]        chan_req_ready;
  logic [7:0]        chan_rsp_valid;
  logic [7:0][2:0]   chan_rsp_chan;
  logic [7:0][35:0]  chan_rsp_ppn;
  logic [7:0]        chan_rsp_huge;
  logic [7:0]        chan_rsp_fault;
  logic [7:0]        chan_inv_valid;
  logic [7:0][35:0]  chan_inv_vpn;
  logic [7:0]        chan_inv_all;
  logic [7:0]        chan_inv_done;
  logic              iommu_req_valid;
  logic [35:0]       iommu_req_vpn;
  logic [2:0]        iommu_req_chan;
  logic              iommu_rsp_valid = 1'b0;
  logic              iommu_rsp_ready;
  logic [2:0]        iommu_rsp_chan = '0;
  logic [35:0]       iommu_rsp_ppn = '0;
  logic              iommu_rsp_huge = 1'b0;
  logic              iommu_rsp_fault = 1'b0;
  logic              iommu_inv_valid = 1'b0;
  logic              iommu_inv_ready;
  logic [35:0]       iommu_inv_vpn = '0;
  logic              iommu_inv_all = 1'b0;
  logic              iommu_inv_done;

  int                cycle = 0;
  int                errors = 0;
  int                done_pulses = 0;
  int                sent_count = 0;
  logic [7:0][3:0]   busy_left;
  string             expected [$];
  string             seen [8][$];
  int                seen_cycle [8][$];

  always #(PERIOD / 2) clk = !clk;

  tdma_top_tr_arbiter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_pin       (rst_n_pin),
    .stage_rst_n     (stage_rst_n),
    .chan_req_valid  ('0),
    .chan_req_ready  (chan_req_ready),
    .chan_req_vpn    ('0),
    .chan_rsp_valid  (chan_rsp_valid),
    .chan_rsp_chan   (chan_rsp_chan),
    .chan_rsp_ppn    (chan_rsp_ppn),
    .chan_rsp_huge   (chan_rsp_huge),
    .chan_rsp_fault  (chan_rsp_fault),
    .chan_inv_valid  (chan_inv_valid),
    .chan_inv_vpn    (chan_inv_vpn),
    .chan_inv_all    (chan_inv_all),
    .chan_inv_done   (chan_inv_done),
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
    .iommu_inv_done  (iommu_inv_done)
  );

  task automatic fail(input string text);
    $display("FAIL broadcast: %s (cycle %0d)", text, cycle);
    errors++;
  endtask

  // Model each channel's done level: low from the cycle after an invalidation for a few cycles
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        busy_left[c] <= '0;
      end else if (chan_inv_valid[c]) begin
        busy_left[c] <= 4'(3 + c);
      end else if (busy_left[c] != 0) begin
        busy_left[c] <= busy_left[c] - 4'd1;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_done
    assign chan_inv_done[c] = busy_left[c] == 0;
  end

  // Record what every channel sees, and check the port rules
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 8; c++) begin
      if (chan_rsp_valid[c] && chan_inv_valid[c]) begin
        fail($sformatf("channel %0d sees a response and an invalidation at once", c));
      end
      if (chan_rsp_valid[c]) begin
        seen[c].push_back($sformatf("R%0d:%h:%b%b", chan_rsp_chan[c], chan_rsp_ppn[c], chan_rsp_huge[c], chan_rsp_fault[c]));
        seen_cycle[c].push_back(cycle);
      end
      if (chan_inv_valid[c]) begin
        seen[c].push_back($sformatf("I:%h:%b", chan_inv_vpn[c], chan_inv_all[c]));
        seen_cycle[c].push_back(cycle);
      end
    end
    if (rst_n_pin && dut.ports_up && iommu_rsp_ready !== 1'b1) begin
      fail("rsp_ready low out of reset");
    end
    if (iommu_inv_done) begin
      done_pulses++;
      for (int c = 0; c < 8; c++) begin
        if (!chan_inv_done[c]) begin
          fail($sformatf("inv_done while channel %0d is still removing entries", c));
        end
      end
    end
  end

  // Offer one cycle's transfers and note the order that the channels must see
  task automatic offer(input bit rsp, input int chan, input logic [35:0] ppn, input bit inv,
                       input logic [35:0] vpn, input bit all);
    @(negedge clk);
    iommu_rsp_valid = rsp;
    iommu_rsp_chan = 3'(chan);
    iommu_rsp_ppn = ppn;
    iommu_rsp_huge = chan[0];
    iommu_rsp_fault = chan[1];
    iommu_inv_valid = inv;
    iommu_inv_vpn = vpn;
    iommu_inv_all = all;
    #0.1;
    if (inv && !iommu_inv_ready) begin
      fail("inv_ready low for an invalidation that the test expects to be taken");
    end
    if (rsp) begin
      expected.push_back($sformatf("R%0d:%h:%b%b", chan, ppn, chan[0], chan[1]));
    end
    if (inv) begin
      expected.push_back($sformatf("I:%h:%b", vpn, all));
    end
    @(posedge clk);
    #0.1;
    iommu_rsp_valid = 1'b0;
    iommu_inv_valid = 1'b0;
  endtask

  task automatic wait_done();
    int start;
    start = done_pulses;
    for (int i = 0; i < 200 && done_pulses == start; i++) begin
      @(posedge clk);
    end
    if (done_pulses == start) begin
      fail("no inv_done within 200 cycles");
    end
    repeat (4) @(posedge clk);
  endtask

  // Compare every channel's record with the order offered, cycle by cycle
  task automatic check_order(input string name);
    repeat (12) @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      if (seen[c].size() != expected.size()) begin
        fail($sformatf("%s: channel %0d saw %0d words, %0d expected", name, c, seen[c].size(), expected.size()));
      end else begin
        foreach (expected[i]) begin
          if (seen[c][i] != expected[i]) begin
            fail($sformatf("%s: channel %0d word %0d is %s, %s expected", name, c, i, seen[c][i], expected[i]));
          end
          if (c > 0 && seen_cycle[c][i] != seen_cycle[c-1][i] + 1) begin
            fail($sformatf("%s: word %0d reaches channel %0d %0d cycles after channel %0d", name, i, c,
                           seen_cycle[c][i] - seen_cycle[c-1][i], c - 1));
          end
          if (i > 0 && seen_cycle[c][i] <= seen_cycle[c][i-1]) begin
            fail($sformatf("%s: channel %0d saw word %0d no later than word %0d", name, c, i, i - 1));
          end
        end
      end
    end
    for (int c = 0; c < 8; c++) begin
      seen[c].delete();
      seen_cycle[c].delete();
    end
    $display("broadcast: %s: %0d words in order at all eight channels", name, expected.size());
    sent_count += expected.size();
    expected.delete();
  endtask

  initial begin
    $display("broadcast: reset");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n_pin = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    stage_rst_n = '1;
    repeat (4) @(posedge clk);

    // Response and invalidation together
    offer(1, 2, 36'h1_2345_6789, 1, 36'h1_2345_6789, 0);
    check_order("together");
    wait_done();

    // Together, with a response in each of the next three cycles
    offer(1, 3, 36'h0_0000_1111, 1, 36'h0_0000_2222, 0);
    offer(1, 4, 36'h0_0000_3333, 0, '0, 0);
    offer(1, 5, 36'h0_0000_4444, 0, '0, 0);
    offer(1, 6, 36'h0_0000_5555, 0, '0, 0);
    check_order("together then three responses");
    wait_done();

    // Invalidation alone, then a response in the next cycle
    offer(0, 0, '0, 1, 36'h0_0000_0777, 1);
    offer(1, 7, 36'h0_0000_6666, 0, '0, 0);
    check_order("invalidation then response");
    wait_done();

    // Together, then a response every cycle for longer than the invalidation takes
    offer(1, 1, 36'h0_0001_0000, 1, 36'h0_0001_0000, 0);
    for (int i = 0; i < 40; i++) begin
      offer(1, i % 8, 36'h0_0002_0000 + 36'(i), 0, '0, 0);
      if (iommu_inv_ready) begin
        fail("inv_ready high while a response waits behind the invalidation");
      end
    end
    check_order("together then forty responses");
    repeat (4) @(posedge clk);
    if (!iommu_inv_ready) begin
      fail("inv_ready still low once the responses stopped");
    end

    if (done_pulses != 4) begin
      fail($sformatf("%0d inv_done pulses for four invalidations", done_pulses));
    end
    $display("broadcast: %0d words and %0d invalidations done", sent_count, done_pulses);
    if (errors == 0) begin
      $display("BROADCAST PASS");
    end else begin
      $display("BROADCAST FAIL");
    end
    $finish;
  end

endmodule
