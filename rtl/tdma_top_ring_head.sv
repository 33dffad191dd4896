// Register ring head
module tdma_top_ring_head (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_n_pin,
  input  logic [1:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  output logic        core_run,
  input  logic        bus_busy,
  output logic        req_valid,
  output logic [46:0] req_data,
  input  logic        req_pop,
  input  logic        rsp_push,
  input  logic [32:0] rsp_data
);

  // FIFO reset handshake
  //
  // Crossings, each through a two-stage synchronizer:
  //   ring to core: round_req, the request FIFO's Gray write pointer
  //   core to ring: core_want, core_ack, core_ready, the response FIFO's Gray write
  //   pointer, the request FIFO's Gray read pointer
  // FIFO storage is read across the boundary only behind its write pointer.
  //
  // The ring side runs a reset round. It raises round_req, the core side freezes, zeroes
  // its pointers and raises core_ack, and the ring side then holds its own pointers at
  // zero until neither side is in reset and drops round_req. The core side leaves only
  // after round_req has fallen, so by then both sides are at zero. A side zeroes its
  // pointers only while the other is frozen, so no side sees a pointer jump and neither
  // restarts alone. Each side zeroes from the cycle in which it enters its round state,
  // so its pointers have settled a cycle before the other side can see it move on.
  // Each reset is latched (ring_want, core_want) until a round covers it, so a pulse of
  // any length is seen. A ring reset during a round restarts it at RING_REQ or lets it
  // run on, and never ends it early. core_ack falls one core cycle before core_ready
  // rises, so the ring side never takes an old core_ack as a new answer.

  // Step the ring side in Gray order with bit 0 as the round request, so the
  // request reaches its synchronizer straight from a flop and can't glitch.
  typedef enum logic [1:0] {
    RING_IDLE  = 2'b00,
    RING_REQ   = 2'b01,
    RING_ZERO  = 2'b11,
    RING_CLOSE = 2'b10
  } ring_state_t;

  typedef enum logic [3:0] {
    CORE_WAIT  = 4'b0001,
    CORE_ACK   = 4'b0010,
    CORE_LEAVE = 4'b0100,
    CORE_RUN   = 4'b1000
  } core_state_t;

  ring_state_t ring_state;
  logic        ring_want;
  logic        round_req;
  logic        round_req_synced;
  logic        core_want_synced;
  logic        core_ack_synced;
  logic        core_ready_synced;
  logic        ring_zero;
  logic        core_open;
  logic        drop_core;

  core_state_t core_state;
  logic        core_want;
  logic        core_ack;
  logic        core_ready;
  logic        core_zero;

  logic        ring_req_push;
  logic [46:0] ring_req_data;
  logic        ring_rsp_empty;
  logic [32:0] ring_rsp_data;
  logic        ring_rsp_pop;
  logic        core_req_empty;
  logic [2:0]  req_written;
  logic [2:0]  req_read;
  logic [2:0]  req_read_synced;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  rsp_written;
  logic [2:0]  rsp_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core state into the ring clock
  tdma_sync #(.WIDTH(3)) u_core_sync (
    .clk (ring_clk),
    .d   ({core_want, core_ack, core_ready}),
    .q   ({core_want_synced, core_ack_synced, core_ready_synced})
  );

  // Ring side of the round
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_want <= 1'b1;
      if (!core_ack_synced) begin
        ring_state <= RING_REQ;
      end
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_want || core_want_synced) begin
            ring_state <= RING_REQ;
          end
        end
        RING_REQ: begin
          if (core_ack_synced) begin
            ring_state <= RING_ZERO;
          end
        end
        RING_ZERO: begin
          ring_want <= 1'b0;
          if (!core_want_synced) begin
            ring_state <= RING_CLOSE;
          end
        end
        default: begin
          if (!core_ack_synced) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  assign round_req = ring_state[0];
  assign ring_zero = ring_state == RING_ZERO || (ring_state == RING_REQ && core_ack_synced);
  assign drop_core = ring_state == RING_IDLE && (ring_want || core_want_synced);
  assign core_open = ring_state == RING_IDLE && !ring_want && !core_want_synced
                     && core_ready_synced;

  // Ring side into the core clock
  tdma_sync u_round_sync (
    .clk (clk),
    .d   (round_req),
    .q   (round_req_synced)
  );

  // Core side of the round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_WAIT;
      core_want <= 1'b1;
    end else begin
      case (core_state)
        CORE_WAIT: begin
          if (round_req_synced) begin
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          core_want <= 1'b0;
          if (!round_req_synced && !bus_busy) begin
            core_state <= CORE_LEAVE;
          end
        end
        CORE_LEAVE: begin
          core_state <= round_req_synced ? CORE_ACK : CORE_RUN;
        end
        default: begin
          if (round_req_synced) begin
            core_state <= CORE_ACK;
          end
        end
      endcase
    end
  end

  assign core_ack = core_state[1];
  assign core_ready = core_state[3];
  assign core_zero = core_state[1] || round_req_synced;
  assign core_run = core_state[3];

  // Ring node
  tdma_top_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .rst_n_pin      (ring_rst_n_pin),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_open      (core_open),
    .drop_core      (drop_core),
    .req_push       (ring_req_push),
    .req_data       (ring_req_data),
    .req_written    (req_written),
    .req_read       (req_read_synced),
    .rsp_empty      (ring_rsp_empty),
    .rsp_data       (ring_rsp_data),
    .rsp_pop        (ring_rsp_pop)
  );

  // Requests to the core
  tdma_top_async_fifo #(.WIDTH(47)) u_req_fifo (
    .wr_clk     (ring_clk),
    .wr_zero    (ring_zero),
    .wr_en      (ring_req_push),
    .wr_data    (ring_req_data),
    .wr_pointer (req_written),
    .rd_clk     (clk),
    .rd_zero    (core_zero),
    .rd_en      (req_pop),
    .rd_data    (req_data),
    .rd_empty   (core_req_empty),
    .rd_pointer (req_read)
  );

  // Bring the core's read pointer back for the error answers of a reset round
  tdma_sync #(.WIDTH(3)) u_read_sync (
    .clk (ring_clk),
    .d   (req_read),
    .q   (req_read_synced)
  );

  assign req_valid = !core_req_empty && core_run;

  // Responses to the ring
  tdma_top_async_fifo #(.WIDTH(33)) u_rsp_fifo (
    .wr_clk     (clk),
    .wr_zero    (core_zero),
    .wr_en      (rsp_push && core_run),
    .wr_data    (rsp_data),
    .wr_pointer (rsp_written),
    .rd_clk     (ring_clk),
    .rd_zero    (ring_zero),
    .rd_en      (ring_rsp_pop),
    .rd_data    (ring_rsp_data),
    .rd_empty   (ring_rsp_empty),
    .rd_pointer (rsp_read)
  );

  // Handshake rules
  assert property (@(posedge ring_clk) disable iff (ring_rst_n_pin !== 1'b1 || ring_rst_n !== 1'b1) ring_req_push |-> !round_req)
    else $error("ring head: request pushed during a reset round");
  assert property (@(posedge clk) disable iff (rst_n_pin !== 1'b1 || rst_n !== 1'b1) req_pop |-> core_run)
    else $error("ring head: request popped while the core side is frozen");

endmodule
