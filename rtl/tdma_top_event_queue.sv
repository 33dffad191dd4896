// Fault and completion queue
module tdma_top_event_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        stage_rst_n,
  input  logic              rst_n_pin,
  input  logic              test_mode,

  // Channel events
  input  logic [7:0]        ev_valid,
  output logic [7:0]        ev_ready,
  input  logic [7:0][1:0]   ev_kind,
  input  logic [7:0][5:0]   ev_desc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][47:0]  ev_va,
  /* verilator lint_on UNUSEDSIGNAL */

  // Oldest event and pop
  output logic              head_valid,
  output logic              full,
  output logic [7:0]        head_seq,
  output logic [1:0]        head_kind,
  output logic [2:0]        head_chan,
  output logic [5:0]        head_desc,
  output logic [47:0]       head_va,
  input  logic              pop_valid,
  input  logic [7:0]        pop_seq
);

  // Kind, channel, descriptor and VA[47:6], since an event VA has bits [5:0] at 0
  localparam int ENTRY_W = 53;

  // Grant pipeline eastward
  logic                  decide;
  logic [2:0]            decide_chan;
  logic [7:0]            grant_valid;
  logic [7:0][2:0]       grant_chan;

  // Event words westward
  logic [8:0]              word_return;
  logic [8:0]              word_present;
  logic [8:0][ENTRY_W-1:0] word_data;
  logic [7:0][7:0]         pending;

  // Queue state
  logic [7:0]            outstanding;
  logic [14:0]           schedule;
  logic [15:0]           arrival_busy;
  logic [3:0]            in_flight;
  logic [4:0]            count;
  logic [3:0]            head;
  logic [3:0]            tail;
  logic [2:0]            rr_next;
  logic [7:0]            candidates;
  logic                  room;
  logic                  arrive;
  logic                  write;
  logic                  pop;
  logic [2:0]            arrive_chan;
  logic [ENTRY_W-1:0]    entry_in;
  logic [15:0]           entry_clk;
  logic [ENTRY_W-1:0]    entry [16];

  // Offer a grant at channel c's stage, one register per channel
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!stage_rst_n[c]) begin
        grant_valid[c] <= 1'b0;
        ev_ready[c] <= 1'b0;
      end else if (c == 0) begin
        grant_valid[c] <= decide;
        ev_ready[c] <= decide && decide_chan == 3'd0;
      end else begin
        grant_valid[c] <= grant_valid[c-1];
        ev_ready[c] <= grant_valid[c-1] && grant_chan[c-1] == 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_chan <= {grant_chan[6:0], decide_chan};
  end

  // Carry the granted event and the pending flags westward
  // A grant reaches channel c 1 + c cycles after the decision and its word arrives
  // back at the queue 2 + 2c cycles after it. The stage sends a word even when the
  // channel dropped its event, so the queue always learns that the grant has ended.
  assign word_return[8] = 1'b0;
  assign word_present[8] = 1'b0;
  assign word_data[8] = '0;

  for (genvar c = 0; c < 8; c++) begin : g_word
    always_ff @(posedge clk) begin
      if (!stage_rst_n[c]) begin
        word_return[c] <= 1'b0;
        word_present[c] <= 1'b0;
      end else begin
        word_return[c] <= ev_ready[c] || word_return[c+1];
        word_present[c] <= ev_ready[c] ? ev_valid[c] : word_present[c+1];
      end
    end

    always_ff @(posedge clk) begin
      word_data[c] <= ev_ready[c] ? {ev_kind[c], 3'(c), ev_desc[c], ev_va[c][47:6]} : word_data[c+1];
    end
  end

  // Stage c carries the pending flags of channels c to 7
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int k = c; k < 8; k++) begin
        if (!stage_rst_n[c]) begin
          pending[c][k] <= 1'b0;
        end else if (k == c) begin
          pending[c][k] <= ev_valid[c] && !ev_ready[c];
        end else begin
          pending[c][k] <= pending[c+1][k];
        end
      end
    end
  end

  // Choose the next channel round-robin
  // A channel is offered a grant only when its word would not meet another on the way
  // back, and only while the queue has room for every event already granted.
  assign arrival_busy = {1'b0, schedule};
  assign room = ({1'b0, count} + {2'b0, in_flight}) < 6'd16;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      candidates[c] = pending[0][c] && !outstanding[c] && !arrival_busy[2*c+1];
    end
  end

  always_comb begin
    decide = 1'b0;
    decide_chan = '0;
    for (int k = 0; k < 8; k++) begin
      if (!decide && room && candidates[3'(rr_next + 3'(k))]) begin
        decide = 1'b1;
        decide_chan = 3'(rr_next + 3'(k));
      end
    end
  end

  assign arrive = word_return[0];
  assign arrive_chan = word_data[0][50:48];
  assign write = arrive && word_present[0];
  assign pop = pop_valid && head_valid && pop_seq == head_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_next <= '0;
      outstanding <= '0;
      schedule <= '0;
      in_flight <= '0;
    end else begin
      if (decide) begin
        rr_next <= decide_chan + 3'd1;
      end
      for (int c = 0; c < 8; c++) begin
        if (decide && decide_chan == 3'(c)) begin
          outstanding[c] <= 1'b1;
        end else if (arrive && arrive_chan == 3'(c)) begin
          outstanding[c] <= 1'b0;
        end
      end
      for (int i = 0; i < 15; i++) begin
        schedule[i] <= arrival_busy[i+1] || (decide && {decide_chan, 1'b0} == 4'(i));
      end
      in_flight <= in_flight + {3'd0, decide} - {3'd0, arrive};
    end
  end

  // Queue pointers and sequence number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      head_seq <= '0;
    end else begin
      if (write) begin
        tail <= tail + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
        head_seq <= head_seq + 8'd1;
      end
      count <= count + {4'd0, write} - {4'd0, pop};
    end
  end

  // Entries on gated clocks
  // The reset opens every gate and loads zeros, so the bank is reset without a
  // multiplexer at each flop.
  assign entry_in = rst_n ? word_data[0] : '0;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    tdma_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && tail == 4'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= entry_in;
    end

    assign entry[e] = value;
  end

  // Show the oldest event
  assign head_valid = count != 5'd0;
  assign {head_kind, head_chan, head_desc, head_va[47:6]} = entry[head];
  assign head_va[5:0] = '0;

  // Read the full state from the count's top bit, since the count never
  // goes past 16
  assign full = count[4];

  // Queue bounds
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) write |-> count < 5'd16)
    else $error("event queue: write to a full queue");
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) (ev_ready & word_return[8:1]) == '0)
    else $error("event queue: two event words met on the way west");

endmodule
