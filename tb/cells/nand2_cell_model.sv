// Behavioural NAND cell for simulations outside sign-off.
module NAND2x1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A & B);

endmodule
