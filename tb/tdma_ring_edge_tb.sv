// Ring reset edge testbench
`timescale 1ns / 1ps

module tdma_ring_edge_tb;

  localparam logic [1:0]  NODE = 2'd2;
  localparam logic [15:0] REG_ID = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h7D4A0100;
  localparam real         RING_PERIOD = 5.0;
  localparam int          RESPONSE_LIMIT = 60;
  localparam int          LOW_CYCLES = 7;
  localparam int          ROUND_CYCLES = 10;

  // Send the held read this many ring cycles before the fall, beyond the 48-cycle
  // response bound, so that its response is sure to wait in the node at the reset edge.
  localparam int          HOLD_CYCLES = 50;

  // Response rules
  localparam int          ANSWER = 0;
  localparam int          NEVER = 1;
  localparam int          EITHER = 2;

  typedef struct {
    int  channel;
    real clk_phase;
    real fall_ns;
    bit  hold_response;
    bit  control;
  } trial_t;

  // Clocks and resets
  logic    clk = 0;
  logic    ring_clk = 0;
  logic    scan_clk = 0;
  logic    rst_n = 0;
  logic    ring_rst_n = 0;
  real     period_ns = 1.111;
  real     clk_stretch_ns = 0.0;
  int      edge_count = 0;
  realtime ring_rise_time = 0;

  // Cluster outputs
  logic [17:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;
  logic [1:0]   arvalid;
  logic [1:0]   rready;
  logic [8:0]   arid [2];
  logic [47:0]  araddr [2];
  logic [7:0]   arlen [2];
  logic [2:0]   arsize [2];
  logic [1:0]   arburst [2];
  logic [7:0]   sp_valid;
  logic [255:0] sp_data [8];
  logic [31:0]  sp_strb [8];
  logic         iommu_req_valid;
  logic [35:0]  iommu_req_vpn;
  logic [2:0]   iommu_req_chan;
  logic         iommu_rsp_ready;
  logic         iommu_inv_ready;
  logic         iommu_inv_done;

  // Register ring
  logic        ring_in_valid = 0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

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
    .node_id         (NODE),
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
    .iommu_inv_valid (1'b0),
    .iommu_inv_ready (iommu_inv_ready),
    .iommu_inv_vpn   ('0),
    .iommu_inv_all   (1'b0),
    .iommu_inv_done  (iommu_inv_done),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  int errors = 0;

  function automatic void fail(input string text);
    $error("ring edge: %s", text);
    errors++;
  endfunction

  // Core clock. A trial stretches one low phase to set the clk phase at its request edge.
  initial begin
    real high_ns;
    #0.213;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(period_ns - high_ns + clk_stretch_ns);
      clk_stretch_ns = 0.0;
    end
  end

  // Ring clock, counting its rising edges
  initial begin
    #0.371;
    forever begin
      edge_count++;
      ring_rise_time = $realtime;
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
      #(RING_PERIOD / 2);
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

  // End a run that hangs
  initial begin
    longint limit_ns;
    limit_ns = 100000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Ring traffic by ring cycle
  bit [63:0] schedule [int];
  bit        out_valid [int];
  bit [63:0] out_data [int];
  int        pass_cycle [bit [63:0]];
  int        passed_cycle [bit [63:0]];
  int        pass_serial = 0;
  bit        check_known = 0;

  // Requests by tag
  logic [10:0] next_tag = '0;
  bit          tag_write [int];
  int          tag_rule [int];
  string       tag_name [int];
  int          answer_cycle [int];
  bit          answer_error [int];
  logic [31:0] answer_data [int];

  // Trials that showed the reset edge, by fall time in ps
  int          proving_trial [int];

  // Sort a flit out of the node into passed flits and responses
  function automatic void take_flit(input int cycle, input logic [63:0] flit);
    int tag;
    if (pass_cycle.exists(flit)) begin
      if (passed_cycle.exists(flit)) begin
        fail($sformatf("flit %h came out twice", flit));
      end
      passed_cycle[flit] = cycle;
      if (cycle != pass_cycle[flit] + 1) begin
        fail($sformatf("flit %h sent in cycle %0d came out in cycle %0d", flit, pass_cycle[flit], cycle));
      end
      return;
    end

    tag = int'(flit[58:48]);
    if (flit[63:62] < 2 || flit[60:59] != NODE || !tag_rule.exists(tag)) begin
      fail($sformatf("unexpected flit %h in cycle %0d", flit, cycle));
      return;
    end
    if (answer_cycle.exists(tag)) begin
      fail($sformatf("second response to the %s, in cycle %0d", tag_name[tag], cycle));
      return;
    end
    if (flit[63:62] != (tag_write[tag] ? 2'd3 : 2'd2)) begin
      fail($sformatf("response kind %0d to the %s", flit[63:62], tag_name[tag]));
    end
    answer_cycle[tag] = cycle;
    answer_error[tag] = flit[61];
    answer_data[tag] = flit[31:0];
    if (tag_rule[tag] == NEVER) begin
      fail($sformatf("the %s got a response in cycle %0d, although it was lost in the reset", tag_name[tag], cycle));
    end
  endfunction

  // Drive and watch the ring at the falling edge, away from the node's sampling edge.
  // A flit driven in cycle k is sampled at edge k + 1 and a flit passed there is seen in cycle k + 1.
  always @(negedge ring_clk) begin
    int cycle;
    cycle = edge_count;

    // Record the flit out of the last edge
    if (check_known && $isunknown(ring_out_valid)) begin
      fail($sformatf("ring_out_valid unknown in cycle %0d", cycle));
    end
    out_valid[cycle] = ring_out_valid === 1'b1;
    out_data[cycle] = ring_out_data;
    if (ring_out_valid === 1'b1) begin
      take_flit(cycle, ring_out_data);
    end

    // Drive the flit for the next edge
    if (schedule.exists(cycle)) begin
      ring_in_valid = 1;
      ring_in_data = schedule[cycle];
      schedule.delete(cycle);
    end else begin
      ring_in_valid = 0;
      ring_in_data = {$urandom, $urandom};
    end
  end

  function automatic void book(input int cycle, input logic [63:0] flit);
    if (schedule.exists(cycle) || cycle <= edge_count) begin
      fail($sformatf("cycle %0d booked twice or in the past", cycle));
    end
    schedule[cycle] = flit;
  endfunction

  function automatic int request(input int cycle, input bit write, input logic [15:0] address,
                                 input logic [31:0] data, input int rule, input string name);
    int tag;
    tag = int'(next_tag);
    next_tag++;
    tag_write[tag] = write;
    tag_rule[tag] = rule;
    tag_name[tag] = name;
    book(cycle, {write ? 2'd1 : 2'd0, 1'b0, NODE, 11'(tag), address, write ? data : 32'($urandom)});
    return tag;
  endfunction

  // Book a flit for another node, unique by its low word
  function automatic logic [63:0] pass_flit(input int cycle);
    logic [63:0] flit;
    flit = {$urandom, $urandom};
    flit[60:59] = NODE + 2'(1 + pass_serial % 3);
    flit[31:0] = 32'(pass_serial);
    pass_serial++;
    pass_cycle[flit] = cycle;
    book(cycle, flit);
    return flit;
  endfunction

  task automatic wait_edge(input int cycle);
    while (edge_count < cycle) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_answer(input int tag, input int limit);
    int deadline;
    deadline = edge_count + limit;
    while (!answer_cycle.exists(tag) && edge_count < deadline) begin
      @(posedge ring_clk);
    end
  endtask

  // One access in an otherwise quiet ring, with its response checked
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input string name, output bit ok, output logic [31:0] read_data);
    int tag;
    tag = request(edge_count + 2, write, address, data, ANSWER, name);
    wait_answer(tag, RESPONSE_LIMIT);
    ok = answer_cycle.exists(tag) && !answer_error[tag];
    read_data = ok ? answer_data[tag] : 'x;
  endtask

  function automatic logic [15:0] desc0(input int channel);
    return 16'(channel * 'h1000);
  endfunction

  task automatic start_up();
    bit ok;
    logic [31:0] data;

    // Release the ring reset, then the core reset
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (24) @(negedge clk);
    rst_n = 1;
    repeat (8) @(posedge ring_clk);
    check_known = 1;

    // Poll ID until the core registers answer
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(0, REG_ID, '0, "start-up read of ID", ok, data);
      if (ok) begin
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        $display("ring edge: core registers answer, %0d ID reads at start-up", attempt + 1);
        return;
      end
      repeat (4) @(posedge ring_clk);
    end
    fail("core registers still refused 20 reads after start-up");
  endtask

  // Ring reset trial. The pin falls in cycle fall, so the node's reset takes effect at edge
  // fall + 3, where a main trial's write is sampled. A control trial's write is sampled one edge earlier.
  task automatic run_trial(input int number, input trial_t trial);
    string       label;
    logic [31:0] value_a;
    logic [31:0] value_v;
    bit          ok;
    logic [31:0] data;
    int          fall;
    int          reset_edge;
    int          request_edge;
    int          held_tag;
    int          write_tag;
    int          read_tag;
    logic [63:0] before_flit;
    logic [63:0] dropped [$];
    logic [63:0] resumed [$];
    realtime     edge_time;
    real         offset;
    real         phase_ns;
    int          errors_before;
    int          fall_key;

    label = trial.control ? $sformatf("control %0d", number) : $sformatf("trial %0d", number);
    value_a = 32'hA5000000 | 32'(number << 8) | 32'(trial.channel);
    value_v = 32'h5A000000 | 32'(number << 8) | 32'(trial.channel);

    // Write A and check its response
    access(1, desc0(trial.channel), value_a, $sformatf("%s write of A", label), ok, data);
    if (!ok) begin
      fail($sformatf("%s: write of %h to DESC0 of channel %0d got no OK response", label, value_a, trial.channel));
    end

    // Book the flits around the fall
    fall = edge_count + HOLD_CYCLES + 8;
    reset_edge = fall + 3;
    request_edge = trial.control ? reset_edge - 1 : reset_edge;
    held_tag = -1;
    if (trial.hold_response) begin
      held_tag = request(fall - HOLD_CYCLES, 0, REG_ID, '0, trial.control ? EITHER : NEVER,
                         $sformatf("%s held read of ID", label));
      for (int cycle = fall - HOLD_CYCLES + 1; cycle < request_edge - 2; cycle++) begin
        void'(pass_flit(cycle));
      end
    end
    before_flit = pass_flit(request_edge - 2);
    write_tag = request(request_edge - 1, 1, desc0(trial.channel), value_v, trial.control ? EITHER : NEVER,
                        $sformatf("%s write of V", label));
    for (int cycle = request_edge; cycle < fall + LOW_CYCLES; cycle++) begin
      dropped.push_back(pass_flit(cycle));
    end

    // Send flits from the fourth edge after the rise, and the read once the round has ended
    for (int cycle = fall + LOW_CYCLES + 3; cycle < fall + LOW_CYCLES + ROUND_CYCLES; cycle++) begin
      resumed.push_back(pass_flit(cycle));
    end
    read_tag = request(fall + LOW_CYCLES + ROUND_CYCLES, 0, desc0(trial.channel), '0, ANSWER,
                       $sformatf("%s read of DESC0", label));

    $display("ring edge: %s: channel %0d, pin falls %.1f ns into cycle %0d, clk rises %.3f ns after the request edge%s",
             label, trial.channel, trial.fall_ns, fall, trial.clk_phase * period_ns,
             trial.hold_response ? ", with a response waiting in the node" : "");

    // Stretch one clk cycle to put a clk rise at the chosen phase after the request edge
    wait_edge(fall - 4);
    edge_time = ring_rise_time + RING_PERIOD * (request_edge - edge_count);
    @(posedge clk);
    offset = edge_time + trial.clk_phase * period_ns - ($realtime + period_ns);
    clk_stretch_ns = offset - period_ns * $rtoi(offset / period_ns);

    // Pulse the ring reset
    wait_edge(fall);
    #(trial.fall_ns);
    ring_rst_n = 0;
    wait_edge(request_edge);
    edge_time = $realtime;
    @(posedge clk);
    phase_ns = $realtime - edge_time;
    if (phase_ns < trial.clk_phase * period_ns - 0.002 || phase_ns > trial.clk_phase * period_ns + 0.002) begin
      fail($sformatf("%s: clk rose %.3f ns after the request edge, %.3f ns meant", label, phase_ns,
                     trial.clk_phase * period_ns));
    end
    wait_edge(fall + LOW_CYCLES);
    #(trial.fall_ns);
    ring_rst_n = 1;

    // Wait for the read and for any late response to the write
    wait_edge(fall + LOW_CYCLES + ROUND_CYCLES);
    wait_answer(read_tag, RESPONSE_LIMIT);
    wait_edge(request_edge + RESPONSE_LIMIT);

    // Check the edge that the write met
    errors_before = errors;
    if (!out_valid[request_edge - 1] || out_data[request_edge - 1] !== before_flit) begin
      fail($sformatf("%s: the flit sampled at the edge before the request was not passed on (valid %b data %h)",
                     label, out_valid[request_edge - 1], out_data[request_edge - 1]));
    end
    if (trial.control) begin
      if (answer_cycle.exists(held_tag) && answer_cycle[held_tag] == request_edge) begin
        $display("ring edge: %s: the node took the write and sent the waiting response in its slot", label);
      end else begin
        fail($sformatf("%s: the waiting response did not leave in the slot of the write, so the node was not at work at the request edge",
                       label));
      end
    end else if (out_valid[reset_edge]) begin
      fail($sformatf("%s: ring_out_valid is 1 after the request edge, so the reset had not taken effect there", label));
    end
    for (int cycle = reset_edge; cycle <= fall + LOW_CYCLES + 3; cycle++) begin
      if (out_valid[cycle]) begin
        fail($sformatf("%s: ring_out_valid is 1 in cycle %0d, during the reset", label, cycle));
      end
    end
    if (!trial.control) begin
      $display("ring edge: %s: the flit before the request edge passed, and ring_out_valid is 0 from the request edge on%s",
               label, trial.hold_response ? " although a response waits" : "");
    end

    // Tie a trial without a waiting response to one with, whose pin fell at the same point of
    // the ring cycle. Only a waiting response shows that the node would have sent a flit at the
    // request edge, and the reset edge depends on the fall time alone.
    fall_key = $rtoi(trial.fall_ns * 1000.0);
    if (trial.hold_response && !trial.control && errors == errors_before) begin
      proving_trial[fall_key] = number;
    end else if (!trial.hold_response) begin
      if (proving_trial.exists(fall_key)) begin
        $display("ring edge: %s: the reset edge is that of trial %0d, with the same fall time and a response waiting",
                 label, proving_trial[fall_key]);
      end else begin
        fail($sformatf("%s: no earlier trial with a response waiting has shown the reset edge for a fall %.1f ns into the cycle",
                       label, trial.fall_ns));
      end
    end

    // Check the flits sent during and after the reset
    foreach (dropped[i]) begin
      if (passed_cycle.exists(dropped[i])) begin
        fail($sformatf("%s: flit %h sent while ring_rst_n was low came out", label, dropped[i]));
      end
    end
    foreach (resumed[i]) begin
      if (!passed_cycle.exists(resumed[i])) begin
        fail($sformatf("%s: flit %h sent after the reset was not passed on", label, resumed[i]));
      end
    end

    // Check the write and the read-back
    if (!answer_cycle.exists(read_tag)) begin
      fail($sformatf("%s: no response to the read of DESC0 within %0d cycles", label, RESPONSE_LIMIT));
    end else if (answer_error[read_tag]) begin
      fail($sformatf("%s: the read of DESC0 sampled at the first edge %0d ring cycles after ring_rst_n rose got an error",
                     label, ROUND_CYCLES));
    end else if (trial.control) begin
      if (answer_data[read_tag] === value_v) begin
        $display("ring edge: %s: the write sampled one edge before the reset edge ran, and its response was %s",
                 label, answer_cycle.exists(write_tag) ? "sent" : "lost");
      end else if (answer_data[read_tag] === value_a) begin
        $display("ring edge: %s: the write sampled one edge before the reset edge did not run, and its response was %s",
                 label, answer_cycle.exists(write_tag) ? "sent" : "lost");
      end else begin
        fail($sformatf("%s: DESC0 of channel %0d reads %h, neither %h written before nor %h written at the edge",
                       label, trial.channel, answer_data[read_tag], value_a, value_v));
      end
    end else if (answer_data[read_tag] !== value_a) begin
      fail($sformatf("%s: DESC0 of channel %0d reads %h after the reset, %h written before it (the lost write carried %h)",
                     label, trial.channel, answer_data[read_tag], value_a, value_v));
    end else if (!answer_cycle.exists(write_tag)) begin
      $display("ring edge: %s: the write of %h got no response and DESC0 reads %h", label, value_v, value_a);
    end
  endtask

  // Trials by clk phase, channel, fall time and waiting response
  trial_t trials [$] = '{
    '{0, 0.10, 2.5, 1, 0},
    '{3, 0.30, 2.5, 0, 0},
    '{7, 0.50, 1.0, 1, 0},
    '{0, 0.70, 1.0, 0, 0},
    '{3, 0.90, 4.0, 1, 0},
    '{7, 0.20, 4.0, 0, 0},
    '{0, 0.60, 2.5, 1, 0},
    '{7, 0.80, 1.0, 1, 0},
    '{3, 0.40, 4.0, 0, 0},
    '{3, 0.50, 2.5, 1, 1}
  };

  initial begin
    int number;
    number = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("ring edge: clk %.3f ns, ring_clk %.1f ns", period_ns, RING_PERIOD);
    start_up();

    foreach (trials[i]) begin
      if (!trials[i].control) begin
        number++;
      end
      run_trial(trials[i].control ? 1 : number, trials[i]);
    end

    // Watch for late flits
    repeat (100) @(posedge ring_clk);

    $display("ring edge: %0d trials and %0d control run, %0d failed checks", number, trials.size() - number, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
