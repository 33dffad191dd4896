// Synthesized netlist behind the channel floorplan cases
module tdma_channel (clk, a, y);
  input clk;
  input a;
  output y;
  wire [3:0] q;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(q[1]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(q[2]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(q[3]), .QN(y));
  fakeram7_64x256 u_queue (.clk(clk));
  fakeram_256x128 u_stage_west (.clk(clk));
  fakeram_256x128 u_stage_east (.clk(clk));
endmodule
