// IOMMU model
`timescale 1ns / 1ps

module tdma_tb_iommu
  import tdma_tb_common::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [35:0] req_vpn,
  input  logic [2:0]  req_chan,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [2:0]  rsp_chan,
  output logic [35:0] rsp_ppn,
  output logic        rsp_huge,
  output logic        rsp_fault,

  output logic        inv_valid,
  input  logic        inv_ready,
  output logic [35:0] inv_vpn,
  output logic        inv_all,
  input  logic        inv_done
);

  typedef struct {
    logic [2:0]  chan;
    logic [35:0] vpn;
    longint      due;
    bit          stale;
    bit          stale_mapped;
    bit          stale_huge;
    logic [35:0] stale_ppn;
  } request_t;

  typedef struct {
    longint      cycle;
    int          channel;
    logic [35:0] vpn;
    bit          fault;
  } record_t;

  // Settings, written by the test
  int latency_min = 8;
  int latency_max = 30;
  int req_ready_percent = 100;

  // One request for this page is answered from the table as it was when the request
  // came, and held until the next invalidation, which goes out in the same cycle
  bit stale_armed = 0;
  logic [35:0] stale_vpn;
  bit stale_waiting = 0;
  int stale_sent = 0;

  request_t pending [$];
  record_t request_log [$];
  record_t answer_log [$];
  bit busy [8];
  longint cycle = 0;
  int reset_cycles = 0;
  int requests = 0;
  int channel_requests [8] = '{default: 0};
  int faults = 0;
  longint last_fault_cycle = -1;

  // Invalidation state
  bit inv_request = 0;
  logic [35:0] inv_request_vpn;
  bit inv_request_all;
  bit inv_pending = 0;
  longint inv_accepted = 0;
  int inv_count = 0;
  int inv_cycles = 0;

  logic        held_valid = 0;
  logic [35:0] held_vpn;
  logic [2:0]  held_chan;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_chan = '0;
    rsp_ppn = '0;
    rsp_huge = 0;
    rsp_fault = 0;
    inv_valid = 0;
    inv_vpn = '0;
    inv_all = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      pending.delete();
      foreach (busy[c]) begin
        busy[c] = 0;
      end
      held_valid <= 0;
      reset_cycles <= 0;
      req_ready <= 0;
      rsp_valid <= 0;
      inv_valid <= 0;
      inv_pending = 0;
    end else begin
      reset_cycles <= reset_cycles + 1;

      // Check a request is held until it is taken
      if (held_valid && (!req_valid || req_vpn !== held_vpn || req_chan !== held_chan)) begin
        fail($sformatf("iommu: request of channel %0d page %h dropped or changed before ready", held_chan, held_vpn));
      end
      held_valid <= req_valid && !req_ready;
      held_vpn <= req_vpn;
      held_chan <= req_chan;
      if (req_valid === 1'bx) begin
        fail("iommu: req_valid unknown");
      end

      // Take a request
      if (req_valid && req_ready) begin
        request_t request;
        record_t record;
        if (busy[req_chan]) begin
          fail($sformatf("iommu: second request outstanding from channel %0d", req_chan));
        end
        busy[req_chan] = 1;
        request.chan = req_chan;
        request.vpn = req_vpn;
        request.due = cycle + longint'($urandom_range(latency_max, latency_min));
        request.stale = stale_armed && req_vpn == stale_vpn;
        if (request.stale) begin
          request.stale_mapped = lookup(req_vpn, request.stale_ppn, request.stale_huge);
          stale_armed = 0;
          stale_waiting = 1;
        end
        pending.push_back(request);
        record.cycle = cycle;
        record.channel = int'(req_chan);
        record.vpn = req_vpn;
        record.fault = 0;
        request_log.push_back(record);
        requests++;
        channel_requests[req_chan]++;
      end
      req_ready <= ($urandom_range(99, 0) < req_ready_percent);

      // The ports open at most six cycles after rst_n rises
      if (reset_cycles > 6 && rsp_ready !== 1'b1) begin
        fail("iommu: rsp_ready low out of reset");
      end
      if (reset_cycles > 6 && !inv_pending && !inv_valid && inv_ready !== 1'b1) begin
        fail("iommu: inv_ready low with no invalidation pending");
      end

      // Note when a fault answer is taken
      if (rsp_valid && rsp_ready && rsp_fault) begin
        last_fault_cycle = cycle;
      end

      // Answer from the table as it is now, so a remap before an invalidation is seen
      if (!rsp_valid || rsp_ready) begin
        int chosen;
        bit inv_launch;
        chosen = -1;
        inv_launch = inv_request && !inv_valid && !inv_pending && inv_ready;
        foreach (pending[i]) begin
          if (chosen < 0 && pending[i].stale && inv_launch) begin
            chosen = i;
          end
        end
        foreach (pending[i]) begin
          if (chosen < 0 && !pending[i].stale && pending[i].due <= cycle) begin
            chosen = i;
          end
        end
        if (chosen < 0) begin
          rsp_valid <= 0;
        end else begin
          logic [35:0] ppn;
          bit huge;
          bit mapped;
          request_t request;
          record_t record;
          request = pending[chosen];
          pending.delete(chosen);
          busy[request.chan] = 0;
          mapped = lookup(request.vpn, ppn, huge);
          if (request.stale) begin
            mapped = request.stale_mapped;
            ppn = request.stale_ppn;
            huge = request.stale_huge;
            stale_waiting = 0;
            stale_sent++;
          end
          record.cycle = cycle;
          record.channel = int'(request.chan);
          record.vpn = request.vpn;
          record.fault = !mapped;
          answer_log.push_back(record);
          rsp_valid <= 1;
          rsp_chan <= request.chan;
          rsp_fault <= !mapped;
          rsp_huge <= mapped && huge;
          // Fill the bits that the cluster must ignore with noise
          if (!mapped) begin
            rsp_ppn <= {$urandom, $urandom};
            faults++;
          end else if (huge) begin
            rsp_ppn <= {ppn[35:9], 9'($urandom)};
          end else begin
            rsp_ppn <= ppn;
          end
        end
      end

      // Run the invalidation handshake
      if (inv_done === 1'bx || inv_ready === 1'bx) begin
        fail("iommu: inv_done or inv_ready unknown");
      end else if (inv_pending) begin
        if (inv_done) begin
          inv_pending = 0;
          inv_cycles = int'(cycle - inv_accepted);
          inv_count++;
        end else if (inv_ready) begin
          fail("iommu: inv_ready high while an invalidation is pending");
        end
      end else if (inv_done && reset_cycles > 6) begin
        fail("iommu: inv_done with no invalidation pending");
      end
      if (inv_valid && inv_ready) begin
        inv_valid <= 0;
        inv_vpn <= {$urandom, $urandom};
        inv_all <= 0;
        inv_pending = 1;
        inv_accepted = cycle;
      end else if (inv_request && !inv_valid && !inv_pending && inv_ready) begin
        inv_valid <= 1;
        inv_vpn <= inv_request_vpn;
        inv_all <= inv_request_all;
        inv_request = 0;
      end
    end
  end

  // Send one invalidation and wait for its done pulse
  task automatic invalidate(input logic [35:0] vpn, input bit all, output int cycles);
    int count;
    longint start;
    count = inv_count;
    start = cycle;
    inv_request_vpn = vpn;
    inv_request_all = all;
    inv_request = 1;
    while (inv_count == count) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("iommu: no inv_done within 20000 cycles");
        break;
      end
    end
    cycles = inv_cycles;
  endtask

endmodule
