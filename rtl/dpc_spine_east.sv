// Output row doses east along the spine to the output streamer, one stage per column.
module dpc_spine_east (
  input  logic         clk,
  input  logic         enable,
  input  logic         scan_mode,
  input  logic [127:0] capture [6],   // doses of the four banks of column k
  output logic [127:0] arrive [6]     // column k, 6 - k cycles later
);

  logic spine_clk;

  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (spine_clk)
  );

  // GROWING BUS
  // The hop at column k carries the doses of columns 0 to k, column 0 lowest.
  logic [127:0] hop0;
  logic [255:0] hop1;
  logic [383:0] hop2;
  logic [511:0] hop3;
  logic [639:0] hop4;
  logic [767:0] hop5;

  always_ff @(posedge spine_clk) begin
    hop0 <= capture[0];
    hop1 <= {capture[1], hop0};
    hop2 <= {capture[2], hop1};
    hop3 <= {capture[3], hop2};
    hop4 <= {capture[4], hop3};
    hop5 <= {capture[5], hop4};
  end

  for (genvar j = 0; j < 6; j++) begin : g_arrive
    assign arrive[j] = hop5[128 * j +: 128];
  end

endmodule
