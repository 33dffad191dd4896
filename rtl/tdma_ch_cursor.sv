// Row cursor
module tdma_ch_cursor
  import tdma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_load,
  input  logic [47:6] base,
  input  logic [15:0] count1,
  input  logic [15:0] count2,
  input  logic [15:0] count3,
  input  logic [47:6] stride1,
  input  logic [47:6] stride2,
  input  logic [47:6] stride3,

  output logic        row_valid,
  output logic [47:6] row_va,
  output logic        row_last,
  input  logic        row_take
);

  logic [47:6] plane_va;
  logic [47:6] cube_va;
  logic [15:0] left1;
  logic [15:0] left2;
  logic [15:0] left3;
  logic        last1;
  logic        last2;
  logic        last3;
  logic [47:6] step_start;
  logic [47:6] step_stride;
  logic [47:6] step_va;

  // Select the start and stride of the step
  // The selects come straight from the registered last flags, which keeps
  // the one-cycle path to a 3-to-1 select and one 42-bit add.
  always_comb begin
    if (!last1) begin
      step_start = row_va;
      step_stride = stride1;
    end else if (!last2) begin
      step_start = plane_va;
      step_stride = stride2;
    end else begin
      step_start = cube_va;
      step_stride = stride3;
    end
  end

  assign step_va = step_start + step_stride;

  assign row_last = last1 && last2 && last3;

  // Step through the rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (desc_load) begin
      row_valid <= 1'b1;
    end else if (row_take && row_last) begin
      row_valid <= 1'b0;
    end
  end

  // Count the indices down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left1 <= '0;
      left2 <= '0;
      left3 <= '0;
      last1 <= 1'b0;
      last2 <= 1'b0;
      last3 <= 1'b0;
    end else if (desc_load) begin
      left1 <= count1;
      left2 <= count2;
      left3 <= count3;
      last1 <= (count1 == '0);
      last2 <= (count2 == '0);
      last3 <= (count3 == '0);
    end else if (row_take && !row_last) begin
      if (!last1) begin
        left1 <= left1 - 1'b1;
        last1 <= (left1 == 16'd1);
      end else begin
        left1 <= count1;
        last1 <= (count1 == '0);
        if (!last2) begin
          left2 <= left2 - 1'b1;
          last2 <= (left2 == 16'd1);
        end else begin
          left2 <= count2;
          last2 <= (count2 == '0);
          left3 <= left3 - 1'b1;
          last3 <= (left3 == 16'd1);
        end
      end
    end
  end

  // Move the row, plane and cube starts
  always_ff @(posedge clk) begin
    if (desc_load) begin
      row_va <= base;
      plane_va <= base;
      cube_va <= base;
    end else if (row_take && !row_last) begin
      row_va <= step_va;
      if (last1) begin
        plane_va <= step_va;
      end
      if (last1 && last2) begin
        cube_va <= step_va;
      end
    end
  end

endmodule
