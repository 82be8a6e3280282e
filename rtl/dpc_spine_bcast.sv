// Spine broadcast from the sequencer to the six tile columns, two stages to every column.
module dpc_spine_bcast #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] issue,
  output logic [WIDTH-1:0] column [6]
);

  logic             spine_clk;
  logic [WIDTH-1:0] west_inner;    // at column 2
  logic [WIDTH-1:0] west_outer;    // at column 1, also feeds column 0
  logic [WIDTH-1:0] west_pad;      // at column 2
  logic [WIDTH-1:0] east_inner;    // at column 3
  logic [WIDTH-1:0] east_outer;    // at column 4, also feeds column 5
  logic [WIDTH-1:0] east_pad;      // at column 3

  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (spine_clk)
  );

  // HOPS ALONG THE SPINE
  // The inner columns pad their tap, so that every column sees the issue
  // exactly two cycles later. The stage that follows sits in the column.
  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      west_inner <= '0;
      west_outer <= '0;
      west_pad   <= '0;
      east_inner <= '0;
      east_outer <= '0;
      east_pad   <= '0;
    end else begin
      west_inner <= issue;
      west_outer <= west_inner;
      west_pad   <= west_inner;
      east_inner <= issue;
      east_outer <= east_inner;
      east_pad   <= east_inner;
    end
  end

  // COLUMN TAPS
  assign column[0] = west_outer;
  assign column[1] = west_outer;
  assign column[2] = west_pad;
  assign column[3] = east_pad;
  assign column[4] = east_outer;
  assign column[5] = east_outer;

endmodule
