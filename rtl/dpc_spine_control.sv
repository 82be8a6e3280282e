// Tile clock enable and reset, registered in each spine column.
module dpc_spine_control (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_en,
  output logic column_clk_en [6],
  output logic column_rst_n [6]
);

  // COLUMN REGISTERS
  // These run on the ungated clock, because the tiles' root gates must be
  // able to reopen from them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      column_rst_n[k]  <= rst_n;
      column_clk_en[k] <= clk_en || !rst_n;
    end
  end

endmodule
