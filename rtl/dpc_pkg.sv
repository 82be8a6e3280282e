// Shared sizes and timing of the corrector.
package dpc_pkg;

  // LANE COUNT
  localparam int LANES = 4;                      // pixels a cycle in each tile
  localparam int J = (16 + LANES - 1) / LANES;   // cycles a job holds the lanes
  localparam int W = 6 + J;                      // job_valid to first write word at the tile pins

  // ARRAY
  localparam int TILES = 12;
  localparam int BANKS = 2 * TILES;
  localparam int COLUMNS = 16 * TILES;
  localparam int BAND_ROWS = 64;
  localparam int FRAME = 24;

endpackage
