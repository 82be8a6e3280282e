// Self-checking top-level testbench of the corrector.
module dpc_tb;

  import dpc_model_pkg::*;

  localparam int DOSE_BEATS_PER_ROW = 24;
  localparam int BITMAP_BEATS_PER_ROW = 3;
  localparam int BAND_DOSE_BEATS = DOSE_BEATS_PER_ROW * BAND_ROWS;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] KERNEL = 12'h008;
  localparam logic [11:0] GAIN = 12'h00C;
  localparam logic [11:0] LEVEL = 12'h010;
  localparam logic [11:0] PASSES = 12'h014;
  localparam logic [11:0] BANDS = 12'h018;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORT = 2;
  localparam int CORE_RESET = 3;

  localparam real APB_PERIOD = 10.0;

  // CLOCKS AND RESETS
  real core_period = 0.68;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // Clock phases are chosen so that no core edge ever meets an APB edge.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.307;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // DEVICE UNDER TEST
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [191:0] scan_tile_in = '0;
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_tile_in  (scan_tile_in),
    .scan_tile_out (scan_tile_out)
  );

  // ERRORS
  int errors = 0;
  string test_name = "workload";
  bit verbose = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  // A failed $error stops the simulator, so it comes after the verdict line.
  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("testbench found %0d errors", errors);
    end
    $finish(0);
  endtask

  // RANDOM NUMBERS
  // Each process has its own generator, so runs repeat in any simulator.
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned test_random = 32'h2545_f491;
  int unsigned bitmap_random = 32'h9e37_79b9;
  int unsigned dose_random = 32'h7f4a_7c15;

  function automatic int random_range(int low, int high);
    return low + int'(next_random(test_random) % (high - low + 1));
  endfunction

  // SWATH STATE
  logic [COLUMNS-1:0] image[];
  dpc_model model;
  bit swath_open = 1'b0;       // bm_ready and dose_valid may be high
  int bitmap_beats = 0;         // beats that the bench sends
  int swath_bitmap_beats = 0;   // beats that the swath may take
  int bitmap_count = 0;
  int feed_epoch = 0;
  int dose_beats = 0;
  int dose_count = 0;
  longint core_cycles = 0;
  longint band_end_cycle[$];
  realtime band_end_time[$];
  int bitmap_gap_percent = 0;
  int dose_stall_percent = 0;
  dpc_settings_t registers;    // what the configuration registers hold
  bit ports_judged = 1'b1;     // low while the core may still be in its start state

  always @(negedge core_rst_n)
    swath_open = 1'b0;

  // BITMAP SOURCE
  int driver_epoch = 0;
  int bitmap_run = 0;
  bit bitmap_hold = 1'b0;

  always @(posedge core_clk) begin
    logic [COLUMNS-1:0] row_bits;
    bit restart;

    core_cycles++;
    if (bm_ready && !swath_open && ports_judged)
      fail($sformatf("bm_ready high outside a swath (core_rst_n %b)", core_rst_n));
    if (bm_ready && bitmap_count >= swath_bitmap_beats && ports_judged)
      fail("bm_ready high after the swath's last bitmap beat");

    if (bm_valid && bm_ready) begin
      if (!swath_open || bitmap_count >= bitmap_beats)
        fail("bitmap beat taken outside a swath");
      bitmap_count++;
    end

    restart = (driver_epoch != feed_epoch);
    if (restart) begin
      driver_epoch = feed_epoch;
      bitmap_count = 0;
    end

    if (restart || !(bm_valid && !bm_ready)) begin
      if (bitmap_run == 0) begin
        bitmap_hold = (next_random(bitmap_random) % 100) < bitmap_gap_percent;
        bitmap_run = 1 + int'(next_random(bitmap_random) % 12);
      end
      bitmap_run--;
      if (bitmap_count < bitmap_beats && !bitmap_hold) begin
        row_bits = image[bitmap_count / BITMAP_BEATS_PER_ROW];
        bm_valid <= 1'b1;
        bm_data <= row_bits[64 * (bitmap_count % BITMAP_BEATS_PER_ROW) +: 64];
      end else begin
        bm_valid <= 1'b0;
      end
    end
  end

  // DOSE SINK AND CHECKER
  int dose_run = 0;
  bit dose_hold = 1'b0;

  always @(posedge core_clk) begin
    int row;
    int beat;
    logic [63:0] expected;

    if (dose_valid && !swath_open && ports_judged)
      fail("dose_valid high outside a swath");

    if (dose_valid && dose_ready && ports_judged) begin
      if (!swath_open || dose_count >= dose_beats) begin
        fail("dose beat sent outside a swath");
      end else begin
        row = dose_count / DOSE_BEATS_PER_ROW;
        beat = dose_count % DOSE_BEATS_PER_ROW;
        expected = model.expected_beat(row, beat);
        if (dose_data !== expected)
          fail($sformatf("dose row %0d beat %0d is %h, model %h", row, beat, dose_data, expected));
        dose_count++;
        if (dose_count % BAND_DOSE_BEATS == 0) begin
          band_end_cycle.push_back(core_cycles);
          band_end_time.push_back($realtime);
        end
      end
    end

    if (dose_run == 0) begin
      dose_hold = (next_random(dose_random) % 100) < dose_stall_percent;
      dose_run = 1 + int'(next_random(dose_random) % 16);
    end
    dose_run--;
    dose_ready <= !dose_hold;
  end

  // PORT RULES AT RESET
  property core_ports_closed;
    @(posedge core_clk) !core_rst_n |-> !bm_ready && !dose_valid;
  endproperty

  property dose_held;
    @(posedge core_clk) disable iff (!core_rst_n || !ports_judged)
      dose_valid && !dose_ready |=> dose_valid && $stable(dose_data);
  endproperty

  property apb_closed;
    @(posedge apb_clk) !apb_rst_n |-> !apb_pready;
  endproperty

  assert property (core_ports_closed)
    else fail("bm_ready or dose_valid high at a core_clk edge in core reset");
  assert property (dose_held)
    else fail("dose beat changed or withdrawn before it was taken");
  assert property (apb_closed)
    else fail("apb_pready high at an apb_clk edge in APB reset");

  // APB MASTER
  int apb_wait_states = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    apb_wait_states = 0;
    while (apb_pready !== 1'b1) begin
      apb_wait_states++;
      if (apb_wait_states > 50) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h ended with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b1)
      fail($sformatf("write of %h to %h was not refused", data, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // REGISTER IMAGES
  function automatic logic [31:0] kernel_word(dpc_settings_t settings);
    return {8'h00, 8'(settings.k2), 8'(settings.k1), 8'(settings.k0)};
  endfunction

  task automatic configure(dpc_settings_t settings);
    apb_write(KERNEL, kernel_word(settings));
    apb_write(GAIN, 32'(settings.gain));
    apb_write(LEVEL, 32'(settings.level));
    apb_write(PASSES, 32'(settings.passes));
    apb_write(BANDS, 32'(settings.bands));
    registers = settings;
  endtask

  task automatic expect_configuration(dpc_settings_t settings);
    expect_register(KERNEL, kernel_word(settings));
    expect_register(GAIN, 32'(settings.gain));
    expect_register(LEVEL, 32'(settings.level));
    expect_register(PASSES, 32'(settings.passes));
    expect_register(BANDS, 32'(settings.bands));
  endtask

  function automatic dpc_settings_t make_settings(int k0, int k1, int k2, int gain, int level, int passes, int bands);
    dpc_settings_t settings;
    settings.k0 = k0;
    settings.k1 = k1;
    settings.k2 = k2;
    settings.gain = gain;
    settings.level = level;
    settings.passes = passes;
    settings.bands = bands;
    return settings;
  endfunction

  // A random kernel with K2 even and 2 K0 + 2 K1 + K2 = 256
  function automatic dpc_settings_t random_settings(int bands);
    dpc_settings_t settings;
    settings.k0 = random_range(0, 128);
    settings.k1 = random_range(0, 128 - settings.k0);
    settings.k2 = 256 - 2 * settings.k0 - 2 * settings.k1;
    if (settings.k2 > 254) begin
      settings.k1 = 1;
      settings.k2 = 254;
    end
    settings.gain = random_range(0, 63);
    settings.level = random_range(0, 255);
    settings.passes = random_range(1, 3);
    settings.bands = bands;
    return settings;
  endfunction

  // TARGET IMAGES
  task automatic random_image(int bands, int density_percent);
    logic [COLUMNS-1:0] row_bits;
    image = new[BAND_ROWS * bands];
    for (int row = 0; row < BAND_ROWS * bands; row++) begin
      for (int column = 0; column < COLUMNS; column++)
        row_bits[column] = (next_random(test_random) % 100) < density_percent;
      image[row] = row_bits;
    end
  endtask

  task automatic uniform_image(int bands);
    image = new[BAND_ROWS * bands];
    foreach (image[row])
      image[row] = '1;
  endtask

  // Blocks that straddle every band edge and every strip edge, with a
  // different pattern on each side of a strip edge.
  task automatic edge_image(int bands);
    logic [COLUMNS-1:0] row_bits;
    int band_row;
    int strip_column;
    image = new[BAND_ROWS * bands];
    for (int row = 0; row < BAND_ROWS * bands; row++) begin
      band_row = row % BAND_ROWS;
      for (int column = 0; column < COLUMNS; column++) begin
        strip_column = column % 16;
        row_bits[column] =
          ((band_row >= 61 || band_row <= 2) && ((column / 3) % 2 == 0)) ||
          ((strip_column == 14 || strip_column == 1) && (row % 3 != 0)) ||
          (strip_column == 15 && row % 2 == 1) ||
          ((row * 7 + column * 3) % 11 == 0);
      end
      image[row] = row_bits;
    end
  endtask

  // SWATH CONTROL
  // The model may cover only the first bands of a longer swath. Its last
  // rows then differ from the swath's, because the swath goes on below them.
  task automatic prepare_swath(dpc_settings_t settings, int model_bands = 0);
    dpc_settings_t model_settings;
    model_settings = settings;
    if (model_bands > 0)
      model_settings.bands = model_bands;
    model = new(model_settings, image);
    bitmap_beats = BITMAP_BEATS_PER_ROW * model.rows;
    swath_bitmap_beats = BITMAP_BEATS_PER_ROW * BAND_ROWS * settings.bands;
    dose_beats = DOSE_BEATS_PER_ROW * model.rows;
    dose_count = 0;
    band_end_cycle.delete();
    band_end_time.delete();
    feed_epoch++;
  endtask

  // Writes START and reads STATUS in the very next access.
  task automatic start_swath(bit irq_enable);
    logic [31:0] unused;
    logic error;
    logic [31:0] status;
    swath_open = 1'b1;
    apb_access(1'b1, CTRL, {30'd0, irq_enable, 1'b1}, unused, error);
    if (error !== 1'b0) begin
      fail("START refused while idle");
      swath_open = 1'b0;
      return;
    end
    apb_read(STATUS, status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("first STATUS after START is %h", status));
  endtask

  // Polls STATUS until BUSY falls. BUSY must never fall without DONE.
  task automatic finish_swath(bit irq_enable, bit clear_done = 1'b1);
    logic [31:0] status;
    forever begin
      apb_read(STATUS, status);
      if (!status[BUSY])
        break;
      if (status[DONE] || status[ABORT])
        fail($sformatf("STATUS %h shows BUSY with DONE or ABORT", status));
    end
    if (status[3:0] !== 4'b0010)
      fail($sformatf("STATUS at completion is %h", status));
    if (dose_count != dose_beats)
      fail($sformatf("swath completed after %0d of %0d dose beats", dose_count, dose_beats));
    if (bitmap_count != bitmap_beats)
      fail($sformatf("swath completed after %0d of %0d bitmap beats", bitmap_count, bitmap_beats));
    swath_open = 1'b0;

    apb_idle(2);
    if (irq !== irq_enable)
      fail($sformatf("irq is %b at completion with IRQ_EN %b", irq, irq_enable));
    if (!clear_done)
      return;
    apb_write(STATUS, 32'h2);
    expect_register(STATUS, 32'h0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq still high after DONE was cleared");

    // The completion handshake closes a few cycles after DONE.
    apb_idle(8);
  endtask

  function automatic bit same_settings(dpc_settings_t first, dpc_settings_t second);
    return first.k0 == second.k0 && first.k1 == second.k1 && first.k2 == second.k2 &&
           first.gain == second.gain && first.level == second.level &&
           first.passes == second.passes && first.bands == second.bands;
  endfunction

  task automatic run_swath(dpc_settings_t settings, bit irq_enable);
    if (!same_settings(settings, registers))
      configure(settings);
    prepare_swath(settings);
    start_swath(irq_enable);
    finish_swath(irq_enable);
  endtask

  // RESETS
  function automatic real core_reset_length();
    return (8 * core_period > 60.0) ? 8 * core_period : 60.0;
  endfunction

  function automatic real apb_reset_length();
    return (8 * core_period > 40.0) ? 8 * core_period : 40.0;
  endfunction

  // Reset edges are placed 204 ps after a core edge. Core edges fall on
  // multiples of 20 ps and APB edges 7 ps off them, so a reset edge never
  // meets a clock edge and the simulator's order of events never decides.
  task automatic off_edge();
    @(posedge core_clk);
    #0.204;
  endtask

  // Asserts core_rst_n for its minimum length. The ports must close at once.
  task automatic core_reset_pulse();
    off_edge();
    core_rst_n = 1'b0;
    #0.05;
    if (bm_ready !== 1'b0 || dose_valid !== 1'b0)
      fail("bm_ready or dose_valid still high 50 ps after core reset");
    #(core_reset_length() - 0.05);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    off_edge();
    apb_rst_n = 1'b0;
    #0.05;
    if (apb_pready !== 1'b0)
      fail("apb_pready still high 50 ps after APB reset");
    #(apb_reset_length() - 0.05);
    apb_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real apb_delay);
    fork
      core_reset_pulse();
      begin
        #(apb_delay);
        apb_reset_pulse();
      end
    join
  endtask

  // Polls STATUS until the core has left reset and BUSY is low.
  task automatic wait_core_ready(output logic [31:0] status);
    int polls = 0;
    forever begin
      apb_read(STATUS, status);
      if (!status[CORE_RESET] && !status[BUSY])
        break;
      polls++;
      if (polls > 40) begin
        fail($sformatf("STATUS stays %h after reset", status));
        break;
      end
    end
  endtask

  // Polls STATUS until BUSY falls, with a bound.
  task automatic wait_not_busy(output logic [31:0] status);
    for (int polls = 0; polls < 200; polls++) begin
      apb_read(STATUS, status);
      if (!status[BUSY])
        return;
    end
    fail($sformatf("STATUS stays %h", status));
  endtask

  // Abandons the bench side of a swath after a core reset.
  task automatic close_swath();
    swath_open = 1'b0;
    bitmap_beats = 0;
    swath_bitmap_beats = 0;
    feed_epoch++;
  endtask

  // After the core leaves reset, no swath may start by itself.
  task automatic expect_no_swath(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (bm_ready !== 1'b0 || dose_valid !== 1'b0) begin
        fail("a swath started without START");
        break;
      end
    end
  endtask

  task automatic wait_dose_beats(int count);
    while (dose_count < count && swath_open)
      @(posedge core_clk);
  endtask

  // The same with a bound, for a swath that may end too early.
  task automatic wait_dose_count(int count, int limit_cycles);
    for (int cycle = 0; cycle < limit_cycles && dose_count < count; cycle++)
      @(posedge core_clk);
  endtask

  // Power-up with both resets, released in either order. The resets fall
  // after time zero, so that their edges clear every synchronizer whatever
  // its start state.
  task automatic power_up(real core_release, real apb_release);
    logic [31:0] status;
    #0.011;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(core_release);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_release);
        apb_rst_n = 1'b1;
      end
    join
    wait_core_ready(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS after power-up is %h", status));
    registers = default_settings();
  endtask

  // TESTS

  // Sustained load over four bands, formatter always ready.
  task automatic test_workload();
    dpc_settings_t settings;
    int band_cycles;
    settings = default_settings();
    settings.bands = 4;
    random_image(4, 50);
    run_swath(settings, 1'b1);
    if (band_end_cycle.size() != 4) begin
      fail("band ends not seen");
      return;
    end
    band_cycles = int'(band_end_cycle[2] - band_end_cycle[1]);
    $display("FIGURE band_cycles %0d", band_cycles);
    $display("FIGURE steady_start_ns %0.3f", band_end_time[1]);
    $display("FIGURE steady_end_ns %0.3f", band_end_time[2]);
    if (band_cycles > 1536)
      fail($sformatf("band takes %0d cycles", band_cycles));
  endtask

  // A short swath, then the link idle with passes done. Two more swaths
  // follow, the second after a core reset in idle.
  task automatic test_idle();
    logic [31:0] status;
    random_image(1, 40);
    run_swath(default_settings(), 1'b0);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    #2000.0;
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    edge_image(1);
    run_swath(default_settings(), 1'b0);
    apb_idle(20);
    core_reset_pulse();
    wait_core_ready(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS after a core reset in idle is %h", status));
    expect_no_swath(200);
    random_image(1, 60);
    run_swath(make_settings(10, 50, 136, 40, 180, 3, 1), 1'b0);
  endtask

  // Random back-pressure on both links.
  task automatic test_stalls();
    bitmap_gap_percent = 40;
    dose_stall_percent = 40;
    for (int swath = 0; swath < 2; swath++) begin
      random_image(2, 50);
      run_swath(random_settings(2), 1'b1);
    end
  endtask

  // Pass counts, extreme settings and random kernels.
  task automatic test_passes();
    dpc_settings_t cases[$];
    cases.push_back(make_settings(0, 1, 254, 63, 255, 1, 1));
    cases.push_back(make_settings(128, 0, 0, 63, 137, 2, 1));
    cases.push_back(make_settings(0, 128, 0, 0, 255, 3, 1));
    cases.push_back(make_settings(1, 0, 254, 63, 0, 3, 1));
    cases.push_back(make_settings(64, 64, 0, 63, 201, 3, 1));
    foreach (cases[i]) begin
      random_image(1, 20 + 15 * i);
      run_swath(cases[i], 1'(i % 2));
    end

    // Short swaths of random kernels, gains and levels
    for (int swath = 0; swath < 30; swath++) begin
      dpc_settings_t settings;
      settings = random_settings(1);
      settings.passes = random_range(2, 3);
      random_image(1, random_range(10, 90));
      run_swath(settings, 1'(swath % 2));
    end
  endtask

  // Uniform fill and band edges over two bands, and a long band count.
  task automatic test_bands();
    logic [31:0] status;
    dpc_settings_t settings;
    settings = make_settings(16, 64, 96, 32, 200, 3, 2);
    uniform_image(2);
    prepare_swath(settings);
    for (int row = 4; row < 124; row++)
      for (int column = 4; column < 188; column++)
        if (model.expected_dose(row, column) != 200)
          fail($sformatf("model gives %0d at %0d, %0d of a uniform fill", model.expected_dose(row, column), row, column));
    run_swath(settings, 1'b0);
    edge_image(2);
    run_swath(make_settings(8, 60, 120, 50, 230, 3, 2), 1'b1);

    // A swath of 16,385 bands, ended by a core reset in its second band. It
    // must run on past the first band, which it does only if bit 14 of the
    // count is set. The model covers the first three bands.
    settings = make_settings(16, 64, 96, 32, 200, 3, 16385);
    configure(settings);
    random_image(3, 50);
    prepare_swath(settings, 3);
    start_swath(1'b0);
    wait_dose_count(72 * DOSE_BEATS_PER_ROW, 6000);
    if (dose_count < 72 * DOSE_BEATS_PER_ROW)
      fail($sformatf("swath of 16385 bands stopped after %0d dose beats", dose_count));
    apb_read(STATUS, status);
    if (status !== 32'h1)
      fail($sformatf("STATUS in the second band of 16385 is %h", status));
    core_reset_pulse();
    close_swath();
    wait_core_ready(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS after the long swath's abort is %h", status));
    apb_write(STATUS, 32'h4);
    apb_idle(8);
  endtask

  // Registers, refused writes, STATUS and irq.
  task automatic test_apb();
    logic [31:0] data;
    logic error;
    dpc_settings_t settings;
    dpc_settings_t other;
    logic [11:0] unmapped[4] = '{12'h01C, 12'h020, 12'h800, 12'hFFC};

    // Reset values and address decoding
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h0);
    expect_configuration(default_settings());
    expect_register(12'h00F, 32'h0000_0020);
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("unmapped read at %h gives %h with PSLVERR %b", unmapped[i], data, error));
    end
    apb_write_refused(12'h01C, 32'hFFFF_FFFF);
    apb_write_refused(12'h100, 32'h0000_0001);

    // Refused configuration writes
    apb_write_refused(KERNEL, 32'h0060_4011);
    apb_write_refused(KERNEL, 32'h0062_4010);
    apb_write_refused(KERNEL, 32'h0000_0000);
    apb_write_refused(PASSES, 32'h0);
    apb_write_refused(BANDS, 32'h0);
    expect_configuration(default_settings());

    // Accepted writes and unused bits
    apb_write(GAIN, 32'hFFFF_FFFF);
    expect_register(GAIN, 32'h0000_003F);
    apb_write(LEVEL, 32'hFFFF_FF5A);
    expect_register(LEVEL, 32'h0000_005A);
    apb_write(KERNEL, 32'h00FE_0100);
    expect_register(KERNEL, 32'h00FE_0100);
    apb_write(PASSES, 32'hFFFF_FFFF);
    expect_register(PASSES, 32'h0000_0003);
    apb_write(BANDS, 32'hFFFF_FFFF);
    expect_register(BANDS, 32'h0000_FFFF);
    apb_write(BANDS, 32'h0001_4000);
    expect_register(BANDS, 32'h0000_4000);
    apb_write(BANDS, 32'h0000_BFFF);
    expect_register(BANDS, 32'h0000_BFFF);
    apb_write(CTRL, 32'h2);
    expect_register(CTRL, 32'h2);
    apb_write(CTRL, 32'h0);
    expect_register(CTRL, 32'h0);

    // Writes while busy
    settings = make_settings(30, 20, 156, 21, 190, 2, 1);
    other = make_settings(16, 64, 96, 7, 11, 1, 1);
    configure(settings);
    random_image(1, 50);
    prepare_swath(settings);
    start_swath(1'b0);
    apb_write_refused(KERNEL, kernel_word(other));
    apb_write_refused(GAIN, 32'(other.gain));
    apb_write_refused(LEVEL, 32'(other.level));
    apb_write_refused(PASSES, 32'(other.passes));
    apb_write_refused(BANDS, 32'h2);
    apb_write_refused(CTRL, 32'h1);
    apb_write_refused(CTRL, 32'h3);
    expect_register(CTRL, 32'h0);
    expect_configuration(settings);
    apb_write(STATUS, 32'hF);
    apb_read(STATUS, data);
    if (data[2:0] !== 3'b001)
      fail($sformatf("STATUS while busy is %h", data));
    apb_write(CTRL, 32'h2);
    expect_register(CTRL, 32'h2);
    finish_swath(1'b1);

    // irq follows IRQ_EN and DONE
    apb_write(CTRL, 32'h0);
    random_image(1, 30);
    configure(default_settings());
    prepare_swath(default_settings());
    start_swath(1'b0);
    finish_swath(1'b0, 1'b0);
    apb_write(CTRL, 32'h2);
    apb_idle(2);
    if (irq !== 1'b1)
      fail("irq low with IRQ_EN and DONE");
    apb_write(CTRL, 32'h0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq high without IRQ_EN");
    apb_write(CTRL, 32'h2);
    apb_write(STATUS, 32'h2);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq high after DONE was cleared");
    expect_register(STATUS, 32'h0);
    apb_idle(8);

    // ABORT and irq after a core reset in a swath
    random_image(1, 50);
    prepare_swath(default_settings());
    start_swath(1'b1);
    wait_dose_beats(DOSE_BEATS_PER_ROW);
    core_reset_pulse();
    close_swath();
    wait_core_ready(data);
    if (data !== 32'h4)
      fail($sformatf("STATUS after an abort is %h", data));
    apb_idle(2);
    if (irq !== 1'b1)
      fail("irq low after an abort with IRQ_EN");
    apb_write(STATUS, 32'h4);
    expect_register(STATUS, 32'h0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq still high after ABORT was cleared");
    expect_register(CTRL, 32'h2);
  endtask

  // Core reset in mid-traffic, during START, in idle, and the swath after it.
  task automatic test_core_reset();
    logic [31:0] status;
    dpc_settings_t settings;

    // Mid-traffic, after an odd START count
    settings = make_settings(20, 40, 136, 48, 220, 3, 2);
    configure(settings);
    random_image(2, 50);
    prepare_swath(settings);
    start_swath(1'b0);
    wait_dose_beats(20 * DOSE_BEATS_PER_ROW + 5);
    if (bitmap_count >= bitmap_beats)
      fail("bitmap link not active at the reset");
    fork
      core_reset_pulse();
      begin
        // START is refused once the core reset is seen
        apb_idle(2);
        apb_read(STATUS, status);
        if (status[3:0] !== 4'b1100)
          fail($sformatf("STATUS in core reset is %h", status));
        apb_write_refused(CTRL, 32'h1);
      end
    join
    close_swath();
    wait_core_ready(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS after the abort is %h", status));
    expect_no_swath(300);
    expect_configuration(settings);
    apb_write(STATUS, 32'h4);

    // A bitmap beat offered through a core reset and a START written in the
    // first APB cycle after it ends are not taken. The APB block still sees
    // the core in reset then. The beat waits for the next swath.
    settings.bands = 1;
    configure(settings);
    random_image(1, 50);
    fork
      core_reset_pulse();
      begin
        repeat (2) @(posedge core_clk);
        prepare_swath(settings);
      end
    join
    fork
      apb_write_refused(CTRL, 32'h1);
      begin
        @(posedge core_clk);
        @(negedge core_clk);
        if (bm_valid !== 1'b1 || bm_ready !== 1'b0)
          fail($sformatf("first core cycle after reset: bm_valid %b, bm_ready %b", bm_valid, bm_ready));
      end
    join
    wait_core_ready(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS after a core reset in idle is %h", status));
    expect_no_swath(100);
    if (bm_valid !== 1'b1)
      fail("first bitmap beat not waiting before START");
    start_swath(1'b0);
    finish_swath(1'b0);

    // In idle after an even START count
    core_reset_pulse();
    wait_core_ready(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS after a core reset in idle is %h", status));
    expect_no_swath(300);
    random_image(1, 50);
    run_swath(default_settings(), 1'b1);
  endtask

  // APB reset in mid-traffic: registers reset, the swath finishes unchanged.
  task automatic test_apb_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    dpc_settings_t settings;
    int wait_edges;

    settings = make_settings(5, 33, 180, 55, 170, 2, 2);
    configure(settings);
    apb_write(CTRL, 32'h2);
    random_image(2, 50);
    prepare_swath(settings);
    start_swath(1'b1);
    wait_dose_beats(40 * DOSE_BEATS_PER_ROW);

    // The reset lands in the access phase of a read, which must not complete.
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= STATUS;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    #(APB_PERIOD - 2.003);
    apb_reset_pulse();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    // An access in the first cycle after release waits for pready.
    apb_access(1'b0, KERNEL, '0, data, error);
    wait_edges = apb_wait_states;
    if (data !== kernel_word(default_settings()) || error !== 1'b0)
      fail($sformatf("first read after APB reset gives %h with PSLVERR %b", data, error));
    if (wait_edges < 1)
      fail("first access after APB reset completed before the delayed reset released");
    $display("first access after APB reset: %0d wait states", wait_edges);
    apb_read(STATUS, status);
    if (status[3:0] !== 4'b0001)
      fail($sformatf("STATUS after APB reset in a swath is %h", status));
    expect_register(CTRL, 32'h0);
    expect_configuration(default_settings());
    registers = default_settings();
    if (irq !== 1'b0)
      fail("irq high after APB reset");

    // The swath ends with its own settings and sets neither DONE nor irq.
    wait_not_busy(status);
    if (dose_count != dose_beats)
      fail($sformatf("BUSY fell after %0d of %0d dose beats", dose_count, dose_beats));
    swath_open = 1'b0;
    apb_idle(8);
    apb_read(STATUS, status);
    if (verbose)
      $display("STATUS after the end of a swath with an APB reset: %h", status);
    if (status !== 32'h0 || irq !== 1'b0)
      fail($sformatf("STATUS after a swath with an APB reset is %h, irq %b", status, irq));

    // A swath with the reset values, then APB resets in idle after an odd
    // and an even START count. A write in the first cycle after the first of
    // them waits for pready and takes effect.
    random_image(1, 50);
    run_swath(default_settings(), 1'b0);
    apb_reset_pulse();
    apb_access(1'b1, GAIN, 32'h15, data, error);
    if (error !== 1'b0 || apb_wait_states < 1)
      fail($sformatf("first write after APB reset: PSLVERR %b after %0d wait states", error, apb_wait_states));
    expect_no_swath(300);
    expect_register(GAIN, 32'h15);
    apb_write(GAIN, 32'(default_settings().gain));
    expect_configuration(default_settings());
    random_image(1, 30);
    run_swath(make_settings(40, 30, 116, 63, 255, 3, 1), 1'b0);
    apb_reset_pulse();
    expect_no_swath(300);
    expect_register(STATUS, 32'h0);
    random_image(1, 70);
    run_swath(default_settings(), 1'b1);
  endtask

  // Writes START and asserts a reset in the core cycle at an offset from the
  // edge that completes the write. A negative offset lands before it.
  task automatic start_with_reset(bit core, bit apb, real offset, output bit accepted);
    accepted = 1'b0;
    swath_open = 1'b1;
    @(posedge apb_clk);
    fork
      begin
        #(6 * APB_PERIOD + offset);
        if (core && apb)
          both_reset_pulse(0.0);
        else if (core)
          core_reset_pulse();
        else
          apb_reset_pulse();
      end
      begin
        repeat (4) @(posedge apb_clk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b1;
        apb_paddr <= CTRL;
        apb_pwdata <= 32'h1;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        @(posedge apb_clk);
        while (apb_pready !== 1'b1 && apb_rst_n === 1'b1)
          @(posedge apb_clk);
        accepted = apb_rst_n && apb_pready && !apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
  endtask

  // Each reset swept over the START handshake, one core cycle at a time.
  task automatic test_reset_sweep();
    logic [31:0] status;
    bit accepted;
    dpc_settings_t settings;
    int aborts = 0;
    int refused = 0;
    int started = 0;

    // Core reset
    random_image(1, 50);
    for (int step = -70; step <= 100; step++) begin
      prepare_swath(default_settings());
      start_with_reset(1'b1, 1'b0, step * core_period, accepted);
      close_swath();
      wait_core_ready(status);
      if (verbose)
        $display("%0.3f ns core reset step %0d accepted %b STATUS %h", $realtime, step, accepted, status);
      if (status[3:0] !== (accepted ? 4'b0100 : 4'b0000))
        fail($sformatf("core reset at %0d cycles from START: accepted %b, STATUS %h", step, accepted, status));
      expect_no_swath(40);
      if (accepted)
        aborts++;
      else
        refused++;
      apb_write(STATUS, 32'h4);
      apb_idle(4);
    end
    $display("core reset sweep: %0d aborted, %0d refused", aborts, refused);

    // APB reset. A swath that starts must use the settings written before
    // it. Its first rows are checked, then a core reset ends it. The APB
    // reset acts on APB edges, so past the write a step of 7 core cycles
    // still meets every APB cycle of the handshake.
    settings = make_settings(0, 128, 0, 63, 99, 2, 1);
    for (int step = -16; step <= 112; step += (step < 6) ? 1 : 7) begin
      configure(settings);
      prepare_swath(settings);
      start_with_reset(1'b0, 1'b1, step * core_period, accepted);
      registers = default_settings();
      if (verbose)
        $display("%0.3f ns APB reset step %0d accepted %b", $realtime, step, accepted);
      repeat (60) @(posedge core_clk);
      if (bm_ready === 1'b1 || bitmap_count > 0) begin
        started++;
        if (!accepted)
          fail($sformatf("APB reset at %0d cycles from START: swath started without an accepted START", step));
        wait_dose_beats(3 * DOSE_BEATS_PER_ROW);
        if (dose_count < 3 * DOSE_BEATS_PER_ROW)
          fail("swath after an APB reset sent no dose");
        core_reset_pulse();
      end else begin
        if (accepted)
          fail($sformatf("APB reset at %0d cycles from START: accepted START did not start", step));
      end
      close_swath();
      wait_core_ready(status);
      expect_configuration(default_settings());
      apb_write(STATUS, 32'h6);
      apb_idle(6);
    end
    $display("APB reset sweep: %0d swaths started", started);

    // Both resets together, in every core cycle of the handshake
    configure(settings);
    for (int step = -16; step <= 100; step++) begin
      prepare_swath(settings);
      start_with_reset(1'b1, 1'b1, step * core_period, accepted);
      close_swath();
      wait_core_ready(status);
      if (status !== 32'h0)
        fail($sformatf("both resets at %0d cycles from START: STATUS %h", step, status));
      expect_no_swath(40);
      if (step == -16)
        expect_configuration(default_settings());
      apb_idle(4);
    end
    registers = default_settings();

    random_image(1, 50);
    run_swath(default_settings(), 1'b0);
  endtask

  // Starts a swath with the settings that the registers hold and asserts a
  // reset a number of core cycles after its last dose beat. A negative offset
  // counts beats before the last one instead. Kind 0 is the core reset, 1
  // the APB reset and 2 both together.
  task automatic swath_with_late_reset(int kind, int offset);
    prepare_swath(registers);
    start_swath(1'b1);
    late_reset(kind, offset);
  endtask

  task automatic late_reset(int kind, int offset);
    wait_dose_count(dose_beats + ((offset < 0) ? offset : 0), 4000);
    repeat ((offset > 0) ? offset : 0) @(posedge core_clk);
    case (kind)
      0: core_reset_pulse();
      1: apb_reset_pulse();
      default: both_reset_pulse(0.0);
    endcase
  endtask

  // Polls STATUS from START until a core reset has come and gone. DONE and
  // ABORT are set only by the outcome that the APB block sees first, and
  // stay until written, so the first one read must hold.
  bit reset_over = 1'b0;

  task automatic watch_outcome(output logic [31:0] status);
    logic [31:0] outcome;
    outcome = '0;
    for (int polls = 0; polls < 300; polls++) begin
      apb_read(STATUS, status);
      if (status[DONE] && status[ABORT])
        fail($sformatf("STATUS %h shows both DONE and ABORT", status));
      if ((outcome[DONE] || outcome[ABORT]) && status[ABORT:DONE] !== outcome[ABORT:DONE])
        fail($sformatf("STATUS %h after %h: the outcome changed", status, outcome));
      if (!outcome[DONE] && !outcome[ABORT])
        outcome = status;
      if (reset_over && !status[CORE_RESET] && !status[BUSY])
        return;
    end
    fail($sformatf("STATUS stays %h after reset", status));
  endtask

  // Each reset swept over the completion handshake, which begins at the last
  // dose beat and closes within 8 APB cycles (118 core cycles). The core
  // holds done for at most 4 APB cycles and its own synchronizer, and the
  // outcome is decided then, so the core reset is stepped by one core cycle
  // up to 59 and by half an APB cycle after that. An APB reset acts on APB
  // edges, so it is stepped by 14 core cycles, which meets every APB cycle.
  task automatic test_done_sweep();
    localparam int CYCLE_STEPS_END = 59;
    localparam int LAST_OFFSET = 122;
    logic [31:0] status;
    bit done_won = 1'b0;
    int first_done = 0;

    random_image(1, 50);
    configure(make_settings(16, 64, 96, 32, 200, 1, 1));

    // Core reset. Before the last beat the swath aborts. After it the first
    // outcome that the APB block sees stands, so once DONE has won it wins
    // at every later offset.
    for (int offset = -1; offset <= LAST_OFFSET; offset += (offset < CYCLE_STEPS_END) ? 1 : 7) begin
      prepare_swath(registers);
      start_swath(1'b1);
      reset_over = 1'b0;
      fork
        begin
          late_reset(0, offset);
          reset_over = 1'b1;
        end
        watch_outcome(status);
      join
      close_swath();
      if (verbose)
        $display("%0.3f ns core reset %0d cycles after the last beat: STATUS %h", $realtime, offset, status);
      if (offset < 0 && status !== 32'h4)
        fail($sformatf("core reset %0d beats before the end: STATUS %h", -offset, status));
      if (status !== 32'h2 && status !== 32'h4)
        fail($sformatf("core reset %0d cycles after the last beat: STATUS %h", offset, status));
      if (offset >= 0 && dose_count != dose_beats)
        fail($sformatf("core reset %0d cycles after the last beat: %0d of %0d dose beats", offset, dose_count, dose_beats));
      if (status === 32'h2 && !done_won) begin
        done_won = 1'b1;
        first_done = offset;
      end else if (status === 32'h4 && done_won) begin
        fail($sformatf("core reset %0d cycles after the last beat gives ABORT after DONE at %0d", offset, first_done));
      end
      if (irq !== 1'b1)
        fail($sformatf("irq low after the outcome at %0d cycles", offset));
      expect_no_swath(20);
      // Both handshakes close within 8 APB cycles of the outcome, which
      // this STATUS write follows, so the next START must be taken.
      apb_write(STATUS, 32'h6);
      apb_idle(2);
    end
    if (!done_won)
      fail("no core reset in the completion handshake gives DONE");
    $display("completion sweep: core reset gives DONE from %0d cycles after the last beat", first_done);

    // APB reset, and both resets together. After an APB reset the swath
    // still ends, but sets neither DONE nor irq.
    for (int kind = 1; kind <= 2; kind++) begin
      for (int offset = -14; offset <= LAST_OFFSET; offset += 14) begin
        swath_with_late_reset(kind, offset);
        registers = default_settings();
        if (kind == 1) begin
          wait_not_busy(status);
          if (dose_count != dose_beats)
            fail($sformatf("APB reset at %0d cycles: BUSY fell after %0d of %0d dose beats", offset, dose_count, dose_beats));
          swath_open = 1'b0;
        end else begin
          close_swath();
          wait_core_ready(status);
          expect_no_swath(20);
        end
        // STATUS is read again once the completion handshake has closed.
        apb_idle(8);
        apb_read(STATUS, status);
        if (verbose)
          $display("%0.3f ns reset kind %0d %0d cycles after the last beat: STATUS %h", $realtime, kind, offset, status);
        if (status !== 32'h0 || irq !== 1'b0)
          fail($sformatf("reset kind %0d at %0d cycles after the last beat: STATUS %h, irq %b", kind, offset, status, irq));
        if (offset < 0)
          expect_configuration(default_settings());
        apb_write(PASSES, 32'h1);
        registers.passes = 1;
      end
    end
  endtask

  // Both resets at their minimum length from the start state of the
  // simulation: the APB reset alone, then the core reset alone, then both
  // together in mid-traffic. The APB reset alone leaves the core in its start
  // state, so the core ports and every assertion are judged only from the
  // core reset on.
  task automatic test_power_up();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    dpc_settings_t settings;

    // APB reset alone
    $assertoff;
    ports_judged = 1'b0;
    repeat (random_range(0, 20)) @(posedge core_clk);
    apb_reset_pulse();
    apb_access(1'b0, KERNEL, '0, data, error);
    if (data !== kernel_word(default_settings()) || error !== 1'b0 || apb_wait_states < 1)
      fail($sformatf("first read after the APB reset gives %h with PSLVERR %b after %0d wait states",
                     data, error, apb_wait_states));
    expect_register(CTRL, 32'h0);
    expect_configuration(default_settings());
    apb_read(STATUS, status);
    if (verbose)
      $display("STATUS after the APB reset alone: %h", status);
    if (status[3:1] !== 3'b000 || irq !== 1'b0)
      fail($sformatf("STATUS after the APB reset alone is %h, irq %b", status, irq));

    // Core reset alone
    fork
      core_reset_pulse();
      begin
        @(negedge core_rst_n);
        $asserton;
        ports_judged = 1'b1;
      end
    join
    wait_core_ready(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS after the core reset alone is %h", status));
    expect_no_swath(100);
    registers = default_settings();
    settings = random_settings(1);
    random_image(1, 50);
    run_swath(settings, 1'b1);

    // Both together in mid-traffic
    random_image(1, 50);
    prepare_swath(settings);
    start_swath(1'b1);
    wait_dose_beats(random_range(1, 40) * DOSE_BEATS_PER_ROW);
    both_reset_pulse(0.0);
    close_swath();
    wait_core_ready(status);
    if (status !== 32'h0 || irq !== 1'b0)
      fail($sformatf("STATUS after both resets is %h, irq %b", status, irq));
    expect_configuration(default_settings());
    registers = default_settings();
    expect_no_swath(100);
    random_image(1, 50);
    run_swath(default_settings(), 1'b0);
  endtask

  // Random settings, traffic and resets at random times.
  task automatic test_random_reset();
    logic [31:0] status;
    dpc_settings_t settings;
    int kind;

    for (int episode = 0; episode < 10; episode++) begin
      settings = random_settings(1);
      bitmap_gap_percent = random_range(0, 30);
      dose_stall_percent = random_range(0, 30);
      random_image(1, random_range(10, 90));
      configure(settings);
      prepare_swath(settings);
      start_swath(1'b1);
      repeat (random_range(0, 1200)) @(posedge core_clk);
      kind = random_range(0, 2);
      $display("episode %0d: reset kind %0d at %0d dose beats", episode, kind, dose_count);
      if (kind == 1) begin
        apb_reset_pulse();
        registers = default_settings();
        forever begin
          apb_read(STATUS, status);
          if (!status[BUSY])
            break;
        end
        if (dose_count != dose_beats)
          fail($sformatf("BUSY fell after %0d of %0d dose beats", dose_count, dose_beats));
        swath_open = 1'b0;
        apb_idle(8);
        apb_read(STATUS, status);
        if (status !== 32'h0 || irq !== 1'b0)
          fail($sformatf("STATUS after a swath with an APB reset is %h, irq %b", status, irq));
      end else begin
        if (kind == 0)
          core_reset_pulse();
        else
          both_reset_pulse(random_range(0, 20000) * 0.001);
        close_swath();
        wait_core_ready(status);
        if (kind == 2)
          registers = default_settings();
        if (status[BUSY] || status[DONE] || (kind == 0 && !status[ABORT]))
          fail($sformatf("STATUS after a core reset is %h", status));
        expect_no_swath(50);
      end
      expect_configuration(registers);
      apb_write(STATUS, 32'h6);
      apb_idle(8);
    end

    bitmap_gap_percent = 0;
    dose_stall_percent = 0;
    random_image(1, 50);
    run_swath(random_settings(1), 1'b1);
  endtask

  // MAIN
  initial begin
    int seed;
    real watchdog;

    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      test_random ^= 32'(seed) * 32'h9E37_79B1;
      bitmap_random ^= 32'(seed) * 32'h85EB_CA77;
      dose_random ^= 32'(seed) * 32'hC2B2_AE3D;
    end
    watchdog = (test_name == "done_sweep") ? 400000.0 : 200000.0;
    fork
      begin
        #(watchdog);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    if (test_name == "random_reset")
      power_up(60.004 + random_range(0, 4500) * 0.02, 40.004 + random_range(0, 4500) * 0.02);
    else if (test_name != "power_up")
      power_up(core_reset_length() + 0.013, apb_reset_length() + 2.011);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "stalls": test_stalls();
      "passes": test_passes();
      "bands": test_bands();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "done_sweep": test_done_sweep();
      "power_up": test_power_up();
      "random_reset": test_random_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
