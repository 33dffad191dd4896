// Staging line table
module tdma_stg_lines (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       issue_valid,
  input  logic [6:0] issue_tag,
  input  logic [5:0] issue_final,
  input  logic       issue_nofetch,
  input  logic       issue_last,

  input  logic       mark_valid,
  input  logic [6:0] mark_tag,
  input  logic       mark_last,
  input  logic       mark_err,

  input  logic [6:0] head_tag,
  input  logic       head_take,
  output logic       look_done,
  output logic       look_blank,
  output logic [5:0] look_final,
  output logic       look_last
);

  logic [127:0] done;
  logic [127:0] blank;
  logic [6:0]   info [128];

  for (genvar t = 0; t < 128; t++) begin : g_line
    logic issue_hit;
    logic mark_hit;
    logic take_hit;
    logic info_clk;
    logic [6:0] info_entry;

    assign issue_hit = issue_valid && issue_tag == 7'(t);
    assign mark_hit = mark_valid && mark_tag == 7'(t);
    assign take_hit = head_take && head_tag == 7'(t);

    // Set done on the second beat or at once for a line that is not fetched
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[t] <= 1'b0;
      end else if (issue_hit) begin
        done[t] <= issue_nofetch;
      end else if (mark_hit && mark_last) begin
        done[t] <= 1'b1;
      end else if (take_hit) begin
        done[t] <= 1'b0;
      end
    end

    // Blank the strobes of a line not fetched or with an error on either beat
    always_ff @(posedge clk) begin
      if (issue_hit) begin
        blank[t] <= issue_nofetch;
      end else if (mark_hit && mark_err) begin
        blank[t] <= 1'b1;
      end
    end

    // Keep the last byte and tile end, loaded once per line
    tdma_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (issue_hit),
      .test_enable (test_mode),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_entry <= {issue_last, issue_final};
    end

    assign info[t] = info_entry;
  end

  // Look up the retire head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_done <= 1'b0;
    end else begin
      look_done <= done[head_tag];
    end
  end

  always_ff @(posedge clk) begin
    look_blank <= blank[head_tag];
    {look_last, look_final} <= info[head_tag];
  end

endmodule
