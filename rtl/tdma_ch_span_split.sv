// Span splitter
module tdma_ch_span_split (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:6] len0,

  input  logic        row_valid,
  input  logic [47:6] row_va,
  input  logic        row_last,
  output logic        row_take,

  output logic        span_valid,
  input  logic        span_ready,
  output logic [47:6] span_va,
  output logic [6:0]  span_lines,
  output logic        span_row_end,
  output logic        span_tile_last
);

  logic        busy;
  logic [47:6] va;
  logic [10:0] lines_left;
  logic        tile_last_row;
  logic [6:0]  page_room;
  logic        fits;
  logic        push;

  // Cut the span at the row end or the 4 KB boundary
  // The lines left in the page are kept in a register of their own, so the
  // subtraction stays off the path from here into the cursor's step.
  assign fits = (lines_left <= {4'b0, page_room});

  assign span_valid = busy;
  assign span_va = va;
  assign span_lines = fits ? lines_left[6:0] : page_room;
  assign span_row_end = fits;
  assign span_tile_last = fits && tile_last_row;

  assign push = busy && span_ready;
  assign row_take = row_valid && (!busy || (push && fits));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (row_take) begin
      busy <= 1'b1;
    end else if (push && fits) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      va <= row_va;
      page_room <= 7'd64 - {1'b0, row_va[11:6]};
      lines_left <= {1'b0, len0} + 1'b1;
      tile_last_row <= row_last;
    end else if (push && !fits) begin
      va <= {va[47:12] + 1'b1, 6'b0};
      page_room <= 7'd64;
      lines_left <= lines_left - {4'b0, page_room};
    end
  end

endmodule
