// Shifts pseudo-random bits through a group of scan chains and checks what each returns.
module scan_shift_check #(
  parameter int    CHAINS = 16,
  parameter int    MAX_CYCLES = 8192,
  parameter string PORT = "scan_out",       // output port, for the messages
  parameter string TABLE = "scan_table",    // plusarg that names the chain table
  parameter int    FIRST = 0,               // number of the group's first generator
  parameter int    TRACED = 4
) (
  input  logic              clock,
  input  logic              start,          // raised while the clock is low
  output logic [CHAINS-1:0] chain_in,
  input  logic [CHAINS-1:0] chain_out,
  output logic              done,
  output int                failures
);

  int                    length [CHAINS];
  bit                    inverted [CHAINS];
  int                    cycles;
  bit [31:0]             state [CHAINS];
  bit                    driven [CHAINS][MAX_CYCLES];
  logic                  seen [CHAINS][MAX_CYCLES];

  initial begin
    done = 1'b0;
    failures = 0;
    chain_in = '0;
    read_table();
    wait (start === 1'b1);

    // SHIFT
    // Bit n is driven while the clock is low before edge n, and the output
    // sampled then shows the chain after n edges.
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = chain_out[c];
        state[c] = next_state(state[c]);
        chain_in[c] = state[c][0];
        driven[c][n] = state[c][0];
      end
      @(negedge clock);
    end

    // COMPARE
    for (int c = 0; c < CHAINS; c++)
      check_chain(c);
    done = 1'b1;
  end

  // CHAIN TABLE
  // One line a chain: index, length and 1 where the chain inverts.
  task automatic read_table();
    string path;
    int handle;
    int index;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs({TABLE, "=%s"}, path))
      $fatal(1, "SCAN no +%s for %s", TABLE, PORT);
    if (!$value$plusargs("scan_cycles=%d", cycles))
      $fatal(1, "SCAN no +scan_cycles");
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN %0d cycles exceed MAX_CYCLES %0d", cycles, MAX_CYCLES);
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "SCAN cannot open %s", path);
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(handle, "%d %d %d", index, chain_length, chain_inverted) != 3 || index != c)
        $fatal(1, "SCAN %s has no line for %s[%0d]", path, PORT, c);
      if (2 * chain_length > cycles)
        $fatal(1, "SCAN %0d cycles cannot fill and flush %s[%0d] of %0d flops", cycles, PORT, c,
               chain_length);
      length[c] = chain_length;
      inverted[c] = chain_inverted != 0;
      state[c] = 32'h9e37_79b9 ^ (32'(FIRST + c + 1) * 32'h0101_0f2b);
    end
    $fclose(handle);
  endtask

  // Xorshift, which never reaches zero from a nonzero seed.
  function automatic bit [31:0] next_state(bit [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // VERDICT
  // Every sample from edge L on must be the bit driven L edges earlier.
  task automatic check_chain(int c);
    int good = 0;
    int wrong = 0;
    int unknown = 0;
    int first_bad = -1;
    logic expected;
    for (int n = length[c]; n < cycles; n++) begin
      expected = driven[c][n - length[c]] ^ inverted[c];
      if ($isunknown(seen[c][n]))
        unknown++;
      else if (seen[c][n] == expected)
        good++;
      else
        wrong++;
      if (first_bad < 0 && seen[c][n] !== expected)
        first_bad = n;
    end
    if (first_bad < 0) begin
      $display("SCAN %s[%0d] length %0d inverted %0d: pass, %0d bits", PORT, c, length[c],
               inverted[c], good);
    end else begin
      failures++;
      $display("SCAN %s[%0d] length %0d inverted %0d: FAIL, %0d good, %0d wrong, %0d unknown, first at edge %0d, %s",
               PORT, c, length[c], inverted[c], good, wrong, unknown, first_bad, fitting_input(c));
    end
  endtask

  // For the first failed chains, the input, delay and inversion that the
  // output does follow. The search is long, so later failures skip it.
  function automatic string fitting_input(int c);
    if (failures > TRACED)
      return "not traced";
    for (int delay = 1; delay < cycles - 32; delay++) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (follows(c, source, delay, invert[0]))
            return $sformatf("output follows input %0d at length %0d inverted %0d", source, delay,
                             invert);
        end
      end
    end
    return "output follows no input";
  endfunction

  function automatic bit follows(int c, int source, int delay, bit invert);
    for (int n = delay; n < cycles; n++) begin
      if (seen[c][n] !== (driven[source][n - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

endmodule
