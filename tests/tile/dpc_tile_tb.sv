module dpc_tile_tb;

  import dpc_pkg::J;
  import dpc_pkg::W;
  import dpc_model_pkg::update_dose;
  import dpc_model_pkg::next_residue;

  localparam int WINDOW = 20;          // strip columns -2 to 17
  localparam int BUFFER_ROWS = 4;

  // CLOCK
  real core_period = 0.68;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // DEVICE UNDER TEST
  logic core_rst_n = 1'b0;
  logic clk_en = 1'b0;
  logic [7:0] cfg_k0 = '0;
  logic [7:0] cfg_k1 = '0;
  logic [7:0] cfg_k2 = '0;
  logic [5:0] cfg_gain = '0;
  logic [7:0] cfg_level = '0;
  logic job_valid = 1'b0;
  logic [1:0] job_pass = '0;
  logic job_first = 1'b0;
  logic job_read = 1'b0;
  logic job_write = 1'b0;
  logic [63:0] rd_a = '0;
  logic [63:0] rd_b = '0;
  logic [31:0] halo_lo = '0;
  logic [31:0] halo_hi = '0;
  logic [15:0] scan_out;
  logic wr_valid;
  logic [63:0] wr_a;
  logic [63:0] wr_b;

  dpc_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clk_en     (clk_en),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0000),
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

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("tile testbench found %0d errors", errors);
    end
    $finish(0);
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h6a09_e667;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // REFERENCE OF ONE TILE
  // Each pass keeps four rows of updated doses and two rows of targets.
  int buffer_dose[1:3][BUFFER_ROWS][WINDOW];
  bit buffer_target[1:3][2][16];
  int pass_row[1:3];                   // next job index of each pass
  int pass_rows[1:3];                  // rows of the pass's swath

  typedef struct {
    longint cycle;
    logic [63:0] a;
    logic [63:0] b;
  } write_t;

  write_t expected_writes[$];

  function automatic logic [15:0] pixel_of(logic [63:0] word, int k);
    return word[16 * k +: 16];
  endfunction

  function automatic int updated(logic [15:0] pixel);
    return update_dose(int'(pixel[7:0]), int'(signed'(pixel[14:8])), int'(cfg_gain));
  endfunction

  function automatic void clear_pass(int pass);
    for (int row = 0; row < BUFFER_ROWS; row++)
      for (int column = 0; column < WINDOW; column++)
        buffer_dose[pass][row][column] = 0;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 16; column++)
        buffer_target[pass][row][column] = 1'b0;
  endfunction

  // Columns are held with an offset of 2, so index 0 is strip column -2.
  function automatic void reference_job(int pass, bit first, bit read, bit write, longint cycle,
                                        logic [63:0] a0, logic [63:0] b0, logic [63:0] a1,
                                        logic [63:0] b1, logic [31:0] low, logic [31:0] high);
    int row_dose[WINDOW];
    bit row_target[16];
    int window[5][WINDOW];
    int vertical[WINDOW];
    int k0;
    int k1;
    int k2;
    int h;
    int blur;
    int residue;
    logic [15:0] pixel;
    logic [15:0] word_pixels[16];
    write_t first_word;
    write_t second_word;

    if (first)
      clear_pass(pass);

    for (int k = 0; k < 4; k++) begin
      word_pixels[k] = pixel_of(a0, k);
      word_pixels[4 + k] = pixel_of(a1, k);
      word_pixels[8 + k] = pixel_of(b0, k);
      word_pixels[12 + k] = pixel_of(b1, k);
    end
    for (int column = 0; column < 16; column++) begin
      row_dose[column + 2] = read ? updated(word_pixels[column]) : 0;
      row_target[column] = read ? word_pixels[column][15] : 1'b0;
    end
    row_dose[0] = read ? updated(low[15:0]) : 0;
    row_dose[1] = read ? updated(low[31:16]) : 0;
    row_dose[18] = read ? updated(high[15:0]) : 0;
    row_dose[19] = read ? updated(high[31:16]) : 0;

    // Blur of centre row i - 2
    if (write) begin
      k0 = int'(cfg_k0);
      k1 = int'(cfg_k1);
      k2 = int'(cfg_k2);
      for (int column = 0; column < WINDOW; column++) begin
        for (int row = 0; row < BUFFER_ROWS; row++)
          window[row][column] = buffer_dose[pass][row][column];
        window[4][column] = row_dose[column];
        vertical[column] = k0 * window[0][column] + k1 * window[1][column] + k2 * window[2][column] +
                           k1 * window[3][column] + k0 * window[4][column];
      end
      for (int column = 0; column < 16; column++) begin
        h = k0 * vertical[column] + k1 * vertical[column + 1] + k2 * vertical[column + 2] +
            k1 * vertical[column + 3] + k0 * vertical[column + 4];
        blur = (h + 32768) >>> 16;
        residue = next_residue(buffer_target[pass][0][column] ? int'(cfg_level) : 0, blur);
        pixel = {buffer_target[pass][0][column], 7'(residue), 8'(window[2][column + 2])};
        word_pixels[column] = pixel;
      end
      first_word.cycle = cycle + W;
      second_word.cycle = cycle + W + 1;
      for (int k = 0; k < 4; k++) begin
        first_word.a[16 * k +: 16] = word_pixels[k];
        second_word.a[16 * k +: 16] = word_pixels[4 + k];
        first_word.b[16 * k +: 16] = word_pixels[8 + k];
        second_word.b[16 * k +: 16] = word_pixels[12 + k];
      end
      expected_writes.push_back(first_word);
      expected_writes.push_back(second_word);
    end

    // Shift row i in
    for (int row = 0; row < BUFFER_ROWS - 1; row++)
      for (int column = 0; column < WINDOW; column++)
        buffer_dose[pass][row][column] = buffer_dose[pass][row + 1][column];
    for (int column = 0; column < WINDOW; column++)
      buffer_dose[pass][BUFFER_ROWS - 1][column] = row_dose[column];
    for (int column = 0; column < 16; column++) begin
      buffer_target[pass][0][column] = buffer_target[pass][1][column];
      buffer_target[pass][1][column] = row_target[column];
    end
  endfunction

  // CONFIGURATION
  task automatic random_configuration();
    int k0;
    int k1;
    case (random_range(0, 5))
      0: begin
        k0 = random_range(0, 128);
        k1 = 128 - k0;
      end
      1: begin
        k0 = random_range(1, 3);
        k1 = random_range(0, 3);
      end
      default: begin
        k0 = random_range(0, 127);
        k1 = random_range(k0 == 0 ? 1 : 0, 128 - k0);
      end
    endcase
    cfg_k0 = 8'(k0);
    cfg_k1 = 8'(k1);
    cfg_k2 = 8'(256 - 2 * k0 - 2 * k1);
    cfg_gain = 6'(next_random());
    cfg_level = 8'(next_random());
  endtask

  // STIMULUS AND CHECKS
  // Tile cycles count only the edges that the root gate lets through, so a
  // stopped clock stretches the current cycle.
  longint cycle = 0;
  int stop_percent = 0;
  int stop_cycles = 0;
  logic [63:0] half1_a;
  logic [63:0] half1_b;
  logic [31:0] half1_low;

  task automatic check_outputs();
    if (expected_writes.size() > 0 && expected_writes[0].cycle < cycle) begin
      fail($sformatf("write of cycle %0d lost", expected_writes[0].cycle));
      void'(expected_writes.pop_front());
    end
    if (expected_writes.size() > 0 && expected_writes[0].cycle == cycle) begin
      if (wr_valid !== 1'b1)
        fail($sformatf("wr_valid is %b in write cycle %0d", wr_valid, cycle));
      if (wr_a !== expected_writes[0].a)
        fail($sformatf("cycle %0d wr_a %h, reference %h", cycle, wr_a, expected_writes[0].a));
      if (wr_b !== expected_writes[0].b)
        fail($sformatf("cycle %0d wr_b %h, reference %h", cycle, wr_b, expected_writes[0].b));
    end else if (wr_valid !== 1'b0) begin
      fail($sformatf("wr_valid is %b in cycle %0d with no write due", wr_valid, cycle));
    end
  endtask

  // Drives one tile cycle of inputs at the falling edge and holds them while
  // the clock is stopped, with the job ports randomized at the stopped edges.
  task automatic tile_cycle(bit valid, int pass, bit first, bit read, bit write,
                            logic [63:0] a, logic [63:0] b, logic [31:0] low, logic [31:0] high);
    forever begin
      @(negedge core_clk);
      check_outputs();
      if (stop_cycles == 0 && chance(stop_percent))
        stop_cycles = random_range(1, 12);
      if (stop_cycles > 0) begin
        stop_cycles--;
        clk_en <= 1'b0;
        job_valid <= 1'(next_random());
        job_pass <= 2'(next_random());
        job_first <= 1'(next_random());
        rd_a <= random_word();
        rd_b <= random_word();
        halo_lo <= 32'(next_random());
        halo_hi <= 32'(next_random());
      end else begin
        clk_en <= 1'b1;
        job_valid <= valid;
        job_pass <= 2'(pass);
        job_first <= first;
        job_read <= read;
        job_write <= write;
        rd_a <= a;
        rd_b <= b;
        halo_lo <= low;
        halo_hi <= high;
        @(posedge core_clk);
        if (expected_writes.size() > 0 && expected_writes[0].cycle == cycle)
          void'(expected_writes.pop_front());
        cycle++;
        break;
      end
    end
  endtask

  task automatic idle_cycle();
    tile_cycle(1'b0, random_range(0, 3), 1'(next_random()), 1'(next_random()), 1'(next_random()),
               random_word(), random_word(), 32'(next_random()), 32'(next_random()));
  endtask

  // Job (p, i) of a pass that has its own swath of pass_rows rows.
  task automatic issue_job(int pass);
    int row;
    bit first;
    bit read;
    bit write;
    logic [63:0] a0;
    logic [63:0] b0;
    logic [31:0] high;

    row = pass_row[pass];
    first = (row == 0);
    read = (row < pass_rows[pass]) && !chance(5);
    write = (row >= 2);
    a0 = random_word();
    b0 = random_word();
    high = 32'(next_random());
    half1_a = random_word();
    half1_b = random_word();
    half1_low = 32'(next_random());
    reference_job(pass, first, read, write, cycle, a0, b0, half1_a, half1_b, half1_low, high);

    pass_row[pass] = (row == pass_rows[pass] + 1) ? 0 : row + 1;
    if (pass_row[pass] == 0)
      pass_rows[pass] = random_range(1, 8);

    tile_cycle(1'b1, pass, first, read, write, a0, b0, 32'(next_random()), high);
    tile_cycle(1'b0, random_range(0, 3), 1'(next_random()), 1'(next_random()), 1'(next_random()),
               half1_a, half1_b, half1_low, 32'(next_random()));
    for (int k = 2; k < J; k++)
      idle_cycle();
  endtask

  task automatic restart_passes();
    for (int pass = 1; pass <= 3; pass++) begin
      pass_row[pass] = 0;
      pass_rows[pass] = random_range(1, 8);
    end
  endtask

  // Mixed passes, often several jobs of one pass back to back.
  task automatic burst(int jobs);
    int pass;
    int run;
    run = 0;
    for (int job = 0; job < jobs; job++) begin
      if (run == 0) begin
        pass = random_range(1, 3);
        run = chance(50) ? random_range(2, 6) : 1;
      end
      run--;
      issue_job(pass);
      if (chance(10))
        repeat (random_range(1, 3)) idle_cycle();
    end
  endtask

  task automatic drain();
    repeat (W + 2) idle_cycle();
    if (expected_writes.size() != 0)
      fail($sformatf("%0d write words missing after a burst", expected_writes.size()));
  endtask

  // Stops the clock in a write cycle and resets the tile with clk_en low. The
  // reset must open the gate itself and clear the jobs in flight.
  task automatic reset_while_stopped();
    int length;
    while (!(expected_writes.size() > 0 && expected_writes[0].cycle == cycle)) begin
      if (expected_writes.size() == 0)
        issue_job(random_range(1, 3));
      else
        idle_cycle();
    end
    @(negedge core_clk);
    check_outputs();
    clk_en <= 1'b0;
    repeat (random_range(1, 4)) @(negedge core_clk);

    length = random_range(8, 12);
    core_rst_n <= 1'b0;
    repeat (length) @(negedge core_clk);
    if (wr_valid !== 1'b0)
      fail("wr_valid still high after a reset with the clock stopped");
    core_rst_n <= 1'b1;
    repeat (random_range(1, 4)) @(negedge core_clk);
    expected_writes.delete();
    restart_passes();
    stop_cycles = 0;
    repeat (W + 4) idle_cycle();
  endtask

  // MAIN
  initial begin
    int seed;
    int bursts;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 32'(seed) * 32'h9E37_79B1;
    if (!$value$plusargs("bursts=%d", bursts))
      bursts = 60;


    fork
      begin
        #(core_period * 200000.0);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    random_configuration();
    repeat (10) @(negedge core_clk);
    core_rst_n <= 1'b1;
    restart_passes();
    repeat (4) idle_cycle();

    for (int index = 0; index < bursts; index++) begin
      stop_percent = chance(30) ? 8 : 0;
      burst(random_range(12, 60));
      if (index % 20 == 7) begin
        stop_percent = 0;
        reset_while_stopped();
      end
      stop_percent = 0;
      drain();

      // New configuration between bursts
      random_configuration();
      repeat (2) idle_cycle();
    end
    drain();
    finish_bench();
  end

endmodule
