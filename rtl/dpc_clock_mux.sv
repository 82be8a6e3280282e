// Clock select for test mode; select is static while the clocks run.
module dpc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;
  logic func_gated_n;
  logic test_gated_n;

  // Kit cells, so that case analysis on the select passes through every gate.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  NAND2x1_ASAP7_75t_L u_func_nand (
    .A (func_clk),
    .B (select_func),
    .Y (func_gated_n)
  );

  NAND2x1_ASAP7_75t_L u_test_nand (
    .A (test_clk),
    .B (select_test),
    .Y (test_gated_n)
  );

  NAND2x1_ASAP7_75t_L u_out_nand (
    .A (func_gated_n),
    .B (test_gated_n),
    .Y (clk_out)
  );

endmodule
