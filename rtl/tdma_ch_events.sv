// Channel events
module tdma_ch_events
  import tdma_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [QIDX_W-1:0] desc_index,
  input  logic [47:6]       desc_base,

  input  logic              fault_post,
  input  logic [47:6]       fault_va,
  output logic              fault_posted,

  input  logic              tile_done,
  input  logic              tile_error,
  input  logic              tile_skip,
  output logic              tile_closed,

  output logic              ev_valid,
  input  logic              ev_ready,
  output logic [1:0]        ev_kind,
  output logic [5:0]        ev_desc,
  output logic [VA_W-1:0]   ev_va
);

  logic done_pending;
  logic done_error;
  logic done_skip;
  logic post_done;

  // Hold the tile's end until the event register is free
  // A fault event that the top has not yet taken can still be in the
  // register when the same tile ends, if software resumed early.
  assign fault_posted = fault_post && !ev_valid;
  assign post_done = done_pending && !ev_valid && !fault_post;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_error <= 1'b0;
      done_skip <= 1'b0;
    end else if (tile_done) begin
      done_pending <= 1'b1;
      done_error <= tile_error;
      done_skip <= tile_skip;
    end else if (post_done) begin
      done_pending <= 1'b0;
    end
  end

  // Load and hold the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_kind <= EV_DONE;
      ev_desc <= '0;
      ev_va <= '0;
    end else if (fault_posted) begin
      ev_valid <= 1'b1;
      ev_kind <= EV_FAULT;
      ev_desc <= desc_index;
      ev_va <= {fault_va, 6'b0};
    end else if (post_done) begin
      ev_valid <= 1'b1;
      ev_kind <= {done_error, done_skip};
      ev_desc <= desc_index;
      ev_va <= {desc_base, 6'b0};
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  // Arm the check once the reset has acted
  // The flag feeds the assertion alone. It starts at 0 so that a run from a
  // random start state is not judged before the first reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a skipped tile always holds the error state too, which the
  // kind bits rely on: 2 for a read error, 3 for a skip without one
  a_skip_with_error: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) done_skip |-> done_error)
    else $error("events: skipped tile without its error state");

  // Close the tile once its event is taken
  assign tile_closed = ev_valid && ev_ready && (ev_kind != EV_FAULT);

endmodule
