// AXI4 read memory model
`timescale 1ns / 1ps

module tdma_tb_memory
  import tdma_tb_common::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_index,

  input  logic         arvalid,
  output logic         arready,
  input  logic [8:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [8:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [8:0]  id;
    logic [47:0] address;
    longint      accepted;
    longint      due;
    int          beat;
  } line_t;

  typedef struct {
    longint      cycle;
    int          channel;
    logic [6:0]  tag;
    logic [47:0] address;
  } request_record_t;

  // Settings, written by the test
  int latency_min = 20;
  int latency_max = 20;
  int reorder_window = 1;
  int arready_percent = 100;
  bit read_once = 0;

  line_t pending [$];
  longint outstanding [logic [8:0]];
  longint longest_return = 0;

  longint request_cycle [logic [41:0]];
  longint error_cycle [logic [41:0]];
  logic [47:0] sent_address [logic [8:0]];
  bit lines_read [logic [41:0]];
  request_record_t request_log [$];
  longint cycle = 0;
  int reset_cycles = 0;

  // Previous request, for the hold check
  logic        held_valid = 0;
  logic [8:0]  held_id;
  logic [47:0] held_address;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic void insert_line(input line_t line);
    int position;
    position = pending.size();
    while (position > 0 && pending[position - 1].due > line.due) begin
      position--;
    end
    pending.insert(position, line);
  endfunction

  // Pick a ready beat, oldest first within the reorder window
  function automatic int pick_line();
    int ready_count;
    ready_count = 0;
    while (ready_count < pending.size() && ready_count < reorder_window && pending[ready_count].due <= cycle) begin
      ready_count++;
    end
    if (ready_count == 0) begin
      return -1;
    end
    return int'($urandom_range(ready_count - 1, 0));
  endfunction

  // Lines of a channel requested and not yet returned in full
  function automatic int lines_out(input int channel);
    int count;
    count = 0;
    foreach (pending[i]) begin
      if (4 * port_index + int'(pending[i].id[8:7]) == channel) begin
        count++;
      end
    end
    return count;
  endfunction

  // Oldest request still waiting for its last beat
  function automatic longint oldest_accepted();
    longint oldest;
    oldest = cycle + 1;
    foreach (pending[i]) begin
      if (pending[i].accepted < oldest) begin
        oldest = pending[i].accepted;
      end
    end
    return oldest;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // The far side shares the core reset
      pending.delete();
      outstanding.delete();
      held_valid <= 0;
      reset_cycles <= 0;
      arready <= 0;
      rvalid <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;

      // Check a request is held until it is taken
      if (held_valid && (!arvalid || arid !== held_id || araddr !== held_address)) begin
        fail($sformatf("port %0d: request id %h address %h dropped or changed before arready", port_index, held_id, held_address));
      end
      held_valid <= arvalid && !arready;
      held_id <= arid;
      held_address <= araddr;

      // Take a request
      if (arvalid === 1'bx) begin
        fail($sformatf("port %0d: arvalid unknown", port_index));
      end
      if (arvalid && arready) begin
        line_t line;
        request_record_t record;
        if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'd1) begin
          fail($sformatf("port %0d: arlen %h arsize %h arburst %h", port_index, arlen, arsize, arburst));
        end
        if (araddr[5:0] !== 6'h0) begin
          fail($sformatf("port %0d: araddr %h not line aligned", port_index, araddr));
        end
        if (outstanding.exists(arid)) begin
          fail($sformatf("port %0d: id %h reused while outstanding", port_index, arid));
        end
        if (read_once && lines_read.exists(araddr[47:6])) begin
          fail($sformatf("port %0d: line %h read twice", port_index, araddr));
        end
        lines_read[araddr[47:6]] = 1;
        outstanding[arid] = cycle;
        request_cycle[araddr[47:6]] = cycle;
        sent_address[arid] = araddr;
        record.cycle = cycle;
        record.channel = 4 * port_index + int'(arid[8:7]);
        record.tag = arid[6:0];
        record.address = araddr;
        request_log.push_back(record);
        check_line_request(4 * port_index + int'(arid[8:7]), arid[6:0], araddr);
        ar_cycles[4 * port_index + int'(arid[8:7])].push_back(cycle);
        lines_requested[4 * port_index + int'(arid[8:7])]++;
        line.id = arid;
        line.address = araddr;
        line.accepted = cycle;
        line.due = cycle + longint'($urandom_range(latency_max, latency_min));
        line.beat = 0;
        insert_line(line);
      end

      // Note when an error first reaches the cluster
      if (rvalid && rready && rresp != 2'b00 && !error_cycle.exists(sent_address[rid][47:6])) begin
        error_cycle[sent_address[rid][47:6]] = cycle;
      end

      // Free the ID once its last beat is taken
      if (rvalid && rready && rlast) begin
        if (cycle - outstanding[rid] > longest_return) begin
          longest_return = cycle - outstanding[rid];
        end
        outstanding.delete(rid);
      end
      arready <= ($urandom_range(99, 0) < arready_percent);

      // Check rready once the port has opened, at most six cycles after rst_n rises
      if (reset_cycles > 6 && rready !== 1'b1) begin
        fail($sformatf("port %0d: rready low out of reset", port_index));
      end

      // Send a beat, holding it until it is taken
      if (!rvalid || rready) begin
        int chosen;
        chosen = pick_line();
        if (chosen < 0) begin
          rvalid <= 0;
        end else begin
          line_t line;
          line = pending[chosen];
          rvalid <= 1;
          rid <= line.id;
          rdata <= memory_beat(line.address, line.beat);
          rlast <= (line.beat == 1);
          rresp <= 2'b00;
          if (error_lines.exists(line.address[47:6]) && error_lines[line.address[47:6]][line.beat]) begin
            rresp <= 2'b10;
          end
          if (line.beat == 1) begin
            pending.delete(chosen);
          end else begin
            pending[chosen].beat = 1;
          end
        end
      end
    end
  end

endmodule
