// Four-entry asynchronous FIFO
module tdma_top_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_zero,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [2:0]       wr_pointer,

  input  logic             rd_clk,
  input  logic             rd_zero,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic [2:0]       rd_pointer
);

  // The writer never checks for a full FIFO: the ring node holds at most four
  // requests, each with at most one entry in either FIFO. Only the write pointer is
  // synchronized here. Both Gray pointers are also brought out for the reset round.

  logic [3:0][WIDTH-1:0] storage;
  logic [2:0]            wr_gray;
  logic [2:0]            rd_gray;
  logic [2:0]            wr_gray_synced;
  logic [2:0]            wr_bin;
  logic [2:0]            rd_bin;

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Write side
  assign wr_bin = to_binary(wr_gray);

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_gray <= to_gray(wr_bin + 3'd1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_bin[1:0]] <= wr_data;
    end
  end

  // Read side
  tdma_sync #(.WIDTH(3)) u_wr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  assign wr_pointer = wr_gray;
  assign rd_pointer = rd_gray;
  assign rd_bin = to_binary(rd_gray);
  assign rd_empty = rd_gray == wr_gray_synced;
  assign rd_data = storage[rd_bin[1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_gray <= to_gray(rd_bin + 3'd1);
    end
  end

endmodule
