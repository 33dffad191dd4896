// Translate-ahead queue
module tdma_ch_translate
  import tdma_pkg::*;
#(
  parameter int UTLB_ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [2:0]       chan_id,

  input  logic             span_valid,
  output logic             span_ready,
  input  logic [47:6]      span_va,
  input  logic [6:0]       span_lines,
  input  logic             span_row_end,
  input  logic             span_tile_last,

  output logic             head_valid,
  output logic             head_translated,
  output logic [20:6]      head_va,
  output logic [6:0]       head_lines,
  output logic             head_row_end,
  output logic             head_tile_last,
  output logic [PPN_W-1:0] head_ppn,
  output logic             head_huge,
  input  logic             head_pop,

  output logic             tr_req_valid,
  input  logic             tr_req_ready,
  output logic [VPN_W-1:0] tr_req_vpn,
  input  logic             tr_rsp_valid,
  input  logic [2:0]       tr_rsp_chan,
  input  logic [PPN_W-1:0] tr_rsp_ppn,
  input  logic             tr_rsp_huge,
  input  logic             tr_rsp_fault,

  input  logic             inv_valid,
  input  logic [VPN_W-1:0] inv_vpn,
  input  logic             inv_all,
  output logic             inv_pending,

  input  logic             stg_error,
  input  logic             stg_empty,

  output logic             fault_stop,
  output logic             fault_post,
  output logic [47:6]      fault_va,
  input  logic             fault_posted,
  output logic             fault_waiting,
  input  logic             resume
);

  localparam int SLOTS = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    RESULT,
    REQUEST,
    WAIT,
    FAULT,
    STOPPED
  } state_t;

  state_t           state;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic [2:0]       translated;
  logic [1:0]       next;
  logic             stale;
  logic [VPN_W-1:0] lookup_vpn;

  logic [47:6]      slot_va [SLOTS];
  logic [6:0]       slot_lines [SLOTS];
  logic             slot_row_end [SLOTS];
  logic             slot_tile_last [SLOTS];
  logic [PPN_W-1:0] slot_ppn [SLOTS];
  logic             slot_huge [SLOTS];

  logic             push;
  logic             start_lookup;
  logic             discard;
  logic             translate_done;

  logic             rsp_valid;
  logic [PPN_W-1:0] rsp_ppn;
  logic             rsp_huge;
  logic             rsp_fault;
  logic             inv;
  logic             inv_all_q;

  logic             hit;
  logic [PPN_W-1:0] hit_ppn;
  logic             hit_huge;

  logic [1:0]       settle;

  // Register the IOMMU side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      inv <= 1'b0;
    end else begin
      rsp_valid <= tr_rsp_valid && (tr_rsp_chan == chan_id);
      inv <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tr_rsp_valid) begin
      rsp_ppn <= tr_rsp_ppn;
      rsp_huge <= tr_rsp_huge;
      rsp_fault <= tr_rsp_fault;
    end
    if (inv_valid) begin
      inv_all_q <= inv_all;
    end
  end

  // Store the spans
  assign span_ready = (count != 3'(SLOTS));
  assign push = span_valid && span_ready;
  assign next = head + translated[1:0];

  always_ff @(posedge clk) begin
    if (push) begin
      slot_va[tail] <= span_va;
      slot_lines[tail] <= span_lines;
      slot_row_end[tail] <= span_row_end;
      slot_tile_last[tail] <= span_tile_last;
    end
    if (translate_done) begin
      slot_ppn[next] <= hit_ppn;
      slot_huge[next] <= hit_huge;
    end
  end

  assign head_valid = (count != '0);
  assign head_translated = (translated != '0);
  assign head_va = slot_va[head][20:6];
  assign head_lines = slot_lines[head];
  assign head_row_end = slot_row_end[head];
  assign head_tile_last = slot_tile_last[head];
  assign head_ppn = slot_ppn[head];
  assign head_huge = slot_huge[head];

  // Look up in order
  // A lookup is dropped when an invalidation or a read error overlaps it,
  // because its result may come from removed entries or belong to a span
  // that has already left as a line without a fetch.
  assign discard = inv || stg_error;
  assign start_lookup = (state == IDLE) && !discard && (translated != count);
  assign translate_done = (state == RESULT) && !discard && hit;

  // Load the page to compare
  // An invalidation takes the micro-TLB comparators for one cycle. Its page
  // goes into the same register, which keeps a select out of the compare
  // path, and any lookup that it overlaps is discarded.
  always_ff @(posedge clk) begin
    if (inv_valid) begin
      lookup_vpn <= inv_vpn;
    end else if (start_lookup) begin
      lookup_vpn <= slot_va[next][47:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      head <= '0;
      tail <= '0;
      count <= '0;
      translated <= '0;
      stale <= 1'b0;
      tr_req_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (head_pop) begin
        head <= head + 1'b1;
      end
      count <= count + {2'b0, push} - {2'b0, head_pop};

      if (inv) begin
        translated <= '0;
      end else begin
        translated <= translated + {2'b0, translate_done} - {2'b0, head_pop && head_translated};
      end

      case (state)
        IDLE: begin
          if (start_lookup) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= discard ? IDLE : RESULT;
        end
        RESULT: begin
          if (discard || hit) begin
            state <= IDLE;
          end else begin
            state <= REQUEST;
            tr_req_valid <= 1'b1;
          end
        end
        REQUEST: begin
          if (tr_req_ready) begin
            state <= WAIT;
            tr_req_valid <= 1'b0;
          end
        end
        WAIT: begin
          if (rsp_valid) begin
            stale <= 1'b0;
            if (rsp_fault && !stale && !discard) begin
              state <= FAULT;
            end else begin
              state <= IDLE;
            end
          end
        end
        FAULT: begin
          if (fault_posted) begin
            state <= STOPPED;
          end
        end
        STOPPED: begin
          if (resume) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Distrust the answer to a request that an invalidation or a read
      // error overtook, because its span may be gone or looked up again.
      if (discard && (state == REQUEST || (state == WAIT && !rsp_valid))) begin
        stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESULT && !hit) begin
      tr_req_vpn <= lookup_vpn;
    end
  end

  tdma_ch_utlb #(
    .ENTRIES (UTLB_ENTRIES)
  ) u_utlb (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .lookup_vpn (lookup_vpn),
    .hit        (hit),
    .hit_ppn    (hit_ppn),
    .hit_huge   (hit_huge),
    .fill       (rsp_valid && !rsp_fault),
    .fill_vpn   (tr_req_vpn),
    .fill_ppn   (rsp_ppn),
    .fill_huge  (rsp_huge),
    .inv        (inv),
    .inv_all    (inv_all_q)
  );

  // Post faults
  assign fault_stop = (state == FAULT) || (state == STOPPED);
  assign fault_post = (state == FAULT);

  // Hold the faulting address
  // An invalidation during the fault moves the lookup back to the head, so
  // the address is kept apart from the span slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_va <= '0;
    end else if (state == WAIT && rsp_valid && rsp_fault && !stale && !discard) begin
      fault_va <= slot_va[next];
    end
  end
  assign fault_waiting = (state == STOPPED);

  // Wait out an invalidation
  // The channel stops issuing in the cycle after inv_valid. The last line
  // issued before that can take three cycles to show in stg_empty, so the
  // wait for stg_empty starts only after that settle time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
      settle <= '0;
    end else if (inv_valid) begin
      inv_pending <= 1'b1;
      settle <= '0;
    end else if (inv_pending) begin
      if (settle != 2'd3) begin
        settle <= settle + 1'b1;
      end else if (stg_empty) begin
        inv_pending <= 1'b0;
      end
    end
  end

endmodule
