// Swath row counter with a registered carry from the bank row into the band count.
module dpc_seq_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        step,
  output logic [21:0] value
);

  logic carry;

  // The band count follows one cycle after the bank row wraps. Every reader
  // samples the counter many cycles after its last step.
  always_ff @(posedge clk) begin
    if (clear) begin
      value <= '0;
      carry <= 1'b0;
    end else begin
      carry <= step && value[5:0] == 6'd63;
      if (step)
        value[5:0] <= value[5:0] + 6'd1;
      if (carry)
        value[21:6] <= value[21:6] + 16'd1;
    end
  end

endmodule
