// Sequencer: frame schedule, row scoreboard, job issue and the bank address streams.
module dpc_seq
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  // START and completion
  input  logic        start_req,          // from the APB block, asynchronous
  input  logic        done_ack,           // from the APB block, asynchronous
  output logic        start_ack,
  output logic        swath_done,
  output logic        swath_running,
  // configuration, held stable by the START handshake
  input  logic [7:0]  apb_k0,
  input  logic [7:0]  apb_k1,
  input  logic [7:0]  apb_k2,
  input  logic [5:0]  apb_gain,
  input  logic [7:0]  apb_level,
  input  logic [1:0]  apb_passes,
  input  logic [15:0] apb_bands,
  output logic [7:0]  cfg_k0,
  output logic [7:0]  cfg_k1,
  output logic [7:0]  cfg_k2,
  output logic [5:0]  cfg_gain,
  output logic [7:0]  cfg_level,
  // clock enables
  output logic        datapath_enable,
  output logic        tile_clk_en,
  // input assembler
  output logic        swath_start,
  output logic [21:0] rows_total,
  input  logic        row_ready,
  output logic        refill_done,
  // output streamer
  output logic        row_issue,
  input  logic        buffer_free,
  input  logic        row_sent,
  // streams into the spine
  output logic [7:0]  read_stream,        // valid, word address
  output logic [8:0]  write_stream,       // valid, refill, word address
  output logic [5:0]  job_stream          // valid, pass, first, read, write
);

  // SLOT PHASES
  // Phases are those of the bank edges, less the fixed issue-to-bank delay
  // that every stream shares.
  localparam int PHASE_OUTPUT = 2;
  localparam int PHASE_REFILL = 4;
  localparam int PHASE_PASS2  = J;
  localparam int PHASE_PASS3  = 2 * J;
  localparam int WRITE_DELAY  = W + 2;    // job issue to its first write word
  localparam int REFILL_HOLD  = 5;        // refill second word to its release
  localparam int DRAIN        = 8;        // last write word to the tile clock stop

  typedef struct packed {
    logic       valid;
    logic [6:0] row;                      // bank row and band parity
    logic [1:0] pass;
  } write_entry_t;

  logic        datapath_clk;
  logic        req_seen;
  logic        done_ack_seen;
  logic        start_now;
  logic        finish_now;
  logic [1:0]  passes;
  logic [21:0] rows_plus_two;

  // datapath state
  logic [FRAME-1:0] phase;               // one-hot
  logic [FRAME-1:0] phase_next;
  logic [21:0] job_index [1:3];
  logic [21:0] output_row;
  logic [21:0] refill_row;
  logic [21:0] rows_sent;
  logic [63:0] entry_valid;
  logic [63:0] entry_parity;
  logic [1:0]  entry_pass [64];

  // probe for the next read-port slot
  logic [3:1]  probe_pass_slot;
  logic        probe_output_slot;
  logic [6:0]  lookup_row;
  logic        lookup_valid;
  logic        lookup_parity;
  logic [1:0]  lookup_pass;
  logic        refill_valid;
  logic [6:0]  probe_row;
  logic        probe_valid;
  logic        probe_parity;
  logic [1:0]  probe_pass;
  logic        refill_free;
  logic [1:0]  probe_expect;
  logic        probe_live;
  logic        probe_beyond;
  logic        probe_first;
  logic        probe_write;
  logic        refill_slot;
  logic        refill_live;
  logic [3:1]  pass_live;
  logic [3:1]  pass_beyond;
  logic [3:1]  pass_first;
  logic [3:1]  pass_write;
  logic        output_live;

  // decisions
  logic        read_hit;
  logic        job_issue;
  logic [1:0]  job_pass;
  logic        output_issue;
  logic        refill_issue;

  // second words and delays
  logic        read_second;
  logic [5:0]  read_second_row;
  logic        output_second;
  logic [5:0]  output_second_row;
  logic        refill_second;
  logic [6:0]  refill_second_row;
  logic [REFILL_HOLD-1:0] refill_pipe;
  write_entry_t write_delay [WRITE_DELAY + 1];
  logic [5:0]  job_pipe [4];
  logic [3:0]  drain_count;
  logic        jobs_finished;
  logic        tiles_finished;

  // CROSSINGS
  dpc_sync u_sync_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start_req),
    .sync_out (req_seen)
  );

  dpc_sync u_sync_done_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (done_ack),
    .sync_out (done_ack_seen)
  );

  // CONTROL STATE
  assign start_now  = req_seen && !swath_running && !start_ack && !swath_done && !done_ack_seen;
  assign finish_now = swath_running && !swath_start && rows_sent == rows_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack     <= 1'b0;
      swath_done    <= 1'b0;
      swath_running <= 1'b0;
      swath_start   <= 1'b0;
      tile_clk_en   <= 1'b1;
    end else begin
      swath_start <= start_now;
      tile_clk_en <= start_now || swath_start || (tile_clk_en && swath_running && !tiles_finished);

      if (start_now) begin
        start_ack     <= 1'b1;
        swath_running <= 1'b1;
      end else if (start_ack && !req_seen) begin
        start_ack <= 1'b0;
      end

      // Running falls on the edge at which done rises, so that the APB side
      // sees the two within one of its cycles.
      if (finish_now) begin
        swath_running <= 1'b0;
        swath_done    <= 1'b1;
      end else if (swath_done && done_ack_seen) begin
        swath_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      cfg_k0     <= apb_k0;
      cfg_k1     <= apb_k1;
      cfg_k2     <= apb_k2;
      cfg_gain   <= apb_gain;
      cfg_level  <= apb_level;
      passes     <= apb_passes;
      rows_total <= {apb_bands, 6'd0};
    end
  end

  assign rows_plus_two = {rows_total[21:6], 6'd2};

  // DATAPATH CLOCK
  // The gate enable is a register of its own that rises and falls with
  // swath_running, and opens every gate one edge into a reset.
  always_ff @(posedge clk) begin
    datapath_enable <= !rst_n || start_now || (swath_running && !finish_now);
  end

  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_mode),
    .gated_clk   (datapath_clk)
  );

  // FRAME PHASE AND PROBE
  assign phase_next = {phase[FRAME-2:0], phase[FRAME-1]};

  always_ff @(posedge datapath_clk) begin
    if (!rst_n || swath_start) begin
      phase             <= FRAME'(1);
      probe_pass_slot   <= '0;
      probe_output_slot <= 1'b0;
      refill_slot       <= 1'b0;
    end else begin
      phase             <= phase_next;
      probe_pass_slot   <= {phase_next[PHASE_PASS3], phase_next[PHASE_PASS2], phase_next[0]};
      probe_output_slot <= phase_next[PHASE_OUTPUT];
      refill_slot       <= phase_next[PHASE_REFILL];
    end
  end

  // Counters change only in their own slots, at least 20 cycles before the
  // next probe of the same slot, so their compares are registered first.
  always_ff @(posedge datapath_clk) begin
    for (int p = 1; p <= 3; p++) begin
      pass_live[p]   <= 2'(p) <= passes && job_index[p] < rows_plus_two;
      pass_beyond[p] <= job_index[p] >= rows_total;
      pass_first[p]  <= job_index[p] == 22'd0;
      pass_write[p]  <= job_index[p] >= 22'd2;
    end
    output_live <= output_row < rows_total;
    refill_live <= refill_row < rows_total;
  end

  // The row to look up is chosen two cycles ahead of the decision.
  always_ff @(posedge datapath_clk) begin
    lookup_row <= output_row[6:0];
    for (int p = 1; p <= 3; p++) begin
      if (phase_next[((p - 1) * J + FRAME - 1) % FRAME])
        lookup_row <= job_index[p][6:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    probe_row    <= lookup_row;
    probe_expect <= passes;
    probe_live   <= output_live;
    probe_beyond <= 1'b0;
    probe_first  <= 1'b0;
    probe_write  <= 1'b0;
    for (int p = 1; p <= 3; p++) begin
      if (phase_next[(p - 1) * J]) begin
        probe_expect <= 2'(p - 1);
        probe_live   <= pass_live[p];
        probe_beyond <= pass_beyond[p];
        probe_first  <= pass_first[p];
        probe_write  <= pass_write[p];
      end
    end
  end

  // The entry is read one cycle ahead of the decision. An update issued in
  // that cycle is passed around the scoreboard, in the same order in which
  // the scoreboard takes it.
  always_comb begin
    lookup_valid  = entry_valid[lookup_row[5:0]];
    lookup_parity = entry_parity[lookup_row[5:0]];
    lookup_pass   = entry_pass[lookup_row[5:0]];
    refill_valid  = entry_valid[refill_row[5:0]];
    if (write_delay[WRITE_DELAY].valid && write_delay[WRITE_DELAY].row[5:0] == lookup_row[5:0]) begin
      lookup_valid  = 1'b1;
      lookup_parity = write_delay[WRITE_DELAY].row[6];
      lookup_pass   = write_delay[WRITE_DELAY].pass;
    end
    if (write_delay[WRITE_DELAY].valid && write_delay[WRITE_DELAY].row[5:0] == refill_row[5:0])
      refill_valid = 1'b1;
    if (refill_second && refill_second_row[5:0] == lookup_row[5:0]) begin
      lookup_valid  = 1'b1;
      lookup_parity = refill_second_row[6];
      lookup_pass   = 2'd0;
    end
    if (refill_second && refill_second_row[5:0] == refill_row[5:0])
      refill_valid = 1'b1;
    if (output_second && output_second_row == lookup_row[5:0])
      lookup_valid = 1'b0;
    if (output_second && output_second_row == refill_row[5:0])
      refill_valid = 1'b0;
  end

  always_ff @(posedge datapath_clk) begin
    probe_valid  <= lookup_valid;
    probe_parity <= lookup_parity;
    probe_pass   <= lookup_pass;
    refill_free  <= !refill_valid;
  end

  // DECISIONS
  // Every rule reads the scoreboard as registered at the end of the cycle
  // before the decision. Both address streams have the same depth, so an
  // access issued after an update reaches the banks after the access that
  // made it.
  assign read_hit = probe_valid && probe_parity == probe_row[6] && probe_pass == probe_expect;

  assign job_issue    = |probe_pass_slot && probe_live && (probe_beyond || read_hit);
  assign job_pass     = probe_pass_slot[3] ? 2'd3 : probe_pass_slot[2] ? 2'd2 : 2'd1;
  assign output_issue = probe_output_slot && probe_live && read_hit && buffer_free;
  assign refill_issue = refill_slot && refill_live && refill_free && row_ready;

  // COUNTERS
  // They step one cycle after the issue, from the registered decision, which
  // keeps the adders off the scoreboard path.
  for (genvar p = 1; p <= 3; p++) begin : g_job_counter
    dpc_seq_counter u_counter (
      .clk   (datapath_clk),
      .clear (!rst_n || swath_start),
      .step  (job_pipe[0][5] && job_pipe[0][4:3] == 2'(p)),
      .value (job_index[p])
    );
  end

  dpc_seq_counter u_output_counter (
    .clk   (datapath_clk),
    .clear (!rst_n || swath_start),
    .step  (output_second),
    .value (output_row)
  );

  dpc_seq_counter u_refill_counter (
    .clk   (datapath_clk),
    .clear (!rst_n || swath_start),
    .step  (refill_second),
    .value (refill_row)
  );

  dpc_seq_counter u_sent_counter (
    .clk   (datapath_clk),
    .clear (!rst_n || swath_start),
    .step  (row_sent),
    .value (rows_sent)
  );

  // SECOND WORDS AND DELAYS
  always_ff @(posedge datapath_clk) begin
    if (!rst_n || swath_start) begin
      read_second   <= 1'b0;
      output_second <= 1'b0;
      refill_second <= 1'b0;
      refill_pipe   <= '0;
      write_delay   <= '{default: '0};
      job_pipe      <= '{default: '0};
    end else begin
      read_second   <= (job_issue && !probe_beyond) || output_issue;
      output_second <= output_issue;
      refill_second <= refill_issue;
      refill_pipe   <= {refill_pipe[REFILL_HOLD-2:0], refill_second};

      write_delay[0].valid <= job_issue && probe_write;
      write_delay[0].row   <= probe_row - 7'd2;
      write_delay[0].pass  <= job_pass;
      for (int k = 1; k <= WRITE_DELAY; k++)
        write_delay[k] <= write_delay[k - 1];

      job_pipe[0] <= {job_issue, job_pass, probe_first, !probe_beyond, probe_write};
      job_pipe[1] <= job_pipe[0];
      job_pipe[2] <= job_pipe[1];
      job_pipe[3] <= job_pipe[2];
    end
  end

  always_ff @(posedge datapath_clk) begin
    read_second_row   <= probe_row[5:0];
    output_second_row <= probe_row[5:0];
    refill_second_row <= refill_row[6:0];
  end

  assign refill_done = refill_pipe[REFILL_HOLD-1];
  assign job_stream  = job_pipe[3];

  // STREAMS
  always_ff @(posedge datapath_clk) begin
    if (!rst_n || swath_start) begin
      read_stream  <= '0;
      write_stream <= '0;
      row_issue    <= 1'b0;
    end else begin
      row_issue <= output_issue;

      if ((job_issue && !probe_beyond) || output_issue)
        read_stream <= {1'b1, probe_row[5:0], 1'b0};
      else if (read_second)
        read_stream <= {1'b1, read_second_row, 1'b1};
      else
        read_stream <= '0;

      if (write_delay[WRITE_DELAY - 1].valid)
        write_stream <= {2'b10, write_delay[WRITE_DELAY - 1].row[5:0], 1'b0};
      else if (write_delay[WRITE_DELAY].valid)
        write_stream <= {2'b10, write_delay[WRITE_DELAY].row[5:0], 1'b1};
      else if (refill_issue)
        write_stream <= {2'b11, refill_row[5:0], 1'b0};
      else if (refill_second)
        write_stream <= {2'b11, refill_second_row[5:0], 1'b1};
      else
        write_stream <= '0;
    end
  end

  // SCOREBOARD
  // An entry changes when the second word of the access that changes it is
  // issued.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n || swath_start) begin
      entry_valid <= '0;
    end else begin
      if (write_delay[WRITE_DELAY].valid)
        entry_valid[write_delay[WRITE_DELAY].row[5:0]] <= 1'b1;
      if (refill_second)
        entry_valid[refill_second_row[5:0]] <= 1'b1;
      if (output_second)
        entry_valid[output_second_row] <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (write_delay[WRITE_DELAY].valid) begin
      entry_parity[write_delay[WRITE_DELAY].row[5:0]] <= write_delay[WRITE_DELAY].row[6];
      entry_pass[write_delay[WRITE_DELAY].row[5:0]]   <= write_delay[WRITE_DELAY].pass;
    end
    if (refill_second) begin
      entry_parity[refill_second_row[5:0]] <= refill_second_row[6];
      entry_pass[refill_second_row[5:0]]   <= 2'd0;
    end
  end

  // TILE CLOCK STOP
  always_ff @(posedge datapath_clk) begin
    logic idle;
    idle = jobs_finished && !job_pipe[0][5] && !job_pipe[1][5] && !job_pipe[2][5] && !job_pipe[3][5];
    for (int k = 0; k <= WRITE_DELAY; k++)
      idle = idle && !write_delay[k].valid;
    if (!rst_n || swath_start) begin
      jobs_finished  <= 1'b0;
      drain_count    <= '0;
      tiles_finished <= 1'b0;
    end else begin
      jobs_finished <= job_index[1] == rows_plus_two
                    && (passes < 2'd2 || job_index[2] == rows_plus_two)
                    && (passes < 2'd3 || job_index[3] == rows_plus_two);
      if (!idle)
        drain_count <= '0;
      else if (drain_count != 4'(DRAIN))
        drain_count <= drain_count + 4'd1;
      tiles_finished <= idle && drain_count == 4'(DRAIN);
    end
  end

  // CHECKS
  a_one_read_source: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(((job_issue && !probe_beyond) || output_issue) && read_second));

  a_one_write_source: assert property (
    @(posedge clk) disable iff (!rst_n)
    3'(write_delay[WRITE_DELAY - 1].valid) + 3'(write_delay[WRITE_DELAY].valid)
      + 3'(refill_issue) + 3'(refill_second) <= 3'd1);

  // Nothing may change a row between the read of a pass and its write.
  a_engine_write_in_place: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_delay[WRITE_DELAY].valid |->
      entry_valid[write_delay[WRITE_DELAY].row[5:0]]
      && entry_parity[write_delay[WRITE_DELAY].row[5:0]] == write_delay[WRITE_DELAY].row[6]
      && entry_pass[write_delay[WRITE_DELAY].row[5:0]] == write_delay[WRITE_DELAY].pass - 2'd1);

  a_refill_entry_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    refill_second |-> !entry_valid[refill_second_row[5:0]]);

  a_output_entry_final: assert property (
    @(posedge clk) disable iff (!rst_n)
    output_second |-> entry_valid[output_second_row] && entry_pass[output_second_row] == passes);

endmodule
