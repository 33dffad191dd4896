// Line issue
module tdma_ch_line_issue
  import tdma_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [5:0]       len0_low,

  input  logic             head_valid,
  input  logic             head_translated,
  input  logic [20:6]      head_va,
  input  logic [6:0]       head_lines,
  input  logic             head_row_end,
  input  logic             head_tile_last,
  input  logic [PPN_W-1:0] head_ppn,
  input  logic             head_huge,
  output logic             head_pop,

  input  logic             fault_stop,
  input  logic             inv_pending,
  input  logic             stg_room,
  input  logic             stg_error,

  output logic             ar_valid,
  input  logic             ar_ready,
  output logic [PA_W-1:6]  ar_addr,
  output logic [TAG_W-1:0] ar_tag,

  output logic             line_valid,
  output logic [TAG_W-1:0] line_tag,
  output logic [6:0]       line_bytes,
  output logic             line_nofetch,
  output logic             line_last
);

  logic [5:0]       line_index;
  logic [1:0]       wait_count;
  logic [TAG_W-1:0] next_tag;
  logic             issue;
  logic             span_end;
  logic [11:6]      line_offset;
  logic [PA_W-1:6]  line_addr;

  // Admit a line
  // Lines need a translation, unless a read error has turned the rest of
  // the tile into lines without a fetch. A faulted span holds both kinds.
  // The request register must also be empty, which keeps ar_ready out of
  // the issue decision.
  assign issue = head_valid
                 && (head_translated || (stg_error && !fault_stop))
                 && (wait_count == '0)
                 && stg_room
                 && !inv_pending
                 && !ar_valid;

  assign span_end = ({1'b0, line_index} == head_lines - 1'b1);
  assign head_pop = issue && span_end;

  // Form the physical line address
  assign line_offset = head_va[11:6] + line_index;
  assign line_addr = head_huge ? {head_ppn[35:9], head_va[20:12], line_offset}
                               : {head_ppn, line_offset};

  // Pace and count lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_index <= '0;
      wait_count <= '0;
      next_tag <= '0;
    end else begin
      if (issue) begin
        line_index <= span_end ? '0 : line_index + 1'b1;
        wait_count <= 2'd3;
        next_tag <= next_tag + 1'b1;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
    end
  end

  // Drive the request and the staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      line_valid <= issue;
      if (issue) begin
        ar_valid <= !stg_error;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_addr <= '0;
      ar_tag <= '0;
    end else if (issue) begin
      ar_addr <= line_addr;
      ar_tag <= next_tag;
    end
  end

  assign line_tag = ar_tag;

  always_ff @(posedge clk) begin
    if (issue) begin
      line_bytes <= (span_end && head_row_end) ? {1'b0, len0_low} + 1'b1 : 7'd64;
      line_nofetch <= stg_error;
      line_last <= span_end && head_tile_last;
    end
  end

endmodule
