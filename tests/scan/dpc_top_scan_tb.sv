// Scan shift harness: the top's own chains and all tile chains of one dpc_top netlist.
module dpc_top_scan_tb;

  localparam real PERIOD = 5.0;    // shift clock, ns

  logic core_clk;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  // SHIFT MODE
  // apb_clk stays low, so the APB registers shift only if the clock mux gives
  // them core_clk. The resets are held released and every data input is
  // unknown, because a shift must not depend on one.
  logic core_rst_n = 1'b1;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b1;
  logic bm_valid = 1'bx;
  logic [63:0] bm_data = 'x;
  logic bm_ready;
  logic dose_valid;
  logic [63:0] dose_data;
  logic dose_ready = 1'bx;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [191:0] scan_tile_in;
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

  // CHAINS
  logic top_done;
  logic tile_done;
  int top_failures;
  int tile_failures;

  scan_shift_check #(
    .CHAINS (4),
    .PORT   ("scan_out"),
    .TABLE  ("scan_table")
  ) u_top_check (
    .clock     (core_clk),
    .chain_in  (scan_in),
    .chain_out (scan_out),
    .done      (top_done),
    .failures  (top_failures)
  );

  scan_shift_check #(
    .CHAINS (192),
    .PORT   ("scan_tile_out"),
    .TABLE  ("scan_tile_table"),
    .FIRST  (4)
  ) u_tile_check (
    .clock     (core_clk),
    .chain_in  (scan_tile_in),
    .chain_out (scan_tile_out),
    .done      (tile_done),
    .failures  (tile_failures)
  );

  initial begin
    wait (top_done && tile_done);
    if (top_failures + tile_failures == 0)
      $display("SCAN PASS 196 chains");
    else
      $error("SCAN FAIL %0d of 196 chains", top_failures + tile_failures);
    $finish;
  end

endmodule
