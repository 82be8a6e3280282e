// Pending dose update of one pixel, clamped to the dose range.
module dpc_tile_update (
  input  logic [15:0] pixel,
  input  logic [5:0]  gain,
  output logic [7:0]  dose
);

  logic signed [6:0]  residue;
  logic signed [13:0] product;
  logic signed [13:0] rounded;
  logic signed [9:0]  correction;
  logic signed [10:0] sum;

  assign residue = pixel[14:8];
  assign product = $signed({1'b0, gain}) * residue;
  assign rounded = product + 14'sd8;
  assign correction = rounded[13:4];
  assign sum = $signed({3'b000, pixel[7:0]}) + correction;

  // CLAMP
  always_comb begin
    if (sum[10])
      dose = 8'd0;
    else if (sum[9:8] != 2'b00)
      dose = 8'd255;
    else
      dose = sum[7:0];
  end

endmodule
