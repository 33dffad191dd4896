// Translation merge stage
module tdma_top_tr_stage #(
  parameter int WIDTH = 39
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

  // One entry is enough: each channel has at most one request outstanding, so the
  // chain never carries more than eight, and a stage that takes a request only while
  // empty keeps every ready local to its stage.

  logic prefer_up;
  logic empty;
  logic grant_up;
  logic in_fire;

  // Arbitrate between the chain and the local channel
  assign empty = !out_valid;
  assign up_ready = empty && !(local_valid && !prefer_up);
  assign local_ready = empty && !(up_valid && prefer_up);
  assign grant_up = up_valid && (prefer_up || !local_valid);
  assign in_fire = empty && (up_valid || local_valid);

  // Rotate priority after every grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_up <= 1'b0;
    end else if (in_fire) begin
      prefer_up <= !grant_up;
    end
  end

  // Hold the request until the next stage takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_fire) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      out_data <= grant_up ? up_data : local_data;
    end
  end

endmodule
