// Netlist with a cell of no known flavour
module tdma_case_block (a, y);
  input a;
  output y;
  INVx1_OTHER_KIT u_inv0 (.A(a), .Y(y));
endmodule
