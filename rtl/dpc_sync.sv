// Two-flop synchronizer for one level signal.
module dpc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,          // synchronous, from the domain's reset synchronizer
  input  logic async_in,
  output logic sync_out
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1   <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      stage1   <= async_in;
      sync_out <= stage1;
    end
  end

endmodule
