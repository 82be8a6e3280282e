// Timing harness: link, APB and reset timing of dpc_top, one FIGURE line per result.
module dpc_timing_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GAIN = 12'h00C;
  localparam logic [11:0] PASSES = 12'h014;
  localparam logic [11:0] BANDS = 12'h018;

  localparam int BAND_BEATS = 1536;
  localparam int ROW_BEATS = 3;              // bitmap beats a row
  localparam real CORE_PERIOD = 0.68;
  localparam real CORE_FIRST = 0.44;         // first rising core_clk edge
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 60.0;      // specification minimum
  localparam real APB_RESET_NS = 40.0;       // specification minimum

  // CLOCKS
  // The APB phase keeps its edges away from the core edges.
  real apb_offset = 1.307;
  real apb_first;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    #0.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("apb_offset=%f", apb_offset));
    apb_first = apb_offset + APB_PERIOD / 2.0;
    #(apb_offset);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // Edge numbers count from 1 and give the last edge at or before t.
  function automatic longint core_edge(real t);
    return longint'($floor((t - CORE_FIRST) / CORE_PERIOD + 1e-6)) + 1;
  endfunction

  function automatic longint apb_edge(real t);
    return longint'($floor((t - apb_first) / APB_PERIOD + 1e-6)) + 1;
  endfunction

  // DEVICE UNDER TEST
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic bm_valid = 1'b0;
  logic [63:0] bm_data = '0;
  logic bm_ready;
  logic dose_valid;
  logic [63:0] dose_data;
  logic dose_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [3:0] scan_out;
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .scan_tile_in  (192'd0),
    .scan_tile_out (scan_tile_out)
  );

  // SWATH STATE
  int swath_number = 0;
  int bm_total = 0;                // beats the source sends in this swath
  int bm_next = 0;                 // number of the beat on the bus
  int bm_taken = 0;
  int dose_taken = 0;
  int dose_total = 0;              // beats the swath sends
  bit source_on = 1'b0;
  bit hold_offer = 1'b0;           // keep an offered beat across a core reset
  longint first_ready_edge = -1;
  longint first_dose_edge = -1;
  real last_dose_time = 0.0;
  longint band_start_edge[$];
  longint last_band_end_edge = -1;
  longint gap_edges[$];
  bit gap_watch = 1'b0;
  logic [63:0] first_taken_data;
  bit first_taken_seen = 1'b0;
  int first_taken_number = -1;

  task automatic new_swath(int bands);
    swath_number++;
    bm_total = ROW_BEATS * 64 * bands;
    dose_total = BAND_BEATS * bands;
    bm_next = 0;
    bm_taken = 0;
    dose_taken = 0;
    first_ready_edge = -1;
    first_dose_edge = -1;
    band_start_edge.delete();
    last_band_end_edge = -1;
    gap_edges.delete();
    first_taken_seen = 1'b0;
    first_taken_number = -1;
  endtask

  // BITMAP SOURCE
  always @(posedge core_clk) begin
    longint edge_number;
    edge_number = core_edge($realtime);
    if (bm_ready && source_on && first_ready_edge < 0)
      first_ready_edge = edge_number;
    if (bm_valid && bm_ready) begin
      if (!first_taken_seen) begin
        first_taken_data = bm_data;
        first_taken_number = bm_next;
        first_taken_seen = 1'b1;
      end
      bm_taken++;
      bm_next++;
    end
    if (!(bm_valid && !bm_ready) || !hold_offer) begin
      if (source_on && bm_next < bm_total) begin
        bm_valid <= 1'b1;
        bm_data <= {16'hB17E, 16'(swath_number), 32'(bm_next)};
      end else begin
        bm_valid <= 1'b0;
      end
    end
  end

  // DOSE SINK
  always @(posedge core_clk) begin
    longint edge_number;
    edge_number = core_edge($realtime);
    if (dose_valid && dose_ready) begin
      if (dose_taken % BAND_BEATS == 0)
        band_start_edge.push_back(edge_number);
      dose_taken++;
      if (first_dose_edge < 0)
        first_dose_edge = edge_number;
      last_dose_time = $realtime;
      if (dose_taken % BAND_BEATS == 0)
        last_band_end_edge = edge_number;
    end
    if (gap_watch && dose_ready && !dose_valid && dose_taken < dose_total)
      gap_edges.push_back(edge_number);
  end

  // APB MASTER
  longint start_accept_core = 0;   // last core edge at or before the edge that accepts START
  longint last_setup_edge;
  longint last_access_edge;

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == CTRL && apb_pwdata[0] && !apb_pslverr)
      start_accept_core = core_edge($realtime);
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge apb_clk);
    last_setup_edge = apb_edge($realtime);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1)
      @(posedge apb_clk);
    last_access_edge = apb_edge($realtime);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic configure(int passes, int bands);
    logic error;
    apb_write(PASSES, passes, error);
    if (error)
      $error("TIMING ERROR PASSES write refused");
    apb_write(BANDS, bands, error);
    if (error)
      $error("TIMING ERROR BANDS write refused");
  endtask

  task automatic start_swath(int bands);
    logic error;
    new_swath(bands);
    source_on = 1'b1;
    apb_write(CTRL, 32'h1, error);
    if (error)
      $error("TIMING ERROR START refused");
  endtask

  task automatic clear_status();
    logic error;
    apb_write(STATUS, 32'h6, error);
    repeat (12) @(posedge apb_clk);
    source_on = 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do
      apb_read(STATUS, status);
    while (status[0]);
    clear_status();
  endtask

  task automatic pulse_apb_reset();
    apb_rst_n = 1'b0;
    #(APB_RESET_NS);
    apb_rst_n = 1'b1;
  endtask

  task automatic power_up();
    #0.011;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
  endtask

  // APB BLOCK TRACE
  // Values just after each apb_clk edge, by edge number. A register as it
  // stands at edge e is therefore the entry of edge e - 1.
  typedef struct {
    bit busy;
    bit status_busy;
    bit done;
    bit abort;
    bit core_in_reset;
    bit start_allowed;
    bit rst_n;
    bit pready;
    int gain;
  } apb_state_t;

  apb_state_t trace[longint];
  bit tracing = 1'b0;

  always @(posedge apb_clk) begin
    apb_state_t state;
    longint edge_number;
    edge_number = apb_edge($realtime);
    #0.001;
    if (tracing) begin
      state.busy = dut.u_apb.busy;
      state.status_busy = dut.u_apb.status_busy;
      state.done = dut.u_apb.done;
      state.abort = dut.u_apb.abort;
      state.core_in_reset = dut.u_apb.core_in_reset;
      state.start_allowed = dut.u_apb.start_allowed;
      state.rst_n = dut.u_apb.rst_n;
      state.pready = apb_pready;
      state.gain = dut.u_apb.gain;
      trace[edge_number] = state;
    end
  end

  function automatic bit field(longint edge_number, string name);
    case (name)
      "status_busy": return trace[edge_number].status_busy;
      "done": return trace[edge_number].done;
      "abort": return trace[edge_number].abort;
      "core_in_reset": return trace[edge_number].core_in_reset;
      "start_allowed": return trace[edge_number].start_allowed;
      "pready": return trace[edge_number].pready;
      default: $error("TIMING ERROR no trace field %s", name);
    endcase
    return 1'b0;
  endfunction

  // First traced edge from first_edge on at which the field has the value, or -1.
  function automatic longint find_edge(string name, bit value, longint first_edge);
    longint edge_number;
    edge_number = first_edge;
    while (trace.exists(edge_number)) begin
      if (field(edge_number, name) == value)
        return edge_number;
      edge_number++;
    end
    return -1;
  endfunction

  function automatic int min_of(int values[$]);
    int result = values[0];
    foreach (values[i])
      if (values[i] < result)
        result = values[i];
    return result;
  endfunction

  function automatic int max_of(int values[$]);
    int result = values[0];
    foreach (values[i])
      if (values[i] > result)
        result = values[i];
    return result;
  endfunction

  // FIRST BEAT AND BAND TIME
  task automatic test_latency();
    int bands = 3;
    for (int passes = 1; passes <= 3; passes++) begin
      int band_times[$];
      configure(passes, bands);
      start_swath(bands);
      wait_idle();
      if (band_start_edge.size() != bands || dose_taken != bands * BAND_BEATS)
        $error("TIMING ERROR passes=%0d took %0d dose beats in %0d bands", passes, dose_taken, band_start_edge.size());
      for (int band = 1; band < bands; band++)
        band_times.push_back(band_start_edge[band] - band_start_edge[band - 1]);
      band_times.push_back(last_band_end_edge - band_start_edge[bands - 1] + 1);
      $display("FIGURE first_beat lanes=%0d passes=%0d from_ready=%0d from_start=%0d ready_after_start=%0d",
               dpc_pkg::LANES, passes, first_dose_edge - first_ready_edge, first_dose_edge - start_accept_core,
               first_ready_edge - start_accept_core);
      $display("FIGURE band_time lanes=%0d passes=%0d bands=%0d min=%0d max=%0d",
               dpc_pkg::LANES, passes, bands, min_of(band_times), max_of(band_times));
    end
  endtask

  // OUTPUT ROW BUFFERS
  // The dose link is closed from the swath start until the bitmap stops, and
  // then opened for one beat at a time until the bitmap moves again.
  task automatic test_buffers();
    int passes = 3;
    int quiet = 0;
    int taken_at_stall;
    int sent_at_next_take = -1;
    int port_stage_beats = -1;
    void'($value$plusargs("passes=%d", passes));
    configure(passes, 2);
    dose_ready = 1'b0;
    start_swath(2);

    while (quiet < 3000) begin
      int taken = bm_taken;
      @(posedge core_clk);
      quiet = (bm_taken == taken) ? quiet + 1 : 0;
    end
    taken_at_stall = bm_taken;

    for (int sent = 1; sent <= 2 * 24; sent++) begin
      @(posedge core_clk);
      dose_ready <= 1'b1;
      wait (dose_taken == sent);
      dose_ready <= 1'b0;
      repeat (600) @(posedge core_clk);
      if (bm_taken > taken_at_stall) begin
        sent_at_next_take = sent;
        port_stage_beats = int'(dut.u_output.out_valid) + int'(dut.u_output.skid_valid);
        break;
      end
    end
    $display("FIGURE row_buffers passes=%0d taken_at_stall=%0d quiet_cycles=%0d next_row=%0d sent_at_next_take=%0d port_stage_beats=%0d",
             passes, taken_at_stall, quiet, taken_at_stall / ROW_BEATS, sent_at_next_take, port_stage_beats);
  endtask

  // APB PHASES
  // GAIN writes and STATUS reads run back to back across BUSY's fall, started
  // one edge later in each swath, so that some transfer sees BUSY change
  // between its setup edge and its access edge.
  task automatic test_apb_phase();
    int reads = 0;
    int read_setup = 0;
    int read_access = 0;
    int writes = 0;
    int write_setup = 0;
    int write_access = 0;
    int accepted = 0;
    int land_access = 0;
    for (int shift = 0; shift < 6; shift++) begin
      longint setup_edge[$];
      longint access_edge[$];
      bit is_write[$];
      logic [31:0] result[$];
      int value[$];
      configure(1, 1);
      trace.delete();
      tracing = 1'b1;
      start_swath(1);
      wait (dose_taken >= BAND_BEATS - 60);
      repeat (shift) @(posedge apb_clk);

      for (int k = 0; k < 8; k++) begin
        logic [31:0] data;
        logic error;
        apb_write(GAIN, 32'(k + 1 + 8 * shift), error);
        is_write.push_back(1'b1);
        setup_edge.push_back(last_setup_edge);
        access_edge.push_back(last_access_edge);
        result.push_back({31'd0, error});
        value.push_back(k + 1 + 8 * shift);
        apb_read(STATUS, data);
        is_write.push_back(1'b0);
        setup_edge.push_back(last_setup_edge);
        access_edge.push_back(last_access_edge);
        result.push_back(data);
        value.push_back(0);
      end
      repeat (2) @(posedge apb_clk);
      tracing = 1'b0;

      foreach (is_write[i]) begin
        bit busy_at_setup = trace[setup_edge[i] - 1].status_busy;
        bit busy_at_access = trace[access_edge[i] - 1].status_busy;
        if (is_write[i]) begin
          bit was_accepted = !result[i][0];
          writes++;
          write_setup += (was_accepted == !busy_at_setup);
          write_access += (was_accepted == !busy_at_access);
          if (was_accepted) begin
            accepted++;
            land_access += (trace[access_edge[i] - 1].gain != value[i] && trace[access_edge[i]].gain == value[i]);
          end
        end else begin
          reads++;
          read_setup += (result[i][0] == busy_at_setup);
          read_access += (result[i][0] == busy_at_access);
        end
      end
      clear_status();
    end
    $display("FIGURE apb_phase reads=%0d read_setup_end=%0d read_access=%0d writes=%0d write_setup_end=%0d write_access=%0d accepted=%0d land_access=%0d",
             reads, read_setup, read_access, writes, write_setup, write_access, accepted, land_access);
  endtask

  // DONE AFTER THE LAST BEAT
  // A stall before the last beat moves its phase against apb_clk.
  task automatic test_done();
    int done_edges[$];
    configure(1, 1);
    for (int extra = 0; extra < 16; extra++) begin
      longint first_after;
      trace.delete();
      tracing = 1'b1;
      start_swath(1);
      wait (dose_taken == BAND_BEATS - 2);
      dose_ready <= 1'b0;
      repeat (extra) @(posedge core_clk);
      dose_ready <= 1'b1;
      wait (dose_taken == BAND_BEATS);
      repeat (30) @(posedge apb_clk);
      tracing = 1'b0;
      first_after = apb_edge(last_dose_time) + 1;
      done_edges.push_back(find_edge("done", 1'b1, first_after) - first_after + 1);
      clear_status();
    end
    $display("FIGURE done_edge samples=%0d min=%0d max=%0d", done_edges.size(), min_of(done_edges), max_of(done_edges));
  endtask

  // CORE RESET IN MID-SWATH
  task automatic test_core_reset();
    int abort_edges[$];
    int rise_edges[$];
    int fall_edges[$];
    configure(1, 2);
    for (int offset = 0; offset < 14; offset++) begin
      longint assert_edge;
      longint release_edge;
      trace.delete();
      tracing = 1'b1;
      start_swath(2);
      wait (dose_taken >= 100);
      @(posedge apb_clk);
      #(0.5 + offset * 0.71);
      core_rst_n = 1'b0;
      assert_edge = apb_edge($realtime) + 1;
      source_on = 1'b0;
      #(CORE_RESET_NS + offset * 0.37);
      core_rst_n = 1'b1;
      release_edge = apb_edge($realtime) + 1;
      repeat (10) @(posedge apb_clk);
      tracing = 1'b0;
      abort_edges.push_back(find_edge("abort", 1'b1, assert_edge) - assert_edge + 1);
      rise_edges.push_back(find_edge("core_in_reset", 1'b1, assert_edge) - assert_edge + 1);
      fall_edges.push_back(find_edge("core_in_reset", 1'b0, release_edge) - release_edge + 1);
      clear_status();
    end
    $display("FIGURE abort_edge samples=%0d min=%0d max=%0d", abort_edges.size(), min_of(abort_edges), max_of(abort_edges));
    $display("FIGURE core_reset_edge samples=%0d rise_min=%0d rise_max=%0d fall_min=%0d fall_max=%0d",
             rise_edges.size(), min_of(rise_edges), max_of(rise_edges), min_of(fall_edges), max_of(fall_edges));
  endtask

  // APB RESET RELEASE
  // A GAIN write is held from the release on and completes at the first
  // edge with apb_pready high.
  task automatic test_apb_release();
    int ready_edges[$];
    int transfer_edges[$];
    int landed = 0;
    for (int offset = 0; offset < 14; offset++) begin
      longint release_edge;
      trace.delete();
      tracing = 1'b1;
      @(posedge apb_clk);
      #(0.5 + offset * 0.71);
      pulse_apb_reset();
      release_edge = apb_edge($realtime) + 1;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= GAIN;
      apb_pwdata <= 32'(offset + 3);
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1)
        @(posedge apb_clk);
      transfer_edges.push_back(apb_edge($realtime) - release_edge + 1);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      @(posedge apb_clk);
      #0.001;
      landed += (dut.u_apb.gain == offset + 3);
      ready_edges.push_back(find_edge("pready", 1'b1, release_edge) - release_edge + 1);
      tracing = 1'b0;
      repeat (3) @(posedge apb_clk);
    end
    $display("FIGURE apb_release samples=%0d ready_min=%0d ready_max=%0d transfer_min=%0d transfer_max=%0d landed=%0d",
             ready_edges.size(), min_of(ready_edges), max_of(ready_edges), min_of(transfer_edges),
             max_of(transfer_edges), landed);
  endtask

  // START AFTER AN APB RESET
  // The reset is placed from 120 ns before the last beat to 48 ns after it,
  // and early in the swath. A START is accepted when its setup phase ends at
  // an edge at which start_allowed and the synchronized reset stand high and
  // apb_pready is high at the access edge.
  task automatic test_start_refused();
    int after_later[$];
    configure(1, 1);
    for (int n = 0; n < 28; n++) begin
      longint release_edge;
      longint busy_fall = -1;
      longint later;
      longint accept = -1;
      real reset_at;
      trace.delete();
      tracing = 1'b1;
      start_swath(1);
      if (n < 24) begin
        reset_at = -120.0 + n * 7.3;   // ns from the last dose beat
        if (reset_at < 0.0) begin
          wait (dose_taken >= BAND_BEATS + int'($floor(reset_at / CORE_PERIOD)));
          #(reset_at - CORE_PERIOD * $floor(reset_at / CORE_PERIOD) + 0.21);
        end else begin
          wait (dose_taken == BAND_BEATS);
          #(reset_at + 0.21);
        end
      end else begin
        repeat (20 + n) @(posedge apb_clk);
        #2.0;
      end
      pulse_apb_reset();
      release_edge = apb_edge($realtime) + 1;
      wait (dose_taken == BAND_BEATS);
      repeat (20) @(posedge apb_clk);
      tracing = 1'b0;

      foreach (trace[e])
        if (trace.exists(e - 1) && trace[e - 1].status_busy && !trace[e].status_busy)
          busy_fall = e + 1;
      later = (busy_fall > release_edge) ? busy_fall : release_edge;
      foreach (trace[e])
        if (accept < 0 && e + 1 >= later && trace.exists(e + 1) && trace[e].start_allowed && trace[e].rst_n
            && trace[e + 1].pready)
          accept = e + 1;
      if (busy_fall < 0 || accept < 0)
        $error("TIMING ERROR start_refused n=%0d busy_fall=%0d accept=%0d", n, busy_fall, accept);
      after_later.push_back(accept - later);
      clear_status();
    end
    $display("FIGURE start_refused samples=%0d min=%0d max=%0d", after_later.size(), min_of(after_later),
             max_of(after_later));
  endtask

  // ONE STALL
  // A stall starts when dose_taken mod 24 equals beat, when dose_taken equals
  // beat for a beat of 24 or more, or at START's access edge for beat -1. A
  // gap is a run of cycles with dose_ready high and dose_valid low in the 400
  // cycles after dose_ready rises, before the swath's last beat. settle is
  // the number of cycles from the stall's first to the last in which a
  // bitmap beat was taken, a beat entered a bitmap row, a refill ended,
  // row_ready changed, a read, write or job left the sequencer, an output
  // read was issued or on its way, or a beat moved out of a row buffer.
  longint activity_edge = -1;
  bit activity_watch = 1'b0;
  logic activity_row_ready;

  always @(posedge core_clk) begin
    if (activity_watch && ((bm_valid && bm_ready) || dut.u_input.beat_valid || dut.u_input.refill_done
        || dut.u_input.row_ready != activity_row_ready || dut.u_seq.read_stream[7] || dut.u_seq.write_stream[8]
        || dut.u_seq.job_stream[5] || dut.u_seq.row_issue || dut.u_output.mark != '0 || dut.u_output.move))
      activity_edge = core_edge($realtime);
    activity_row_ready = dut.u_input.row_ready;
  end

  task automatic stall_sample(int length, int beat, output int gaps, output int longest, output int latest_end,
                              output int settle);
    longint stall_edge;
    longint resume_edge;
    int run = 0;
    gaps = 0;
    longest = 0;
    latest_end = 0;
    if (beat >= 24) begin
      wait (dose_taken == beat);
      dose_ready <= 1'b0;
      stall_edge = core_edge($realtime) + 1;
    end else if (beat >= 0) begin
      wait (dose_taken % 24 == beat);
      dose_ready <= 1'b0;
      stall_edge = core_edge($realtime) + 1;
    end else begin
      // Called as START's access completes: the stall counts from that edge.
      stall_edge = core_edge($realtime) + 1;
    end
    activity_edge = -1;
    activity_watch = 1'b1;
    do
      @(posedge core_clk);
    while (core_edge($realtime) < stall_edge + length - 1);
    activity_watch = 1'b0;
    settle = (activity_edge < 0) ? 0 : int'(activity_edge - stall_edge + 1);
    dose_ready <= 1'b1;
    resume_edge = core_edge($realtime) + 1;
    gap_edges.delete();
    gap_watch = 1'b1;
    repeat (400) @(posedge core_clk);
    gap_watch = 1'b0;
    foreach (gap_edges[i]) begin
      if (i == 0 || gap_edges[i] != gap_edges[i - 1] + 1) begin
        gaps++;
        run = 0;
      end
      run++;
      if (run > longest)
        longest = run;
      if (gap_edges[i] - resume_edge + 1 > latest_end)
        latest_end = gap_edges[i] - resume_edge + 1;
    end
  endtask

  // DOSE LINK AFTER A STALL
  // Twelve lengths, each stall starting at a different beat of the row.
  task automatic test_stall();
    int lengths[12] = '{1, 2, 3, 5, 7, 10, 13, 24, 30, 50, 100, 300};
    int bands = 60;
    int all_gaps = 0;
    int all_longest = 0;
    int all_end = 0;
    configure(3, bands);
    start_swath(bands);
    wait (first_dose_edge > 0);
    repeat (600) @(posedge core_clk);
    foreach (lengths[l]) begin
      int most_gaps = 0;
      int longest = 0;
      int latest_end = 0;
      for (int place = 0; place < 12; place++) begin
        int gaps, run_longest, run_end, settle;
        int beat = (place * 7 + l) % 24;
        if (dose_taken > (bands - 1) * BAND_BEATS)
          $error("TIMING ERROR stall test ran into the end of the swath");
        stall_sample(lengths[l], beat, gaps, run_longest, run_end, settle);
        if (gaps > most_gaps)
          most_gaps = gaps;
        if (run_longest > longest)
          longest = run_longest;
        if (run_end > latest_end)
          latest_end = run_end;
      end
      $display("FIGURE stall_gap length=%0d samples=12 gaps_max=%0d gap_max=%0d end_max=%0d",
               lengths[l], most_gaps, longest, latest_end);
      if (most_gaps > all_gaps) all_gaps = most_gaps;
      if (longest > all_longest) all_longest = longest;
      if (latest_end > all_end) all_end = latest_end;
    end
    $display("FIGURE stall_gap length=1-300 samples=%0d gaps_max=%0d gap_max=%0d end_max=%0d",
             12 * $size(lengths), all_gaps, all_longest, all_end);
  endtask

  // DOSE LINK AFTER A STALL, EVERY LENGTH
  // Stalls of every length from +length_from to +length_to. By default each
  // starts at every beat of a row, one after another in one swath. +fresh
  // gives each its own swath, 600 cycles after the first beat, and +early
  // right after the first 1 to 24 beats. +align puts a first stall of 0 to
  // 23 cycles 400 cycles ahead of each, which moves the phase of the row
  // buffers against the frame. +from_start holds dose_ready low from the edge
  // that accepts START, and +late=1 starts one stall a length in the last 72
  // beats of a one-band swath. +late=2 first holds dose_ready low for 1,600
  // cycles, which fills the ring, and then starts one stall a length in the
  // last 1,600 beats of a two-band swath, where the ring drains.
  task automatic test_stall_sweep();
    int passes = 3;
    int length_from = 1;
    int length_to = 300;
    int align = 0;
    int fresh = 0;
    int early = 0;
    int from_start = 0;
    int late = 0;
    int bands;
    int samples = 0;
    int all_gaps = 0;
    int all_longest = 0;
    int all_end = 0;
    int settle_max = 0;
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("length_from=%d", length_from));
    void'($value$plusargs("length_to=%d", length_to));
    void'($value$plusargs("align=%d", align));
    void'($value$plusargs("fresh=%d", fresh));
    void'($value$plusargs("early=%d", early));
    void'($value$plusargs("from_start=%d", from_start));
    void'($value$plusargs("late=%d", late));
    if (early || from_start || late)
      fresh = 1;
    bands = (late == 1) ? 1 : fresh ? 2 : 65535;
    for (int length = length_from; length <= length_to; length++) begin
      for (int shift = 0; shift < (align ? 24 : 1); shift++) begin
        for (int beat = 0; beat < ((from_start || late) ? 1 : 24); beat++) begin
          int gaps, longest, latest_end, settle, start;
          if (fresh || samples == 0) begin
            configure(passes, bands);
            if (from_start)
              dose_ready = 1'b0;
            start_swath(bands);
            if (!from_start) begin
              wait (first_dose_edge > 0);
              if (!early)
                repeat (600) @(posedge core_clk);
              if (late == 2) begin
                dose_ready <= 1'b0;
                repeat (1600) @(posedge core_clk);
                dose_ready <= 1'b1;
              end
            end
          end
          if (!late && dose_taken > (bands - 1) * BAND_BEATS)
            $error("TIMING ERROR stall sweep ran into the end of the swath");
          if (align) begin
            if (shift > 0) begin
              dose_ready <= 1'b0;
              repeat (shift) @(posedge core_clk);
              dose_ready <= 1'b1;
            end
            repeat (400) @(posedge core_clk);
          end
          // dose_total is the new swath's only once it has started.
          start = from_start ? -1
                : (late == 1) ? dose_total - 1 - (length * 7) % 72
                : (late == 2) ? dose_total - 1 - (length * 7) % 1600
                : beat;
          stall_sample(length, start, gaps, longest, latest_end, settle);
          samples++;
          if (gaps > all_gaps) all_gaps = gaps;
          if (longest > all_longest) all_longest = longest;
          if (latest_end > all_end) all_end = latest_end;
          if (settle > settle_max) settle_max = settle;
          if (fresh)
            wait_idle();
        end
      end
    end
    $display("FIGURE stall_sweep lanes=%0d passes=%0d length=%0d-%0d align=%0d fresh=%0d early=%0d from_start=%0d late=%0d samples=%0d gaps_max=%0d gap_max=%0d end_max=%0d settle_max=%0d",
             dpc_pkg::LANES, passes, length_from, length_to, align, fresh, early, from_start, late, samples, all_gaps,
             all_longest, all_end, settle_max);
  endtask

  // BEAT HELD ACROSS A CORE RESET
  // Case waiting: bm_ready is low after the stall and the beat waits. Case
  // offered: the reset asserts in a cycle in which bm_ready is high.
  task automatic test_held_beat();
    string case_names[2] = '{"waiting", "offered"};
    hold_offer = 1'b1;
    foreach (case_names[c]) begin
      logic [63:0] offered;
      int taken_before;
      int keep_next;
      configure(1, 2);
      dose_ready = 1'b0;
      start_swath(2);
      wait (bm_taken >= 150);
      @(posedge core_clk);
      #0.204;
      if (c == 0) begin
        int quiet = 0;
        while (quiet < 200) begin
          int taken = bm_taken;
          @(posedge core_clk);
          quiet = (bm_taken == taken) ? quiet + 1 : 0;
        end
        #0.204;
      end else begin
        while (!(bm_ready && bm_valid)) begin
          @(posedge core_clk);
          #0.204;
        end
      end
      offered = bm_data;
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      dose_ready = 1'b1;
      repeat (10) @(posedge apb_clk);
      clear_status();
      source_on = 1'b1;
      taken_before = bm_taken;
      repeat (2000) @(posedge core_clk);
      taken_before = bm_taken - taken_before;

      // The source does not restart its sequence.
      keep_next = bm_next;
      configure(1, 1);
      start_swath(1);
      bm_next = keep_next;
      bm_total = keep_next + ROW_BEATS * 64;
      wait (first_taken_seen);
      $display("FIGURE held_beat case=%s taken_before_start=%0d first_is_held=%0d", case_names[c], taken_before,
               first_taken_data === offered);
      wait_idle();
    end
    hold_offer = 1'b0;
  endtask

  // CORE RESET AFTER AN APB RESET
  task automatic test_core_after_apb();
    int running_on = 0;
    int busy_fell = 0;
    int done_set = 0;
    int abort_set = 0;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] data;
      longint assert_edge;
      configure(1, 2);
      trace.delete();
      tracing = 1'b1;
      start_swath(2);
      wait (dose_taken >= 50);
      @(posedge apb_clk);
      #2.0;
      pulse_apb_reset();
      repeat (5) @(posedge apb_clk);
      apb_read(STATUS, data);
      running_on += data[0];
      repeat (20) @(posedge apb_clk);
      #(3.0 + k * 2.3);
      core_rst_n = 1'b0;
      assert_edge = apb_edge($realtime) + 1;
      source_on = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      for (int i = 0; i < 20; i++) begin
        apb_read(STATUS, data);
        if (data[2:1] != 2'b00)
          $error("TIMING ERROR STATUS %h after the core reset", data);
        if (!data[0]) begin
          busy_fell++;
          break;
        end
      end
      repeat (10) @(posedge apb_clk);
      tracing = 1'b0;
      done_set += (find_edge("done", 1'b1, assert_edge) > 0);
      abort_set += (find_edge("abort", 1'b1, assert_edge) > 0);
      clear_status();
    end
    $display("FIGURE core_after_apb_reset samples=4 running_on=%0d busy_fell=%0d done=%0d abort=%0d",
             running_on, busy_fell, done_set, abort_set);
  endtask

  // TEST SELECTION
  initial begin
    string test_name;
    real watchdog_ns;
    test_name = "latency";
    watchdog_ns = 5000000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        $error("TIMING ERROR watchdog");
        $finish;
      end
    join_none
    power_up();
    case (test_name)
      "latency": test_latency();
      "buffers": test_buffers();
      "apb_phase": test_apb_phase();
      "done": test_done();
      "core_reset": test_core_reset();
      "apb_release": test_apb_release();
      "start_refused": test_start_refused();
      "stall": test_stall();
      "stall_sweep": test_stall_sweep();
      "held_beat": test_held_beat();
      "core_after_apb": test_core_after_apb();
      default: $error("TIMING ERROR unknown test %s", test_name);
    endcase
    $display("TIMING END %s", test_name);
    $finish;
  end

endmodule
