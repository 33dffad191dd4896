// Request merge stage
module tdma_top_req_stage #(
  parameter int WIDTH = 51
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             up_valid,
  output logic             up_ready,
  input  logic [WIDTH-1:0] up_data,

  input  logic             local_valid,
  output logic             local_ready,
  input  logic [WIDTH-1:0] local_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             prefer_up;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_ready;
  logic             grant_up;
  logic             in_fire;
  logic [WIDTH-1:0] in_data;
  logic             out_free;

  // Arbitrate between the chain and the local channel
  // Readies depend only on the other input's valid and on flops of this stage, so no
  // ready path runs from one stage into the next.
  assign in_ready = !skid_valid;
  assign up_ready = in_ready && !(local_valid && !prefer_up);
  assign local_ready = in_ready && !(up_valid && prefer_up);
  assign grant_up = up_valid && (prefer_up || !local_valid);
  assign in_fire = in_ready && (up_valid || local_valid);
  assign in_data = grant_up ? up_data : local_data;

  // Rotate priority after every grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_up <= 1'b0;
    end else if (in_fire) begin
      prefer_up <= !grant_up;
    end
  end

  // Skid register and output register
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_free && in_fire) begin
      skid_data <= in_data;
    end
  end

endmodule
