// Behavioural model of the fakeregfile_128x64 register file macro.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // READ PORT
  // A read of the word written at the same edge returns X. Both clocks come
  // from one pin in every bank, so the write port's inputs are sampled here.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
