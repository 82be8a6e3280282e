// Input assembler: bitmap beats into two rows of target bits for the refill.
module dpc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,      // reset synchronizer at the west edge
  input  logic         enable,          // swath running or reset
  input  logic         scan_mode,
  input  logic         swath_start,
  input  logic         running,
  input  logic [21:0]  rows_total,      // N, rows of the swath
  input  logic         bm_valid,
  input  logic [63:0]  bm_data,
  output logic         bm_ready,
  output logic [191:0] refill_targets,  // oldest complete row, held until released
  output logic         row_ready,
  input  logic         refill_done
);

  localparam int SETTLE = 4;            // cycles beyond the refill spine depth

  logic         input_clk;
  logic         ready_q;
  logic         beat_valid;             // beat taken at the last edge
  logic [63:0]  beat_data;
  logic [2:0]   held;                   // beats counted and not yet released
  logic [21:0]  rows_left;              // rows of the swath not yet counted
  logic         room;
  logic [3:0]   in_flight;
  logic [191:0] row_buffer [2];
  logic [1:0]   full;
  logic         write_row;
  logic [1:0]   write_beat;
  logic         read_row;
  logic [2:0]   settle;

  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (input_clk)
  );

  // PORT
  // Only the port register sees bm_valid. The counts follow one cycle later,
  // so ready counts a beat that may be taken now as taken.
  assign bm_ready  = ready_q && link_rst_n;
  assign in_flight = {3'd0, beat_valid} + {3'd0, ready_q};

  // Beats left are 3 * rows_left - write_beat, which must exceed in_flight.
  always_comb begin
    if (rows_left > 22'd1)
      room = 1'b1;
    else if (rows_left == 22'd1)
      room = {2'd0, 2'd3 - write_beat} > in_flight;
    else
      room = 1'b0;
  end

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      beat_valid <= 1'b0;
      held       <= '0;
      rows_left  <= '0;
    end else if (swath_start) begin
      ready_q    <= 1'b0;
      beat_valid <= 1'b0;
      held       <= '0;
      rows_left  <= rows_total;
    end else begin
      ready_q    <= running && {1'b0, held} + in_flight < 4'd6 && room;
      beat_valid <= bm_valid && ready_q;
      held       <= held + {2'd0, beat_valid} - (refill_done ? 3'd3 : 3'd0);
      if (beat_valid && write_beat == 2'd2)
        rows_left <= rows_left - 22'd1;
    end
  end

  always_ff @(posedge input_clk) begin
    beat_data <= bm_data;
  end

  // ROW BUFFERS
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      full       <= '0;
      write_row  <= 1'b0;
      write_beat <= '0;
      read_row   <= 1'b0;
    end else if (swath_start) begin
      full       <= '0;
      write_row  <= 1'b0;
      write_beat <= '0;
      read_row   <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_beat <= write_beat == 2'd2 ? 2'd0 : write_beat + 2'd1;
        if (write_beat == 2'd2) begin
          full[write_row] <= 1'b1;
          write_row       <= !write_row;
        end
      end
      if (refill_done) begin
        full[read_row] <= 1'b0;
        read_row       <= !read_row;
      end
    end
  end

  // Constant slices only, so every reader of the RTL builds plain registers.
  always_ff @(posedge input_clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int beat = 0; beat < 3; beat++) begin
        if (beat_valid && write_row == 1'(row) && write_beat == 2'(beat))
          row_buffer[row][64 * beat +: 64] <= beat_data;
      end
    end
  end

  // REFILL OUTPUT
  // The row is offered only after it has been stable long enough to reach
  // the far end of the refill spine, so the bank writes never see it change.
  always_ff @(posedge input_clk) begin
    refill_targets <= row_buffer[read_row];
  end

  always_ff @(posedge input_clk) begin
    if (!rst_n || swath_start || refill_done || !full[read_row]) begin
      settle    <= '0;
      row_ready <= 1'b0;
    end else begin
      if (settle != 3'(SETTLE))
        settle <= settle + 3'd1;
      row_ready <= settle == 3'(SETTLE);
    end
  end

endmodule
