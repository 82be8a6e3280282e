// Watches one tile's write strobe for unknowns while the harness checks.
module dpc_xcheck_probe (
  input logic clk,
  input logic wr_valid
);

  always @(negedge clk) begin
    if (dpc_xcheck_tb.checking) begin
      dpc_xcheck_tb.tile_samples++;
      if ($isunknown(wr_valid))
        dpc_xcheck_tb.unknown($sformatf("wr_valid of %m"));
    end
  end

endmodule
