// Register ring master
`timescale 1ns / 1ps

module tdma_tb_ring
  import tdma_tb_common::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  node_id,

  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  typedef struct {
    int          id;
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [10:0] tag;
    longint      sent;
    bit          may_lose;
  } request_t;

  // Settings, written by the test
  int max_outstanding = 4;
  int timeout_cycles = 150;
  int passthrough_percent = 5;
  bit loss_allowed = 0;

  request_t to_send [$];
  request_t in_flight [$];
  bit finished [int];
  bit result_error [int];
  bit result_lost [int];
  logic [31:0] result_data [int];
  int next_id = 0;
  logic [10:0] next_tag = '0;
  longint cycle = 0;
  int since_reset = 0;
  int responses = 0;
  int passed_flits = 0;
  int lost = 0;

  // Flits that must come out unchanged one ring cycle after they went in
  bit          stage1_valid = 0;
  logic [63:0] stage1_data;
  bit          stage2_valid = 0;
  logic [63:0] stage2_data;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic int post(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input bit may_lose = 0);
    request_t request;
    request.id = next_id;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.may_lose = may_lose;
    next_id++;
    to_send.push_back(request);
    return request.id;
  endfunction

  function automatic void finish(input request_t request, input bit error, input logic [31:0] data,
                                 input bit was_lost);
    finished[request.id] = 1;
    result_error[request.id] = error;
    result_data[request.id] = data;
    result_lost[request.id] = was_lost;
  endfunction

  function automatic void lose(input request_t request, input string why);
    lost++;
    if (!request.may_lose && !loss_allowed) begin
      fail($sformatf("ring: %s to %h (tag %h) %s", access_name(request.write), request.address, request.tag, why));
    end
    finish(request, 0, '0, 1);
  endfunction

  task automatic wait_result(input int id, output bit error, output logic [31:0] data, output bit was_lost);
    while (!finished.exists(id)) begin
      @(posedge ring_clk);
    end
    error = result_error[id];
    data = result_data[id];
    was_lost = result_lost[id];
    finished.delete(id);
    result_error.delete(id);
    result_data.delete(id);
    result_lost.delete(id);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output bit error, output logic [31:0] data, output bit was_lost);
    int id;
    id = post(write, address, wdata);
    wait_result(id, error, data, was_lost);
  endtask

  function automatic bit idle();
    return to_send.size() == 0 && in_flight.size() == 0;
  endfunction

  // Match a response to the oldest request with its tag
  function automatic void take_response(input logic [63:0] flit);
    int position;
    request_t request;
    position = -1;
    foreach (in_flight[i]) begin
      if (position < 0 && in_flight[i].tag == flit[58:48]) begin
        position = i;
      end
    end
    if (flit[63:62] < 2 || flit[60:59] != node_id || position < 0) begin
      fail($sformatf("ring: unexpected flit %h", flit));
      return;
    end
    for (int i = 0; i < position; i++) begin
      lose(in_flight.pop_front(), "answered out of order or not at all");
    end
    request = in_flight.pop_front();
    if (flit[63:62] != (request.write ? 2'd3 : 2'd2)) begin
      fail($sformatf("ring: response kind %0d to a %s of %h", flit[63:62], access_name(request.write), request.address));
    end
    responses++;
    finish(request, flit[61], flit[31:0], 0);
  endfunction

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;

    if (!ring_rst_n) begin
      // Accesses in flight are lost with no response
      while (in_flight.size() != 0) begin
        request_t request;
        request = in_flight.pop_front();
        lost++;
        finish(request, 0, '0, 1);
      end
      since_reset <= 0;
      stage1_valid = 0;
      stage2_valid = 0;
      ring_in_valid <= 0;
    end else begin
      since_reset <= since_reset + 1;

      // Check the flit coming out
      if (since_reset > 4 && ring_out_valid === 1'bx) begin
        fail("ring: ring_out_valid unknown");
      end
      if (stage2_valid) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== stage2_data) begin
          fail($sformatf("ring: flit %h not passed on (seen valid %b data %h)", stage2_data, ring_out_valid, ring_out_data));
        end else begin
          passed_flits++;
        end
      end else if (ring_out_valid === 1'b1) begin
        take_response(ring_out_data);
      end

      // Time out accesses with no response
      while (in_flight.size() != 0 && cycle - in_flight[0].sent > timeout_cycles) begin
        lose(in_flight.pop_front(), "got no response");
      end

      // Send a request, a flit for another node, or nothing
      stage2_valid = stage1_valid;
      stage2_data = stage1_data;
      stage1_valid = 0;
      if (to_send.size() != 0 && in_flight.size() < max_outstanding) begin
        request_t request;
        request = to_send.pop_front();
        request.tag = next_tag;
        request.sent = cycle;
        next_tag++;
        in_flight.push_back(request);
        ring_in_valid <= 1;
        ring_in_data <= {request.write ? 2'd1 : 2'd0, 1'b0, node_id, request.tag, request.address,
                         request.write ? request.wdata : 32'($urandom)};
      end else if (since_reset > 8 && $urandom_range(99, 0) < passthrough_percent) begin
        logic [63:0] flit;
        flit = {$urandom, $urandom};
        if (flit[63:62] < 2 && flit[60:59] == node_id) begin
          flit[60:59] = node_id + 2'd1;
        end
        stage1_valid = 1;
        stage1_data = flit;
        ring_in_valid <= 1;
        ring_in_data <= flit;
      end else begin
        ring_in_valid <= 0;
        ring_in_data <= {$urandom, $urandom};
      end
    end
  end

endmodule
