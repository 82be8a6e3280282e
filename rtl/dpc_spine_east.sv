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
  // The hop at column k carries the doses of columns 0 to k.
  for (genvar k = 0; k < 6; k++) begin : g_hop
    logic [127:0] hop [k + 1];

    if (k == 0) begin : g_first
      always_ff @(posedge spine_clk) begin
        hop[0] <= capture[0];
      end
    end else begin : g_next
      always_ff @(posedge spine_clk) begin
        for (int j = 0; j < k; j++) begin
          hop[j] <= g_hop[k - 1].hop[j];
        end
        hop[k] <= capture[k];
      end
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_arrive
    assign arrive[j] = g_hop[5].hop[j];
  end

endmodule
