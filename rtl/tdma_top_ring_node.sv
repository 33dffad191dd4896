// Register ring node
module tdma_top_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic [1:0]  node_id,

  // Ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Core access control
  input  logic        core_open,
  input  logic        drop_core,

  // Request FIFO write side: write, word address, data, and both Gray pointers
  output logic        req_push,
  output logic [46:0] req_data,
  input  logic [2:0]  req_written,
  input  logic [2:0]  req_read,

  // Response FIFO read side: error, read data
  input  logic        rsp_empty,
  input  logic [32:0] rsp_data,
  output logic        rsp_pop
);

  logic [3:0]        order_write;
  logic [3:0][10:0]  order_tag;
  logic [3:0][15:0]  order_addr;
  logic [3:0]        order_core;
  logic [3:0]        order_dropped;
  logic [3:0][2:0]   order_slot;
  logic [2:0]        written;
  logic [2:0]        read;
  logic [3:0]        unread;
  logic [1:0]        order_head;
  logic [1:0]        order_tail;
  logic [2:0]        order_count;
  logic              take;
  logic              accept;
  logic              pass;
  logic              head_valid;
  logic              head_ready;
  logic              send;
  logic              discard;
  logic              remove;
  logic [63:0]       response;

  // Take requests for this node, pass every other flit
  // A request sampled at the edge on which the node's reset takes effect is ignored, as a
  // passing flit is. The ring head's open flag still reads open at that edge, so without
  // the reset term the request would enter the request FIFO and run with no response.
  assign take = ring_in_valid && !ring_in_data[63] && ring_in_data[60:59] == node_id;
  assign accept = take && order_count != 3'd4 && rst_n;
  assign pass = ring_in_valid && !take;

  // Forward core accesses, answer the rest here with an error
  assign req_push = accept && core_open;
  assign req_data = {ring_in_data[62], ring_in_data[47:34], ring_in_data[31:0]};

  // Find core accesses that the core side never took
  // When a core reset starts a round, such an access has had no effect and is answered
  // with an error. One that the core side took may have run, so it is lost with no
  // response and software repeats it. A pop in the very cycle of the reset has no effect,
  // so the slight lag of the read pointer is harmless.
  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  assign written = to_binary(req_written);
  assign read = to_binary(req_read);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      unread[e] = (order_slot[e] - read) < (written - read);
    end
  end

  // Answer in request order
  // Entries whose core access was lost in a FIFO reset are removed without a response.
  assign head_valid = order_count != 3'd0;
  assign discard = head_valid && order_dropped[order_head];
  assign head_ready = head_valid && !order_dropped[order_head]
                      && (!order_core[order_head] || !rsp_empty);
  assign send = head_ready && !pass;
  assign remove = send || discard;
  assign rsp_pop = send && order_core[order_head];

  assign response[63:62] = {1'b1, order_write[order_head]};
  assign response[61] = order_core[order_head] ? rsp_data[32] : 1'b1;
  assign response[60:59] = node_id;
  assign response[58:48] = order_tag[order_head];
  assign response[47:32] = order_addr[order_head];
  assign response[31:0] = order_core[order_head] ? rsp_data[31:0] : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      order_dropped <= '0;
    end else begin
      if (accept) begin
        order_tail <= order_tail + 2'd1;
      end
      if (remove) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + {2'd0, accept} - {2'd0, remove};
      for (int e = 0; e < 4; e++) begin
        if (accept && order_tail == 2'(e)) begin
          order_dropped[e] <= 1'b0;
        end else if (drop_core && order_core[e] && !unread[e]) begin
          order_dropped[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      order_write[order_tail] <= ring_in_data[62];
      order_tag[order_tail] <= ring_in_data[58:48];
      order_addr[order_tail] <= ring_in_data[47:32];
      order_slot[order_tail] <= written;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (accept && order_tail == 2'(e)) begin
        order_core[e] <= core_open;
      end else if (drop_core && unread[e]) begin
        order_core[e] <= 1'b0;
      end
    end
  end

  // Output register, one ring cycle from input to output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= pass || send;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= pass ? ring_in_data : response;
  end

  // Ring rules
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) order_count <= 3'd4)
    else $error("ring node: more than four requests outstanding");
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) !(accept && core_open && drop_core))
    else $error("ring node: core access taken while dropping core accesses");

endmodule
