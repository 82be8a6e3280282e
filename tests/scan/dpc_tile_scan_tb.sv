// Scan shift harness: every chain of one dpc_tile netlist in shift mode.
module dpc_tile_scan_tb;

  localparam real PERIOD = 5.0;    // shift clock, ns

  logic core_clk;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  // SHIFT MODE
  // The root gate's own enable stays low, so only scan_mode opens it. Every
  // data input is unknown, because a shift must not depend on one.
  logic core_rst_n = 1'b1;
  logic clk_en = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [7:0] cfg_k0 = 'x;
  logic [7:0] cfg_k1 = 'x;
  logic [7:0] cfg_k2 = 'x;
  logic [5:0] cfg_gain = 'x;
  logic [7:0] cfg_level = 'x;
  logic job_valid = 1'bx;
  logic [1:0] job_pass = 'x;
  logic job_first = 1'bx;
  logic job_read = 1'bx;
  logic job_write = 1'bx;
  logic [63:0] rd_a = 'x;
  logic [63:0] rd_b = 'x;
  logic [31:0] halo_lo = 'x;
  logic [31:0] halo_hi = 'x;
  logic wr_valid;
  logic [63:0] wr_a;
  logic [63:0] wr_b;

  dpc_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clk_en     (clk_en),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_k0     (cfg_k0),
    .cfg_k1     (cfg_k1),
    .cfg_k2     (cfg_k2),
    .cfg_gain   (cfg_gain),
    .cfg_level  (cfg_level),
    .job_valid  (job_valid),
    .job_pass   (job_pass),
    .job_first  (job_first),
    .job_read   (job_read),
    .job_write  (job_write),
    .rd_a       (rd_a),
    .rd_b       (rd_b),
    .halo_lo    (halo_lo),
    .halo_hi    (halo_hi),
    .wr_valid   (wr_valid),
    .wr_a       (wr_a),
    .wr_b       (wr_b)
  );

  // CHAINS
  logic done;
  int failures;

  scan_shift_check #(
    .CHAINS (16),
    .PORT   ("scan_out"),
    .TABLE  ("scan_table")
  ) u_check (
    .clock     (core_clk),
    .start     (1'b1),
    .chain_in  (scan_in),
    .chain_out (scan_out),
    .done      (done),
    .failures  (failures)
  );

  initial begin
    wait (done);
    if (failures == 0)
      $display("SCAN PASS 16 chains");
    else
      $error("SCAN FAIL %0d of 16 chains", failures);
    $finish;
  end

endmodule
