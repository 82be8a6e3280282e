// Four-state reset harness: dpc_top from an all-X start, links idle.
module dpc_xcheck_tb;

  localparam real CORE_PERIOD = 0.68;
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 60.0;     // specification minimum
  localparam real APB_RESET_NS = 40.0;      // specification minimum
  localparam real CHECK_NS = 2000.0;

  // CLOCKS
  // The APB phase keeps its edges away from the core edges.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.307;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // IDLE LINKS
  logic core_rst_n = 1'bx;
  logic apb_rst_n = 1'bx;
  logic bm_valid = 1'b0;
  logic [63:0] bm_data = '0;
  logic bm_ready;
  logic dose_valid;
  logic [63:0] dose_data;
  logic dose_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [191:0] scan_tile_in = '0;
  logic [191:0] scan_tile_out;

  dpc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bm_valid      (bm_valid),
    .bm_data       (bm_data),
    .bm_ready      (bm_ready),
    .dose_valid    (dose_valid),
    .dose_data     (dose_data),
    .dose_ready    (dose_ready),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_tile_in  (scan_tile_in),
    .scan_tile_out (scan_tile_out)
  );

  // The tile probes reach the tile ports by bind, so the same harness runs on
  // the RTL and on a netlist whose tile instances have escaped names.
  bind dpc_tile dpc_xcheck_probe u_xcheck_probe (
    .clk      (core_clk),
    .wr_valid (wr_valid)
  );

  // CHECKS
  logic checking = 1'b0;
  int unknowns = 0;
  int samples = 0;
  int tile_samples = 0;

  function automatic void unknown(string name);
    unknowns++;
    if (unknowns <= 20)
      $display("%0.3f ns XCHECK %s is unknown", $realtime, name);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(bm_ready))
        unknown("bm_ready");
      if ($isunknown(dose_valid))
        unknown("dose_valid");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      if ($isunknown(apb_pready))
        unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr");
      if ($isunknown(irq))
        unknown("irq");
    end
  end

  // RESETS
  // Both resets assert before the first clock edge, so the design's own
  // assertions never sample an unknown reset, and last their minimum lengths.
  // Checking starts when both have been released.
  initial begin
    #0.011;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      #(CORE_RESET_NS + 0.013) core_rst_n = 1'b1;
      #(APB_RESET_NS + 0.017) apb_rst_n = 1'b1;
    join
    checking = 1'b1;
    #(CHECK_NS);
    checking = 1'b0;

    if (samples == 0 || tile_samples == 0)
      unknown("the sampling itself");
    if (unknowns == 0) begin
      $display("XCHECK PASS: control outputs known over %0d core cycles, %0d tile samples",
               samples, tile_samples);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", unknowns);
      $error("control outputs unknown after reset");
    end
    $finish(0);
  end

endmodule
