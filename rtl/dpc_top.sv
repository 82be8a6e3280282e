// Top level of the dose proximity corrector: tiles, plane banks, spine and control.
module dpc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         bm_valid,
  input  logic [63:0]  bm_data,
  output logic         bm_ready,
  output logic         dose_valid,
  output logic [63:0]  dose_data,
  input  logic         dose_ready,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [191:0] scan_tile_in,
  output logic [191:0] scan_tile_out
);

  import dpc_pkg::*;

  logic         rst_n;
  logic         west_rst_n;
  logic         east_rst_n;
  logic         datapath_enable;
  logic         tile_clk_en;

  // handshakes and configuration
  logic         start_req;
  logic         start_ack;
  logic         done_ack;
  logic         swath_done;
  logic         swath_running;
  logic [7:0]   apb_k0;
  logic [7:0]   apb_k1;
  logic [7:0]   apb_k2;
  logic [5:0]   apb_gain;
  logic [7:0]   apb_level;
  logic [1:0]   apb_passes;
  logic [15:0]  apb_bands;
  logic [7:0]   cfg_k0;
  logic [7:0]   cfg_k1;
  logic [7:0]   cfg_k2;
  logic [5:0]   cfg_gain;
  logic [7:0]   cfg_level;

  // sequencer to units
  logic         swath_start;
  logic [21:0]  rows_total;
  logic         row_ready;
  logic         refill_done;
  logic         row_issue;
  logic         buffer_free;
  logic         row_sent;
  logic [7:0]   read_stream;
  logic [8:0]   write_stream;
  logic [5:0]   job_stream;

  // spine
  logic         column_clk_en [6];
  logic         column_rst_n [6];
  logic [7:0]   read_column [6];
  logic [8:0]   write_column [6];
  logic [5:0]   job_column [6];
  logic [191:0] refill_targets;
  logic [31:0]  refill_column [6];
  logic [127:0] dose_capture [6];
  logic [127:0] dose_arrive [6];

  // banks and tiles
  logic [63:0]  read_word_a [TILES];
  logic [63:0]  read_word_b [TILES];
  logic [63:0]  tile_word_a [TILES];
  logic [63:0]  tile_word_b [TILES];
  logic         tile_write [TILES];

  // RESET
  dpc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // The link edges are 470 um apart, so each has its own synchronizer to gate
  // its ready or valid within the port budget.
  dpc_reset_sync u_reset_sync_west (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (west_rst_n)
  );

  dpc_reset_sync u_reset_sync_east (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (east_rst_n)
  );

  // APB BLOCK
  dpc_apb u_apb (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .core_clk      (core_clk),
    .scan_mode     (scan_mode),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .irq           (irq),
    .core_rst_n    (rst_n),
    .start_ack     (start_ack),
    .swath_done    (swath_done),
    .swath_running (swath_running),
    .start_req     (start_req),
    .done_ack      (done_ack),
    .kernel_k0     (apb_k0),
    .kernel_k1     (apb_k1),
    .kernel_k2     (apb_k2),
    .gain          (apb_gain),
    .level         (apb_level),
    .passes        (apb_passes),
    .bands         (apb_bands)
  );

  // SEQUENCER
  dpc_seq u_seq (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .start_req       (start_req),
    .done_ack        (done_ack),
    .start_ack       (start_ack),
    .swath_done      (swath_done),
    .swath_running   (swath_running),
    .apb_k0          (apb_k0),
    .apb_k1          (apb_k1),
    .apb_k2          (apb_k2),
    .apb_gain        (apb_gain),
    .apb_level       (apb_level),
    .apb_passes      (apb_passes),
    .apb_bands       (apb_bands),
    .cfg_k0          (cfg_k0),
    .cfg_k1          (cfg_k1),
    .cfg_k2          (cfg_k2),
    .cfg_gain        (cfg_gain),
    .cfg_level       (cfg_level),
    .datapath_enable (datapath_enable),
    .tile_clk_en     (tile_clk_en),
    .swath_start     (swath_start),
    .rows_total      (rows_total),
    .row_ready       (row_ready),
    .refill_done     (refill_done),
    .row_issue       (row_issue),
    .buffer_free     (buffer_free),
    .row_sent        (row_sent),
    .read_stream     (read_stream),
    .write_stream    (write_stream),
    .job_stream      (job_stream)
  );

  // INPUT ASSEMBLER
  dpc_input u_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .link_rst_n     (west_rst_n),
    .enable         (datapath_enable),
    .scan_mode      (scan_mode),
    .swath_start    (swath_start),
    .running        (swath_running),
    .rows_total     (rows_total),
    .bm_valid       (bm_valid),
    .bm_data        (bm_data),
    .bm_ready       (bm_ready),
    .refill_targets (refill_targets),
    .row_ready      (row_ready),
    .refill_done    (refill_done)
  );

  // SPINE
  dpc_spine_bcast #(
    .WIDTH (8)
  ) u_spine_read (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (datapath_enable),
    .scan_mode (scan_mode),
    .issue     (read_stream),
    .column    (read_column)
  );

  dpc_spine_bcast #(
    .WIDTH (9)
  ) u_spine_write (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (datapath_enable),
    .scan_mode (scan_mode),
    .issue     (write_stream),
    .column    (write_column)
  );

  dpc_spine_bcast #(
    .WIDTH (6)
  ) u_spine_job (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (datapath_enable),
    .scan_mode (scan_mode),
    .issue     (job_stream),
    .column    (job_column)
  );

  dpc_spine_control u_spine_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .clk_en        (tile_clk_en),
    .column_clk_en (column_clk_en),
    .column_rst_n  (column_rst_n)
  );

  dpc_spine_refill u_spine_refill (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_mode (scan_mode),
    .targets   (refill_targets),
    .column    (refill_column)
  );

  dpc_spine_east u_spine_east (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_mode (scan_mode),
    .capture   (dose_capture),
    .arrive    (dose_arrive)
  );

  // OUTPUT STREAMER
  dpc_output u_output (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .link_rst_n  (east_rst_n),
    .enable      (datapath_enable),
    .scan_mode   (scan_mode),
    .row_issue   (row_issue),
    .arrive      (dose_arrive),
    .buffer_free (buffer_free),
    .row_sent    (row_sent),
    .dose_valid  (dose_valid),
    .dose_data   (dose_data),
    .dose_ready  (dose_ready)
  );

  // TILES AND BANKS
  // Strip t is tile t. Strip 2k is the north tile of spine column k and
  // strip 2k + 1 the south tile.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COLUMN = t / 2;
    localparam int SIDE = t % 2;

    logic [31:0] halo_lo;
    logic [31:0] halo_hi;

    if (t == 0) begin : g_west_edge
      assign halo_lo = '0;
    end else begin : g_west_halo
      assign halo_lo = read_word_b[t - 1][63:32];
    end

    if (t == TILES - 1) begin : g_east_edge
      assign halo_hi = '0;
    end else begin : g_east_halo
      assign halo_hi = read_word_a[t + 1][31:0];
    end

    dpc_tile u_tile (
      .core_clk   (core_clk),
      .core_rst_n (column_rst_n[COLUMN]),
      .clk_en     (column_clk_en[COLUMN]),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .scan_in    (scan_tile_in[16 * t +: 16]),
      .scan_out   (scan_tile_out[16 * t +: 16]),
      .cfg_k0     (cfg_k0),
      .cfg_k1     (cfg_k1),
      .cfg_k2     (cfg_k2),
      .cfg_gain   (cfg_gain),
      .cfg_level  (cfg_level),
      .job_valid  (job_column[COLUMN][5]),
      .job_pass   (job_column[COLUMN][4:3]),
      .job_first  (job_column[COLUMN][2]),
      .job_read   (job_column[COLUMN][1]),
      .job_write  (job_column[COLUMN][0]),
      .rd_a       (read_word_a[t]),
      .rd_b       (read_word_b[t]),
      .halo_lo    (halo_lo),
      .halo_hi    (halo_hi),
      .wr_valid   (tile_write[t]),
      .wr_a       (tile_word_a[t]),
      .wr_b       (tile_word_b[t])
    );

    dpc_bank u_bank_a (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .enable         (datapath_enable),
      .scan_mode      (scan_mode),
      .read_valid     (read_column[COLUMN][7]),
      .read_addr      (read_column[COLUMN][6:0]),
      .write_valid    (write_column[COLUMN][8]),
      .write_refill   (write_column[COLUMN][7]),
      .write_addr     (write_column[COLUMN][6:0]),
      .refill_targets (refill_column[COLUMN][16 * SIDE +: 8]),
      .level          (cfg_level),
      .tile_word      (tile_word_a[t]),
      .tile_valid     (tile_write[t]),
      .read_word      (read_word_a[t])
    );

    dpc_bank u_bank_b (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .enable         (datapath_enable),
      .scan_mode      (scan_mode),
      .read_valid     (read_column[COLUMN][7]),
      .read_addr      (read_column[COLUMN][6:0]),
      .write_valid    (write_column[COLUMN][8]),
      .write_refill   (write_column[COLUMN][7]),
      .write_addr     (write_column[COLUMN][6:0]),
      .refill_targets (refill_column[COLUMN][16 * SIDE + 8 +: 8]),
      .level          (cfg_level),
      .tile_word      (tile_word_b[t]),
      .tile_valid     (tile_write[t]),
      .read_word      (read_word_b[t])
    );

    // Bank b of a column sends beat 4k + b of the row east.
    for (genvar p = 0; p < 4; p++) begin : g_dose
      assign dose_capture[COLUMN][64 * SIDE + 8 * p +: 8]      = read_word_a[t][16 * p +: 8];
      assign dose_capture[COLUMN][64 * SIDE + 32 + 8 * p +: 8] = read_word_b[t][16 * p +: 8];
    end
  end

  assign scan_out = '0;

endmodule
