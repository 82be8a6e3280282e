// Write packing of finished lane groups into the two bank write words.
module dpc_tile_write
  import dpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0][15:0] pixel,          // lane results of one lane cycle
  input  logic [J-1:0]           group_done,     // one-hot lane cycle on pixel, writing jobs only
  input  logic                   load_word0,
  input  logic                   load_word1,
  output logic                   wr_valid,
  output logic [63:0]            wr_a,
  output logic [63:0]            wr_b
);

  // COLUMN RESULTS
  // A column whose lane cycle ends just before its word goes out is taken straight from the lane.
  logic [15:0][15:0] column;

  for (genvar c = 0; c < 16; c++) begin : g_column
    localparam int GROUP = c / LANES;
    localparam int LANE = c % LANES;
    localparam int WORD = (c / 4) % 2;
    localparam bit DIRECT = (WORD == 0 && GROUP == J - 2) || (WORD == 1 && GROUP == J - 1);

    if (DIRECT) begin : g_direct
      assign column[c] = pixel[LANE];
    end else begin : g_held
      logic [15:0] pack_q;

      always_ff @(posedge clk) begin
        if (group_done[GROUP])
          pack_q <= pixel[LANE];
      end

      assign column[c] = pack_q;
    end
  end

  // WRITE WORDS
  logic        wr_valid_q;
  logic [63:0] wr_a_q;
  logic [63:0] wr_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid_q <= 1'b0;
    else
      wr_valid_q <= load_word0 | load_word1;
  end

  always_ff @(posedge clk) begin
    if (load_word0) begin
      wr_a_q <= {column[3], column[2], column[1], column[0]};
      wr_b_q <= {column[11], column[10], column[9], column[8]};
    end else if (load_word1) begin
      wr_a_q <= {column[7], column[6], column[5], column[4]};
      wr_b_q <= {column[15], column[14], column[13], column[12]};
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_a = wr_a_q;
  assign wr_b = wr_b_q;

endmodule
