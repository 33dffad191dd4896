// Channel partition testbench
`timescale 1ns / 1ps

module tdma_channel_tb;
  import tdma_pkg::*;

  localparam logic [2:0] CHANNEL = 3'd6;

  // Register offsets, in words
  localparam int WORD_PUSH = 8;
  localparam int WORD_STATUS = 9;
  localparam int WORD_RESUME = 10;
  localparam int WORD_LINES = 13;

  logic clk = 0;
  logic rst_n = 0;
  real period_ns = 1.111;

  logic                  ar_valid;
  logic                  ar_ready = 1;
  logic [PA_W-1:6]       ar_addr;
  logic [TAG_W-1:0]      ar_tag;
  logic                  rd_valid = 0;
  logic [TAG_W-1:0]      rd_tag = '0;
  logic                  rd_last = 0;
  logic                  rd_err = 0;
  logic [BEAT_W-1:0]     rd_data = '0;
  logic                  sp_valid;
  logic                  sp_ready = 1;
  logic [BEAT_W-1:0]     sp_data;
  logic [STRB_W-1:0]     sp_strb;
  logic                  tr_req_valid;
  logic                  tr_req_ready = 1;
  logic [VPN_W-1:0]      tr_req_vpn;
  logic                  tr_rsp_valid = 0;
  logic [2:0]            tr_rsp_chan = '0;
  logic [PPN_W-1:0]      tr_rsp_ppn = '0;
  logic                  tr_rsp_huge = 0;
  logic                  tr_rsp_fault = 0;
  logic                  inv_valid = 0;
  logic [VPN_W-1:0]      inv_vpn = '0;
  logic                  inv_all = 0;
  logic                  inv_done;
  logic                  reg_req_valid = 0;
  logic                  reg_req_write = 0;
  logic [11:2]           reg_req_addr = '0;
  logic [REG_DATA_W-1:0] reg_req_wdata = '0;
  logic                  reg_rsp_valid;
  logic                  reg_rsp_err;
  logic [REG_DATA_W-1:0] reg_rsp_rdata;
  logic                  ev_valid;
  logic                  ev_ready = 1;
  logic [1:0]            ev_kind;
  logic [5:0]            ev_desc;
  logic [VA_W-1:0]       ev_va;
  logic                  bist_done;
  logic [2:0]            bist_fail;
  logic                  idle;
  logic [1:0]            scan_out;

  tdma_channel dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .chan_id       (CHANNEL),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_tag        (ar_tag),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .rd_last       (rd_last),
    .rd_err        (rd_err),
    .rd_data       (rd_data),
    .sp_valid      (sp_valid),
    .sp_ready      (sp_ready),
    .sp_data       (sp_data),
    .sp_strb       (sp_strb),
    .tr_req_valid  (tr_req_valid),
    .tr_req_ready  (tr_req_ready),
    .tr_req_vpn    (tr_req_vpn),
    .tr_rsp_valid  (tr_rsp_valid),
    .tr_rsp_chan   (tr_rsp_chan),
    .tr_rsp_ppn    (tr_rsp_ppn),
    .tr_rsp_huge   (tr_rsp_huge),
    .tr_rsp_fault  (tr_rsp_fault),
    .inv_valid     (inv_valid),
    .inv_vpn       (inv_vpn),
    .inv_all       (inv_all),
    .inv_done      (inv_done),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_err   (reg_rsp_err),
    .reg_rsp_rdata (reg_rsp_rdata),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_kind       (ev_kind),
    .ev_desc       (ev_desc),
    .ev_va         (ev_va),
    .bist_run      (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .idle          (idle)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR at %.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%.1f ns] %s", $realtime, message);
  endfunction

  // Drive the clock
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    #0.213;
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(period_ns - high_ns);
    end
  end

  // Stop a run that hangs
  initial begin
    #50000;
    fail("watchdog: run still going after 50 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Register access, answered two cycles after the request
  task automatic reg_access(input bit write, input int word, input logic [31:0] wdata,
                            output bit error, output logic [31:0] rdata);
    @(negedge clk);
    reg_req_valid = 1;
    reg_req_write = write;
    reg_req_addr = 10'(word);
    reg_req_wdata = wdata;
    @(negedge clk);
    reg_req_valid = 0;
    reg_req_addr = $urandom;
    reg_req_wdata = $urandom;
    if (reg_rsp_valid !== 1'b0) begin
      fail($sformatf("register word %0d answered one cycle after the request", word));
    end
    @(negedge clk);
    if (reg_rsp_valid !== 1'b1) begin
      fail($sformatf("register word %0d not answered two cycles after the request", word));
    end
    error = reg_rsp_err;
    rdata = reg_rsp_rdata;
  endtask

  task automatic reg_write(input int word, input logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    reg_access(1, word, wdata, error, rdata);
    if (error) begin
      fail($sformatf("write of %h to register word %0d refused", wdata, word));
    end
  endtask

  // Read every word offset. Mapped registers answer, and every other offset gets an
  // error with read data 0, because a field that is not listed reads 0.
  task automatic read_every_offset();
    bit error;
    logic [31:0] rdata;
    int refused;
    refused = 0;
    for (int word = 0; word < 256; word++) begin
      bit readable;
      readable = word < 8 || word == WORD_STATUS || (word > WORD_RESUME && word <= WORD_LINES);
      reg_access(0, word, '0, error, rdata);
      if (readable && error) begin
        fail($sformatf("read of offset %h refused", 12'(4 * word)));
      end
      if (!readable && !error) begin
        fail($sformatf("read of offset %h answered without an error (data %h)", 12'(4 * word), rdata));
      end
      if (!readable && rdata !== 32'h0) begin
        fail($sformatf("read of offset %h refused with data %h, expected 0", 12'(4 * word), rdata));
      end
      refused += error;
    end
    note($sformatf("registers: %0d of 256 offsets refused, all with data 0", refused));
  endtask

  // Push a descriptor of rows of 64 bytes, or of one longer row
  int unsigned pushes = 0;

  task automatic push_rows(input logic [47:0] base, input int rows, input logic [47:0] stride,
                           input int length = 64);
    logic [255:0] descriptor;
    bit error;
    logic [31:0] rdata;
    descriptor = '0;
    descriptor[47:0] = base;
    descriptor[63:48] = 16'(length - 1);
    descriptor[79:64] = 16'(rows - 1);
    descriptor[159:112] = stride;
    pushes++;
    for (int w = 0; w < 8; w++) begin
      reg_write(w, descriptor[32*w +: 32]);
    end
    reg_access(1, WORD_PUSH, '0, error, rdata);
    if (error) begin
      fail($sformatf("push of the descriptor at %h refused", base));
    end
  endtask

  // Bench IOMMU table and line data
  logic [35:0] page_table [logic [35:0]];
  int translations = 0;

  function automatic logic [BEAT_W-1:0] line_beat(input logic [47:6] line, input int beat);
    return {8{32'(line) ^ 32'(beat * 'h5A5A_0000)}};
  endfunction

  // Answer translations from the table and serve lines until the tile's event.
  // Returns the line addresses requested, in order.
  task automatic serve_tile(input logic [47:0] base, input int lines, output logic [47:6] addresses [$]);
    logic [35:0] answer_vpn [$];
    int answer_due [$];
    logic [47:6] line_address [$];
    logic [TAG_W-1:0] line_tag [$];
    int line_due [$];
    int beat;
    int beats;
    int cycle;
    bit done;
    logic [47:6] beat_line [$];
    addresses.delete();
    beat = 0;
    beats = 0;
    cycle = 0;
    done = 0;
    while (!done && cycle < 2000) begin
      @(negedge clk);
      cycle++;

      // Take requests, beats and the event
      if (tr_req_valid) begin
        translations++;
        answer_vpn.push_back(tr_req_vpn);
        answer_due.push_back(cycle + 3);
      end
      if (ar_valid) begin
        addresses.push_back(ar_addr);
        line_address.push_back(ar_addr);
        line_tag.push_back(ar_tag);
        line_due.push_back(cycle + 4);
        beat_line.push_back(ar_addr);
      end
      if (sp_valid) begin
        if (beat_line.size() == 0) begin
          fail("scratchpad beat with no line requested");
        end else if (sp_strb !== '1 || sp_data !== line_beat(beat_line[0], beats % 2)) begin
          fail($sformatf("scratchpad beat %0d: strb %h data %h", beats, sp_strb, sp_data));
        end
        if (beats % 2 == 1 && beat_line.size() != 0) begin
          void'(beat_line.pop_front());
        end
        beats++;
      end
      if (ev_valid) begin
        if (ev_kind !== EV_DONE || ev_va !== base || beats != 2 * lines) begin
          fail($sformatf("event kind %0d va %h after %0d beats, expected a completion at %h after %0d",
                         ev_kind, ev_va, beats, base, 2 * lines));
        end
        done = 1;
      end

      // Answer one translation and drive one beat a cycle
      tr_rsp_valid = 0;
      if (answer_due.size() != 0 && answer_due[0] <= cycle) begin
        if (!page_table.exists(answer_vpn[0])) begin
          fail($sformatf("translation of unmapped page %h", answer_vpn[0]));
        end
        tr_rsp_valid = 1;
        tr_rsp_chan = CHANNEL;
        tr_rsp_ppn = page_table[answer_vpn[0]];
        tr_rsp_huge = 0;
        tr_rsp_fault = 0;
        void'(answer_vpn.pop_front());
        void'(answer_due.pop_front());
      end
      rd_valid = 0;
      if (line_due.size() != 0 && line_due[0] <= cycle) begin
        rd_valid = 1;
        rd_tag = line_tag[0];
        rd_last = beat;
        rd_err = 0;
        rd_data = line_beat(line_address[0], beat);
        if (beat == 1) begin
          void'(line_address.pop_front());
          void'(line_tag.pop_front());
          void'(line_due.pop_front());
        end
        beat = 1 - beat;
      end
    end
    @(negedge clk);
    tr_rsp_valid = 0;
    rd_valid = 0;
    if (!done) begin
      fail($sformatf("no event for the tile at %h after %0d cycles", base, cycle));
    end
  endtask

  // Wait for the translation request of a page and accept it
  task automatic take_request(input logic [35:0] vpn);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!tr_req_valid && waited < 200);
    if (!tr_req_valid || tr_req_vpn !== vpn) begin
      fail($sformatf("translation request valid %b page %h, expected page %h", tr_req_valid, tr_req_vpn, vpn));
    end
    translations++;
  endtask

  // Send the answer to the outstanding request in the same cycle as an invalidation
  task automatic answer_with_invalidation(input logic [35:0] ppn, input logic [35:0] page);
    repeat (3) @(negedge clk);
    tr_rsp_valid = 1;
    tr_rsp_chan = CHANNEL;
    tr_rsp_ppn = ppn;
    tr_rsp_huge = 0;
    tr_rsp_fault = 0;
    inv_valid = 1;
    inv_vpn = page;
    inv_all = 0;
    @(negedge clk);
    tr_rsp_valid = 0;
    inv_valid = 0;
    inv_vpn = $urandom;
  endtask

  // A response and an invalidation of its own page in one cycle: the response fills its
  // entry and the invalidation removes it, so the line waits for a new translation
  task automatic fill_and_remove(input int round);
    logic [47:0] base;
    logic [35:0] page;
    logic [35:0] old_ppn;
    logic [47:6] addresses [$];
    base = 48'h0000_1234_5000 + (48'(round) << 12);
    page = base[47:12];
    old_ppn = 36'h0_0AB_C000 + 36'(round);
    page_table[page] = 36'h0_0DE_F000 + 36'(round);
    translations = 0;
    push_rows(base, 1, 48'h40);
    take_request(page);
    answer_with_invalidation(old_ppn, page);
    serve_tile(base, 1, addresses);
    if (addresses.size() != 1 || addresses[0] !== {page_table[page], base[11:6]}) begin
      fail($sformatf("line at %h after its page was invalidated with the answer, expected %h from the new translation",
                     addresses.size() ? {addresses[0], 6'h0} : 48'h0, {page_table[page], base[11:0]}));
    end
    if (translations != 2) begin
      fail($sformatf("%0d translations for a page invalidated with its answer, expected 2", translations));
    end
  endtask

  // The same with an invalidation of another page, which leaves the new entry
  task automatic fill_and_keep();
    logic [47:0] base;
    logic [35:0] page;
    logic [47:6] addresses [$];
    base = 48'h0000_2345_6000;
    page = base[47:12];
    page_table[page] = 36'h0_0CA_F000;
    translations = 0;
    push_rows(base, 2, 48'h40);
    take_request(page);
    answer_with_invalidation(page_table[page], page + 36'h100);
    serve_tile(base, 2, addresses);
    foreach (addresses[i]) begin
      if (addresses[i] !== {page_table[page], 6'(i)}) begin
        fail($sformatf("line %0d at %h, expected %h", i, {addresses[i], 6'h0}, {page_table[page], 6'(i), 6'h0}));
      end
    end
    if (addresses.size() != 2 || translations != 1) begin
      fail($sformatf("%0d lines and %0d translations with another page invalidated, expected 2 and 1",
                     addresses.size(), translations));
    end
    note($sformatf("translate: answer kept beside another page's invalidation, %0d translation", translations));
  endtask

  // A skip with a read error landing near it. The row of 8 lines at 0x14F80 has lines 0
  // and 1 on page 0x14 and the rest on unmapped page 0x15. Lines 0 and 1 are held until
  // the fault event has left, then line 0 and beat 0 of line 1 return, and beat 1 of
  // line 1 returns with an error offset cycles after the channel takes the skip. The
  // error must win whatever the offset: line 0 with its data, lines 1 to 7 blank, no
  // request for lines 2 to 7 or page 0x15 after the fault, and a read-error event.
  task automatic skip_error_at(input int offset);
    logic [47:0] base;
    int unsigned index;
    logic [35:0] answer_vpn [$];
    int answer_due [$];
    logic [47:6] line_address [$];
    logic [TAG_W-1:0] line_tag [$];
    int cycle;
    int beats;
    int fault_cycle;
    int skip_cycle;
    int returned;
    bit done;
    logic [31:0] strobe;

    base = 48'h0000_0001_4F80;
    page_table[36'h14] = 36'h8_0014;
    index = pushes % 64;
    push_rows(base, 1, 48'h0, 512);
    cycle = 0;
    beats = 0;
    fault_cycle = -1;
    skip_cycle = -1;
    returned = 0;
    done = 0;
    while (!done && cycle < 2000) begin
      @(negedge clk);
      cycle++;

      // Take requests, beats and events
      if (tr_req_valid) begin
        if (tr_req_vpn !== 36'h14 && tr_req_vpn !== 36'h15) begin
          fail($sformatf("skip: translation of page %h", tr_req_vpn));
        end
        if (tr_req_vpn === 36'h15 && fault_cycle >= 0) begin
          fail($sformatf("skip: page 15 translated again after its fault (offset %0d)", offset));
        end
        answer_vpn.push_back(tr_req_vpn);
        answer_due.push_back(cycle + 3);
      end
      if (ar_valid) begin
        if (line_address.size() >= 2 || ar_addr !== {36'h8_0014, 6'(62 + line_address.size())}) begin
          fail($sformatf("skip: line %h requested (offset %0d), only lines 0 and 1 may be", {ar_addr, 6'h0}, offset));
        end
        line_address.push_back(ar_addr);
        line_tag.push_back(ar_tag);
      end
      if (sp_valid) begin
        strobe = beats < 2 ? '1 : '0;
        if (sp_strb !== strobe || (beats < 2 && sp_data !== line_beat(line_address[0], beats))) begin
          fail($sformatf("skip: beat %0d with an error %0d cycles from the skip: strb %h, expected %h",
                         beats, offset, sp_strb, strobe));
        end
        beats++;
      end
      if (ev_valid && ev_kind === EV_FAULT && fault_cycle < 0) begin
        if (ev_va !== 48'h1_5000 || ev_desc !== 6'(index)) begin
          fail($sformatf("skip: fault event at %h for descriptor %0d", ev_va, ev_desc));
        end
        fault_cycle = cycle;
        skip_cycle = cycle + 20;
      end else if (ev_valid) begin
        if (ev_kind !== EV_RDERR || ev_va !== base || ev_desc !== 6'(index) || beats != 16) begin
          fail($sformatf("skip: event kind %0d va %h after %0d beats with an error %0d cycles from the skip, expected a read error at %h after 16",
                         ev_kind, ev_va, beats, offset, base));
        end
        done = 1;
      end

      // Answer a translation
      tr_rsp_valid = 0;
      if (answer_due.size() != 0 && answer_due[0] <= cycle) begin
        tr_rsp_valid = 1;
        tr_rsp_chan = CHANNEL;
        tr_rsp_ppn = answer_vpn[0] === 36'h14 ? page_table[36'h14] : 36'($urandom);
        tr_rsp_huge = 0;
        tr_rsp_fault = answer_vpn[0] !== 36'h14;
        void'(answer_vpn.pop_front());
        void'(answer_due.pop_front());
      end

      // Write the skip, and check its response two cycles later
      reg_req_valid = cycle == skip_cycle;
      reg_req_write = 1;
      reg_req_addr = 10'(WORD_RESUME);
      reg_req_wdata = {10'h0, 6'(index), 15'h0, 1'b1};
      if (skip_cycle >= 0 && cycle == skip_cycle + 2 && (reg_rsp_valid !== 1'b1 || reg_rsp_err !== 1'b0)) begin
        fail($sformatf("skip: response valid %b error %b to the skip", reg_rsp_valid, reg_rsp_err));
      end

      // Return line 0 and beat 0 of line 1 after the fault, and beat 1 of line 1 with its error
      rd_valid = 0;
      if (fault_cycle >= 0 && line_address.size() == 2 && returned < 3 && cycle > fault_cycle) begin
        rd_valid = 1;
        rd_tag = line_tag[returned / 2];
        rd_last = returned % 2;
        rd_err = 0;
        rd_data = line_beat(line_address[returned / 2], returned % 2);
        returned++;
      end else if (returned == 3 && cycle == skip_cycle + offset) begin
        rd_valid = 1;
        rd_tag = line_tag[1];
        rd_last = 1;
        rd_err = 1;
        rd_data = line_beat(line_address[1], 1);
        returned++;
      end
    end
    @(negedge clk);
    tr_rsp_valid = 0;
    rd_valid = 0;
    rd_err = 0;
    reg_req_valid = 0;
    if (!done || returned != 4) begin
      fail($sformatf("skip: no read-error event with an error %0d cycles from the skip, %0d beats returned", offset, returned));
    end
  endtask

  initial begin
    bit error;
    logic [31:0] rdata;
    note("channel bench, reset");
    repeat (6) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);

    read_every_offset();

    // Meet the invalidation at every micro-TLB entry. Each round fills two entries, so
    // the single fill between the halves moves the second half to the odd entries.
    for (int round = 0; round < 16; round++) begin
      fill_and_remove(round);
    end
    fill_and_keep();
    for (int round = 16; round < 32; round++) begin
      fill_and_remove(round);
    end
    note("translate: 32 answers removed by their invalidations, each page translated again");

    reg_access(0, WORD_STATUS, '0, error, rdata);
    if (error || rdata[10] !== 1'b1 || rdata[6:0] !== 7'd0 || inv_done !== 1'b1) begin
      fail($sformatf("STATUS %h error %0b inv_done %b at the end, expected an idle channel", rdata, error, inv_done));
    end
    reg_access(0, WORD_LINES, '0, error, rdata);
    if (error || rdata !== 32'd34) begin
      fail($sformatf("LINES reads %0d, expected 34", rdata));
    end

    // Read errors from 8 cycles before the skip is taken to 8 cycles after
    for (int offset = -8; offset <= 8; offset++) begin
      skip_error_at(offset);
    end
    note("skip: a read error from 8 cycles before a skip to 8 after it ended the tile as a read error");
    reg_access(0, WORD_STATUS, '0, error, rdata);
    if (error || rdata[10] !== 1'b1 || rdata[9] !== 1'b0 || rdata[6:0] !== 7'd0) begin
      fail($sformatf("STATUS %h error %0b after the skips, expected an idle channel", rdata, error));
    end
    reg_access(0, WORD_LINES, '0, error, rdata);
    if (error || rdata !== 32'd170) begin
      fail($sformatf("LINES reads %0d after the skips, expected 170", rdata));
    end

    note($sformatf("%0d errors", errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
