// Refill target bits from the input assembler east along the spine, one stage per column.
module dpc_spine_refill (
  input  logic         clk,
  input  logic         enable,
  input  logic         scan_mode,
  input  logic [191:0] targets,       // assembler row, column order
  output logic [31:0]  column [6]     // strips 2k and 2k + 1 at column k
);

  logic spine_clk;

  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (spine_clk)
  );

  // SHRINKING BUS
  // The hop at column k carries the bits of columns k to 5 only.
  for (genvar k = 0; k < 6; k++) begin : g_hop
    logic [32 * (6 - k) - 1:0] hop;

    if (k == 0) begin : g_first
      always_ff @(posedge spine_clk) begin
        hop <= targets;
      end
    end else begin : g_next
      always_ff @(posedge spine_clk) begin
        hop <= g_hop[k - 1].hop[32 * (7 - k) - 1:32];
      end
    end

    assign column[k] = hop[31:0];
  end

endmodule
