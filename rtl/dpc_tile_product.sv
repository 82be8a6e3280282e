// Product of a value and a coefficient given as registered Booth digits.
module dpc_tile_product #(
  parameter int WIDTH = 16,           // value bits
  parameter int OUT = 24              // product bits, taken modulo 2^OUT
) (
  input  logic [14:0]      digits,
  input  logic [WIDTH-1:0] value,
  output logic [OUT-1:0]   product
);

  always_comb begin
    product = '0;
    for (int j = 0; j < 5; j++) begin
      logic [OUT-1:0] row;
      row = ({OUT{digits[j]}} & OUT'(value)) | ({OUT{digits[5+j]}} & OUT'({value, 1'b0}));
      if (digits[10+j])
        row = ~row;
      product = product + (row << (2 * j)) + (OUT'(digits[10+j]) << (2 * j));
    end
  end

endmodule
