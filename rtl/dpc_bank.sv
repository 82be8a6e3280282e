// Plane bank: one register file macro with its read capture and write-data select.
module dpc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,          // swath running or reset
  input  logic        scan_mode,
  input  logic        read_valid,
  input  logic [6:0]  read_addr,
  input  logic        write_valid,
  input  logic        write_refill,    // 1 takes the refill word, 0 the tile word
  input  logic [6:0]  write_addr,
  input  logic [7:0]  refill_targets,  // target bits of bank columns 0 to 7
  input  logic [7:0]  level,
  input  logic [63:0] tile_word,
  input  logic        tile_valid,
  output logic [63:0] read_word
);

  logic        bank_clk;
  logic        ram_clk;
  logic        ram_read;
  logic [6:0]  ram_read_addr;
  logic        ram_write;
  logic        ram_refill;
  logic [6:0]  ram_write_addr;
  logic [63:0] refill_word;
  logic [63:0] write_data;
  logic [63:0] ram_data;

  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk)
  );

  // The macro has a gate of its own, so that layout can take its clock from
  // higher up the tree than the registers' and run it ahead of them.
  dpc_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (ram_clk)
  );

  // ADDRESS STAGE
  // The last stage of the address streams sits beside the macro, so that
  // every macro input comes from a register of its own bank.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      ram_read  <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_read  <= read_valid;
      ram_write <= write_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    ram_read_addr  <= read_addr;
    ram_refill     <= write_refill;
    ram_write_addr <= write_addr;
  end

  // REFILL EXPANSION
  // A loaded pixel holds dose = target ? LEVEL : 0 and residue 0.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic target;
      target = refill_targets[4 * ram_write_addr[0] + k];
      refill_word[16 * k +: 16] = {target, 7'd0, target ? level : 8'd0};
    end
  end

  assign write_data = ram_refill ? refill_word : tile_word;

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk      (ram_clk),
    .wclk      (ram_clk),
    .ren_in    (ram_read),
    .wen_in    (ram_write),
    .raddr_in  (ram_read_addr),
    .waddr_in  (ram_write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (ram_data)
  );

  // READ CAPTURE
  always_ff @(posedge bank_clk) begin
    read_word <= ram_data;
  end

  // CHECKS
  a_no_word_collision: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(ram_read && ram_write && ram_read_addr == ram_write_addr));

  a_engine_write_in_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    (ram_write && !ram_refill) == tile_valid);

endmodule
