// Port valid and ready gate
module tdma_port_gate #(
  parameter int WIDTH = 1
) (
  input  logic             rst_n_pin,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Force low straight from the pin, ahead of the synchronized reset
  assign q = d & {WIDTH{rst_n_pin}};

endmodule
