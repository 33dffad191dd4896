// Netlist with a fifth of its cells in SLVT, one level down
module tdma_case_leaf (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv3 (.A(n3), .Y(y));
endmodule

module tdma_case_block (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  tdma_case_leaf u_leaf (.a(a), .y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(y));
  fakeram_256x128 u_mem (.clk(clk));
endmodule
