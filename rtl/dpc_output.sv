// Output streamer: two row buffers loaded from the east spine, one dose beat a cycle.
module dpc_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,      // reset synchronizer at the east edge
  input  logic         enable,          // swath running or reset
  input  logic         scan_mode,
  input  logic         row_issue,       // output read issued by the sequencer
  input  logic [127:0] arrive [6],      // east spine, column k
  output logic         buffer_free,
  output logic         row_sent,
  output logic         dose_valid,
  output logic [63:0]  dose_data,
  input  logic         dose_ready
);

  // Column k half h of a row is at the spine end 11 + h - k cycles after the
  // issue, so the marks run to 12 and column 0 half 1 completes the row.
  localparam int MARKS = 13;

  logic        output_clk;
  logic [MARKS-1:1] mark;
  logic [MARKS-1:1] mark_buffer;
  logic        load_buffer;
  logic [63:0] row_buffer [2][24];
  logic [1:0]  full;
  logic [1:0]  allocated;
  logic        read_buffer;
  logic [47:0] beat_select;             // one-hot, buffer 1 beats above 23
  logic        last_beat;
  logic [63:0] beat_data;
  logic        out_valid;
  logic        out_last;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        take;
  logic        move;

  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  // LOAD MARKS
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      mark        <= '0;
      load_buffer <= 1'b0;
    end else begin
      mark[1] <= row_issue;
      mark[MARKS-1:2] <= mark[MARKS-2:1];
      if (row_issue)
        load_buffer <= !load_buffer;
    end
  end

  always_ff @(posedge output_clk) begin
    mark_buffer[1] <= load_buffer;
    mark_buffer[MARKS-1:2] <= mark_buffer[MARKS-2:1];
  end

  // ROW LOAD
  // Bank b of column k holds beat 4k + b, word 0 in its low half.
  always_ff @(posedge output_clk) begin
    for (int k = 0; k < 6; k++) begin
      for (int h = 0; h < 2; h++) begin
        if (mark[11 + h - k]) begin
          for (int b = 0; b < 4; b++) begin
            row_buffer[mark_buffer[11 + h - k]][4 * k + b][32 * h +: 32] <= arrive[k][32 * b +: 32];
          end
        end
      end
    end
  end

  // STREAM
  // Beats leave the row buffers through a two-entry port stage, and only that
  // stage sees dose_ready. The one-hot ring picks the beat, because a 48-way
  // select from a buffer pointer and a beat count misses the clock.
  assign move      = full[read_buffer] && !skid_valid;
  assign take      = !out_valid || dose_ready;
  assign last_beat = beat_select[23] || beat_select[47];

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 24; j++) begin
        beat_data = beat_data | (row_buffer[b][j] & {64{beat_select[24 * b + j]}});
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      full        <= '0;
      allocated   <= '0;
      read_buffer <= 1'b0;
      beat_select <= 48'd1;
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      skid_valid  <= 1'b0;
      skid_last   <= 1'b0;
      row_sent    <= 1'b0;
    end else begin
      row_sent <= out_valid && dose_ready && out_last;
      if (mark[MARKS-1])
        full[mark_buffer[MARKS-1]] <= 1'b1;
      allocated <= allocated + {1'b0, row_issue} - {1'b0, move && last_beat};

      if (move) begin
        skid_last   <= last_beat;
        beat_select <= {beat_select[46:0], beat_select[47]};
        if (last_beat) begin
          full[read_buffer] <= 1'b0;
          read_buffer       <= !read_buffer;
        end
      end

      if (take) begin
        out_valid  <= skid_valid || move;
        out_last   <= skid_valid ? skid_last : last_beat;
        skid_valid <= 1'b0;
      end else if (move) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (move)
      skid_data <= beat_data;
  end

  always_ff @(posedge output_clk) begin
    if (take && skid_valid)
      dose_data <= skid_data;
    else if (take && move)
      dose_data <= beat_data;
  end

  assign buffer_free = allocated != 2'd2;
  assign dose_valid  = out_valid && link_rst_n;

endmodule
