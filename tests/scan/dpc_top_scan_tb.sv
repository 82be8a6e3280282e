// Scan shift harness: the top's own chains and all tile chains of one dpc_top netlist.
module dpc_top_scan_tb;

  localparam real PERIOD = 5.0;    // shift clock, ns

  logic core_clk;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  // SHIFT MODE
  // apb_clk stays low in the shift, so the APB registers shift only if the
  // clock mux gives them core_clk. The resets are released and every data
  // input is unknown, because a shift must not depend on one.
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
  logic shift_start = 1'b0;

  // IDLE BEFORE THE SHIFT
  // With +idle_ns the design first runs in func mode: both resets, then idle
  // with the links quiet, so that every clock gate's own enable has fallen.
  // Only scan_mode can then open the gates for the shift.
  real idle_ns = 0.0;
  bit idle_failed = 1'b0;

  initial begin
    if ($value$plusargs("idle_ns=%f", idle_ns)) begin
      scan_en = 1'b0;
      scan_mode = 1'b0;
      bm_valid = 1'b0;
      bm_data = '0;
      dose_ready = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
      fork
        begin
          #1.3;
          repeat (2 * int'((idle_ns + 100.0) / 10.0)) #5.0 apb_clk = ~apb_clk;
          apb_clk = 1'b0;
        end
        begin
          #0.7;
          core_rst_n = 1'b0;
          apb_rst_n = 1'b0;
          #60.0;
          core_rst_n = 1'b1;
          apb_rst_n = 1'b1;
          #(idle_ns);
        end
      join
      if (bm_ready !== 1'b0 || dose_valid !== 1'b0 || irq !== 1'b0) begin
        idle_failed = 1'b1;
        $display("SCAN idle FAIL: bm_ready %b, dose_valid %b, irq %b before the shift", bm_ready, dose_valid, irq);
      end
      $display("SCAN idle for %0.1f ns after the resets in func mode", idle_ns);

      @(negedge core_clk);
      bm_valid = 1'bx;
      bm_data = 'x;
      dose_ready = 1'bx;
      apb_psel = 1'bx;
      apb_penable = 1'bx;
      apb_pwrite = 1'bx;
      apb_paddr = 'x;
      apb_pwdata = 'x;
      scan_mode = 1'b1;
      scan_en = 1'b1;
      repeat (2) @(negedge core_clk);
    end
    shift_start = 1'b1;
  end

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
    .start     (shift_start),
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
    .start     (shift_start),
    .chain_in  (scan_tile_in),
    .chain_out (scan_tile_out),
    .done      (tile_done),
    .failures  (tile_failures)
  );

  initial begin
    wait (top_done && tile_done);
    if (top_failures + tile_failures == 0 && !idle_failed)
      $display("SCAN PASS 196 chains");
    else
      $error("SCAN FAIL %0d of 196 chains", top_failures + tile_failures);
    $finish;
  end

endmodule
