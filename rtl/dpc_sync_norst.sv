// Two-flop synchronizer without reset, for status that a reset must not clear.
module dpc_sync_norst (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1   <= async_in;
    sync_out <= stage1;
  end

endmodule
