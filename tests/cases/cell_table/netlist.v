// Cell table case netlist
module case_top(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, q1;
  DFFHQNx1_ASAP7_75t_R \u_core.state$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.next$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(y)
  );
  INVx1_ASAP7_75t_R _101_ (
    .A(a),
    .Y(n1)
  );
  AND2x2_ASAP7_75t_R _102_ (
    .A(q1),
    .B(a),
    .Y(n2)
  );
  fakeram_256x128 u_mem (
    .clk(clk)
  );
endmodule
