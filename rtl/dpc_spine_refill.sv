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
  // The hop at column k carries the bits of columns k to 5 only. Each hop is
  // its own register, with no reference into another generate block.
  logic [191:0] hop0;
  logic [159:0] hop1;
  logic [127:0] hop2;
  logic [95:0]  hop3;
  logic [63:0]  hop4;
  logic [31:0]  hop5;

  always_ff @(posedge spine_clk) begin
    hop0 <= targets;
    hop1 <= hop0[191:32];
    hop2 <= hop1[159:32];
    hop3 <= hop2[127:32];
    hop4 <= hop3[95:32];
    hop5 <= hop4[63:32];
  end

  assign column[0] = hop0[31:0];
  assign column[1] = hop1[31:0];
  assign column[2] = hop2[31:0];
  assign column[3] = hop3[31:0];
  assign column[4] = hop4[31:0];
  assign column[5] = hop5[31:0];

endmodule
