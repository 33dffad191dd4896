// Core register bus
module tdma_top_reg_bus
  import tdma_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        stage_rst_n,
  input  logic              rst_n_pin,

  // Ring head FIFOs
  input  logic              core_run,
  input  logic              req_valid,
  input  logic [46:0]       req_data,
  output logic              req_pop,
  output logic              rsp_push,
  output logic [32:0]       rsp_data,
  output logic              bus_busy,

  // Channels
  output logic [7:0]        chan_req_valid,
  output logic [7:0]        chan_req_write,
  output logic [7:0][11:2]  chan_req_addr,
  output logic [7:0][REG_DATA_W-1:0] chan_req_wdata,
  input  logic [7:0]        chan_rsp_valid,
  input  logic [7:0]        chan_rsp_err,
  input  logic [7:0][REG_DATA_W-1:0] chan_rsp_rdata,

  // Top registers
  input  logic              hold_channels,
  input  logic              event_valid,
  input  logic              event_full,
  input  logic [7:0]        event_seq,
  input  logic [1:0]        event_kind,
  input  logic [2:0]        event_chan,
  input  logic [5:0]        event_desc,
  input  logic [47:0]       event_va,
  output logic              event_pop,
  output logic [7:0]        event_pop_seq,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic              bist_running,
  input  logic [23:0]       bist_failed
);

  localparam logic [31:0] ID_VALUE = 32'h7D4A_0100;

  // Channel accesses cross the north channel in two beats each way. The request's
  // first beat is {target, write, offset, wdata[8:0]} and its second wdata[31:9].
  // The response's first beat is {error, rdata[15:0]} and its second rdata[31:16].
  localparam int REQ_BEAT_W = 23;
  localparam int RSP_BEAT_W = 17;

  logic        req_write;
  logic [3:0]  req_target;
  logic [REG_ADDR_W-7:0] req_offset;
  logic [31:0] req_wdata;
  logic        to_channel;
  logic        to_top;
  logic        issue;
  logic        waiting;
  logic        waiting_write;
  logic        req_second;
  logic [REQ_BEAT_W-1:0] req_high;
  logic [7:0]  out_valid;
  logic [7:0][REQ_BEAT_W-1:0] out_beat;
  logic [7:0][REQ_BEAT_W-1:0] out_first;
  logic [8:0]  back_valid;
  logic [8:0][RSP_BEAT_W-1:0] back_beat;
  logic [7:0]  back_second;
  logic [7:0][15:0] back_high;
  logic        rsp_second;
  logic [RSP_BEAT_W-1:0] rsp_first;
  logic        top_err;
  logic [31:0] top_rdata;

  // Decode the oldest request
  assign {req_write, req_target, req_offset} = req_data[46:32];
  assign req_wdata = req_data[31:0];
  assign to_channel = !req_target[3];
  assign to_top = req_target == 4'd8;

  // Take one access at a time, holding channel accesses while BIST starts
  assign issue = req_valid && !waiting && !(to_channel && hold_channels);
  assign req_pop = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (issue && to_channel) begin
      waiting <= 1'b1;
    end else if (rsp_second) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      waiting_write <= req_write;
    end
  end

  assign bus_busy = waiting || rsp_push;

  // Send the second beat in the cycle after the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_second <= 1'b0;
    end else begin
      req_second <= issue && to_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_high <= req_wdata[31:9];
    end
  end

  // Request pipeline eastward, one register at each channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        out_valid[c] <= 1'b0;
      end else if (c == 0) begin
        out_valid[c] <= issue && to_channel;
      end else begin
        out_valid[c] <= out_valid[c-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_second) begin
      out_beat[0] <= req_high;
    end else begin
      out_beat[0] <= {req_target[2:0], req_write, req_offset, req_wdata[8:0]};
    end
    for (int c = 1; c < 8; c++) begin
      out_beat[c] <= out_beat[c-1];
    end
  end

  // Assemble the access at the addressed channel
  // A stage keeps every first beat that passes, and the second beat is then in its
  // pipeline register, so the channel's pins come straight from flops.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        chan_req_valid[c] <= 1'b0;
      end else begin
        chan_req_valid[c] <= out_valid[c] && out_beat[c][22:20] == 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (out_valid[c]) begin
        out_first[c] <= out_beat[c];
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_req
    assign chan_req_write[c] = out_first[c][19];
    assign chan_req_addr[c] = out_first[c][18:9];
    assign chan_req_wdata[c] = {out_beat[c], out_first[c][8:0]};
  end

  // Response pipeline westward, where only the addressed channel answers
  assign back_valid[8] = 1'b0;
  assign back_beat[8] = '0;

  for (genvar c = 0; c < 8; c++) begin : g_rsp
    always_ff @(posedge clk) begin
      if (!stage_rst_n[c]) begin
        back_valid[c] <= 1'b0;
        back_second[c] <= 1'b0;
      end else begin
        back_valid[c] <= chan_rsp_valid[c] || back_valid[c+1];
        back_second[c] <= chan_rsp_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      if (chan_rsp_valid[c]) begin
        back_high[c] <= chan_rsp_rdata[c][31:16];
      end
    end

    always_ff @(posedge clk) begin
      if (chan_rsp_valid[c]) begin
        back_beat[c] <= {chan_rsp_err[c], chan_rsp_rdata[c][15:0]};
      end else if (back_second[c]) begin
        back_beat[c] <= {1'b0, back_high[c]};
      end else begin
        back_beat[c] <= back_beat[c+1];
      end
    end
  end

  // Join the two beats of a channel's answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_second <= 1'b0;
    end else begin
      rsp_second <= back_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid[0]) begin
      rsp_first <= back_beat[0];
    end
  end

  // Top registers
  always_comb begin
    top_err = 1'b0;
    top_rdata = '0;
    event_pop = 1'b0;
    case (req_offset)
      10'd0: begin
        top_err = req_write;
        top_rdata = ID_VALUE;
      end
      10'd1: begin
        top_err = req_write;
        if (event_valid) begin
          top_rdata = {1'b1, 7'd0, event_seq, 1'b0, event_full, event_kind, 1'b0, event_chan, 2'd0, event_desc};
        end
      end
      10'd2: begin
        top_err = req_write;
        if (event_valid) begin
          top_rdata = event_va[31:0];
        end
      end
      10'd3: begin
        top_err = req_write;
        if (event_valid) begin
          top_rdata = {16'd0, event_va[47:32]};
        end
      end
      10'd4: begin
        top_err = !req_write;
        event_pop = issue && to_top && req_write;
      end
      10'd5: begin
        top_err = req_write;
        top_rdata = {bist_failed, 5'd0, bist_running, bist_fail, bist_done};
      end
      default: begin
        top_err = 1'b1;
      end
    endcase
  end

  assign event_pop_seq = req_wdata[7:0];

  // Register every response for the ring head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_push <= 1'b0;
    end else begin
      rsp_push <= (issue && !to_channel) || rsp_second;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_second) begin
      rsp_data <= {rsp_first[16], rsp_first[16] || waiting_write ? 32'd0 : {back_beat[0][15:0], rsp_first[15:0]}};
    end else if (to_top) begin
      rsp_data <= {top_err, top_err || req_write ? 32'd0 : top_rdata};
    end else begin
      rsp_data <= {1'b1, 32'd0};
    end
  end

  // Bus rules
  // Judge them only while the pin is high as well: a gate-level run starts the
  // register copies of the reset at random, and they clear only some cycles
  // after the pin falls.
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) chan_req_valid != '0 |-> $onehot(chan_req_valid))
    else $error("register bus: two channels addressed at once");
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) req_pop |-> core_run)
    else $error("register bus: request taken while the core side is frozen");

endmodule
