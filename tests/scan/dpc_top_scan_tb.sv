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

  // FUNC MODE BEFORE THE SHIFT
  // With +idle_ns the design first runs in func mode: both resets, then idle
  // with the links quiet, so that every clock gate's own enable has fallen.
  // Only scan_mode can then open the gates for the shift. +swath_bands puts
  // a swath of that many bands between the resets and the idle period, so
  // that the enables fall through the sequencer's own logic at its end.
  // core_clk keeps the shift period, because the netlists run without delays.
  localparam real APB_PERIOD = 10.0;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BANDS = 12'h018;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] IRQ_EN = 32'h2;
  localparam logic [31:0] DONE = 32'h2;
  localparam int ROWS = 64;                 // rows a band
  localparam int BITMAP_BEATS = 3;          // a row
  localparam int DOSE_BEATS = 24;           // a row
  localparam int BAND_CYCLES = 1536;

  real idle_ns = 0.0;
  int swath_bands = 0;
  bit func_over = 1'b0;
  bit idle_failed = 1'b0;
  bit swath_failed = 1'b0;
  int bitmap_beats = 0;
  int dose_beats = 0;
  int dose_beats_at_done = 0;

  initial begin
    bit func_run;
    func_run = $value$plusargs("idle_ns=%f", idle_ns);
    if ($value$plusargs("swath_bands=%d", swath_bands))
      func_run = 1'b1;
    if (func_run) begin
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
          while (!func_over || apb_clk)
            #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
        end
        begin
          #0.7;
          core_rst_n = 1'b0;
          apb_rst_n = 1'b0;
          #60.0;
          core_rst_n = 1'b1;
          apb_rst_n = 1'b1;
          if (swath_bands > 0)
            run_swath();
          #(idle_ns);
          func_over = 1'b1;
        end
      join
      if (bm_ready !== 1'b0 || dose_valid !== 1'b0 || irq !== 1'b0) begin
        idle_failed = 1'b1;
        $display("SCAN idle FAIL: bm_ready %b, dose_valid %b, irq %b before the shift", bm_ready, dose_valid, irq);
      end
      if (swath_bands > 0)
        check_beats();
      $display("SCAN idle for %0.1f ns after the %s in func mode", idle_ns,
               swath_bands > 0 ? "swath" : "resets");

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

  // SWATH
  // The host sequence of the integration notes: wait for an idle STATUS,
  // write BANDS, START with IRQ_EN, move both links until irq, then clear
  // DONE. The time-out allows four band times a band.
  task automatic run_swath();
    logic [31:0] status;
    real start_ns;
    int timeout_cycles = int'(4 * swath_bands * BAND_CYCLES * PERIOD / APB_PERIOD);
    fork
      drive_links();
    join_none

    status = 'x;
    for (int polls = 0; status !== '0; polls++) begin
      if (polls == 16)
        swath_stop($sformatf("STATUS reads %h after the resets", status));
      apb_access(1'b0, STATUS, '0, status);
    end
    apb_access(1'b1, BANDS, swath_bands, status);
    apb_access(1'b1, CTRL, START | IRQ_EN, status);
    start_ns = $realtime;
    $display("SCAN swath of %0d band(s) started at %0.1f ns", swath_bands, start_ns);

    for (int cycle = 0; irq !== 1'b1; cycle++) begin
      if (cycle == timeout_cycles)
        swath_stop($sformatf("no DONE within %0d apb_clk cycles of START, %0d bitmap and %0d dose beats",
                             timeout_cycles, bitmap_beats, dose_beats));
      @(negedge apb_clk);
    end
    dose_beats_at_done = dose_beats;
    apb_access(1'b0, STATUS, '0, status);
    if (status !== DONE)
      swath_fail($sformatf("STATUS reads %h at irq, not DONE alone", status));
    $display("SCAN swath DONE at %0.1f ns, %0.1f ns after START, %0d dose beats by then", $realtime,
             $realtime - start_ns, dose_beats_at_done);
    apb_access(1'b1, STATUS, DONE, status);
    apb_access(1'b0, STATUS, '0, status);
    if (status !== '0)
      swath_fail($sformatf("STATUS reads %h after DONE was cleared", status));
  endtask

  // Beats are counted from the values 1 ns after the falling edge, which
  // hold up to the rising edge that makes the transfer.
  task automatic drive_links();
    bit [63:0] pattern = 64'h243f_6a88_85a3_08d3;
    bit bitmap_taken = 1'b0;
    bit dose_taken = 1'b0;
    bit unknown_seen = 1'b0;
    while (!func_over) begin
      @(negedge core_clk);
      if (bitmap_taken) begin
        bitmap_beats++;
        pattern ^= pattern << 13;
        pattern ^= pattern >> 7;
        pattern ^= pattern << 17;
      end
      if (dose_taken)
        dose_beats++;
      bm_valid = bitmap_beats < BITMAP_BEATS * ROWS * swath_bands;
      bm_data = bm_valid ? pattern : '0;
      #1.0;
      bitmap_taken = bm_valid && bm_ready === 1'b1;
      dose_taken = dose_valid === 1'b1 && dose_ready === 1'b1;
      if ($isunknown({bm_ready, dose_valid}) && !unknown_seen) begin
        unknown_seen = 1'b1;
        swath_fail($sformatf("bm_ready %b, dose_valid %b at %0.1f ns", bm_ready, dose_valid, $realtime));
      end
    end
  endtask

  task automatic check_beats();
    int bitmap_expected = BITMAP_BEATS * ROWS * swath_bands;
    int dose_expected = DOSE_BEATS * ROWS * swath_bands;
    if (bitmap_beats != bitmap_expected || dose_beats != dose_expected || dose_beats_at_done != dose_expected)
      swath_fail($sformatf("%0d bitmap and %0d dose beats (%0d by DONE), expected %0d and %0d",
                           bitmap_beats, dose_beats, dose_beats_at_done, bitmap_expected, dose_expected));
    else
      $display("SCAN swath beats: %0d bitmap and %0d dose, as expected", bitmap_beats, dose_beats);
  endtask

  // APB in two phases, driven on the falling edge of apb_clk.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #1.0;
    for (int wait_states = 0; apb_pready !== 1'b1; wait_states++) begin
      if (wait_states == 16)
        swath_stop($sformatf("APB access to %h never completed", address));
      @(negedge apb_clk);
      #1.0;
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      swath_fail($sformatf("%s of %h ended with PSLVERR %b", write ? "write" : "read", address, apb_pslverr));
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic void swath_fail(string message);
    swath_failed = 1'b1;
    $display("SCAN swath FAIL: %s", message);
  endfunction

  // A swath that hangs leaves nothing to shift from.
  task automatic swath_stop(string message);
    $display("SCAN swath FAIL: %s", message);
    $fatal(1, "SCAN stopped before the shift");
  endtask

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
    if (top_failures + tile_failures == 0 && !idle_failed && !swath_failed)
      $display("SCAN PASS 196 chains");
    else
      $error("SCAN FAIL %0d of 196 chains", top_failures + tile_failures);
    $finish;
  end

endmodule
