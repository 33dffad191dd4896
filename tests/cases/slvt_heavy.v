// Netlist with a third of its cells in SLVT
module tdma_case_block (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_inv1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
