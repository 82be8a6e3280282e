// Engine tile: corrects the pixels of one 16-column strip, LANES pixels a cycle.
module dpc_tile
  import dpc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clk_en,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [7:0]  cfg_k0,
  input  logic [7:0]  cfg_k1,
  input  logic [7:0]  cfg_k2,
  input  logic [5:0]  cfg_gain,
  input  logic [7:0]  cfg_level,
  input  logic        job_valid,
  input  logic [1:0]  job_pass,
  input  logic        job_first,
  input  logic        job_read,
  input  logic        job_write,
  input  logic [63:0] rd_a,
  input  logic [63:0] rd_b,
  input  logic [31:0] halo_lo,
  input  logic [31:0] halo_hi,
  output logic        wr_valid,
  output logic [63:0] wr_a,
  output logic [63:0] wr_b
);

  // ROOT CLOCK GATE
  logic clk;

  dpc_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clk_en | ~core_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (clk)
  );

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // EDGE REGISTERS
  logic        job_valid_q;
  logic [1:0]  job_pass_q;
  logic        job_first_q;
  logic        job_read_q;
  logic        job_write_q;
  logic [63:0] rd_a_q;
  logic [63:0] rd_b_q;
  logic [31:0] halo_lo_q;
  logic [31:0] halo_hi_q;
  logic [7:0]  cfg_k0_q;
  logic [7:0]  cfg_k1_q;
  logic [7:0]  cfg_k2_q;
  logic [5:0]  cfg_gain_q;
  logic [7:0]  cfg_level_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_valid_q <= 1'b0;
      job_write_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
      job_write_q <= job_write;
    end
  end

  always_ff @(posedge clk) begin
    job_pass_q  <= job_pass;
    job_first_q <= job_first;
    job_read_q  <= job_read;
    rd_a_q      <= rd_a;
    rd_b_q      <= rd_b;
    halo_lo_q   <= halo_lo;
    halo_hi_q   <= halo_hi;
    cfg_k0_q    <= cfg_k0;
    cfg_k1_q    <= cfg_k1;
    cfg_k2_q    <= cfg_k2;
    cfg_gain_q  <= cfg_gain;
    cfg_level_q <= cfg_level;
  end

  // JOB AGE
  // age[t] is high t cycles after job_valid at the pins. Jobs are at least J apart.
  localparam int AGE_LAST = J + 3;

  logic [AGE_LAST:1] age;
  logic [AGE_LAST:2] age_q;
  logic [W:1] write_age;
  logic [W:2] write_age_q;

  assign age = {age_q, job_valid_q};
  assign write_age = {write_age_q, job_valid_q & job_write_q};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      age_q       <= '0;
      write_age_q <= '0;
    end else begin
      age_q       <= age[AGE_LAST-1:1];
      write_age_q <= write_age[W-1:1];
    end
  end

  // One-hot pass, held for ages 2 to J + 1.
  logic [2:0] pass_now;
  logic [2:0] pass_r;
  logic       read_r;

  assign pass_now = {job_pass_q == 2'd3, job_pass_q == 2'd2, job_pass_q == 2'd1};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_r <= '0;
      read_r <= 1'b0;
    end else if (age[1]) begin
      pass_r <= pass_now;
      read_r <= job_read_q;
    end
  end

  logic [2:0] clear;
  logic [2:0] shift;

  for (genvar p = 0; p < 3; p++) begin : g_pass
    assign clear[p] = age[1] & job_first_q & pass_now[p];
    assign shift[p] = age[J+1] & pass_r[p];
  end

  // UPDATE UNITS
  logic [7:0][7:0] update_dose;
  logic [7:0]      update_target;

  for (genvar unit = 0; unit < 8; unit++) begin : g_update
    logic [15:0] pixel;

    if (unit < 4) begin : g_bank_a
      assign pixel = rd_a_q[16*unit +: 16];
    end else begin : g_bank_b
      assign pixel = rd_b_q[16*(unit-4) +: 16];
    end

    dpc_tile_update u_update (
      .pixel (pixel),
      .gain  (cfg_gain_q),
      .dose  (update_dose[unit])
    );

    assign update_target[unit] = pixel[15];
  end

  // LINE BUFFERS
  logic [LANES-1:0][3:0][7:0] lane_rows;
  logic [LANES-1:0]           lane_target;
  logic [LANES-1:0][7:0]      lane_down2;
  logic [3:0][7:0]            halo_rows;
  logic [3:0][7:0]            halo_dose;
  logic [3:0][15:0]           halo_vsum;

  dpc_tile_linebuf u_linebuf (
    .clk           (clk),
    .update_dose   (update_dose),
    .update_target (update_target),
    .load_half0    (age[1]),
    .load_half1    (age[2]),
    .read_half0    (job_read_q),
    .read_half1    (read_r),
    .halo_dose     (halo_dose),
    .clear         (clear),
    .shift         (shift),
    .pass_now      (pass_now),
    .pass_job      (pass_r),
    .age           (age[J+1:1]),
    .lane_rows     (lane_rows),
    .lane_target   (lane_target),
    .lane_down2    (lane_down2),
    .halo_rows     (halo_rows)
  );

  // HALO UNIT
  dpc_tile_halo u_halo (
    .clk        (clk),
    .gain       (cfg_gain_q),
    .k0         (cfg_k0_q),
    .k1         (cfg_k1_q),
    .k2         (cfg_k2_q),
    .halo_lo    (halo_lo_q),
    .halo_hi    (halo_hi_q),
    .read_first (job_read_q),
    .read_job   (read_r),
    .age        (age[6:1]),
    .lb_rows    (halo_rows),
    .dose       (halo_dose),
    .vsum       (halo_vsum)
  );

  // LANES
  // The horizontal products of lane cycle k run at age 5 + k, with vsum of lane cycle k + 1,
  // vsum_prev of k and vsum_prev2 of k - 1. Columns outside 0 to 15 come from the halo unit.
  localparam int HALO_COLUMN [4] = '{-2, -1, 16, 17};

  // Halo columns that tap OFFSET of lane l meets over the lane cycles of a job.
  function automatic logic [3:0] halo_reach(int l, int offset);
    halo_reach = '0;
    for (int k = 0; k < J; k++) begin
      for (int h = 0; h < 4; h++) begin
        if (k * LANES + l < 16 && k * LANES + l + offset == HALO_COLUMN[h])
          halo_reach[h] = 1'b1;
      end
    end
  endfunction

  logic [LANES-1:0][15:0] vsum;
  logic [LANES-1:0][15:0] vsum_prev;
  logic [LANES-1:0][15:0] vsum_prev2;
  logic [LANES-1:0][15:0] lane_pixel;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0][15:0] tap;

    for (genvar s = 0; s < 4; s++) begin : g_tap
      localparam int OFFSET = (s < 2) ? s - 2 : s - 1;
      localparam int NEIGHBOUR = l + OFFSET;
      localparam int SOURCE = (NEIGHBOUR < 0) ? NEIGHBOUR + LANES
                            : (NEIGHBOUR >= LANES) ? NEIGHBOUR - LANES : NEIGHBOUR;
      localparam logic [3:0] REACH = halo_reach(l, OFFSET);
      logic [15:0] near;

      if (NEIGHBOUR < 0) begin : g_previous
        assign near = vsum_prev2[SOURCE];
      end else if (NEIGHBOUR >= LANES) begin : g_next
        assign near = vsum[SOURCE];
      end else begin : g_same
        assign near = vsum_prev[SOURCE];
      end

      if (REACH == 4'b0000) begin : g_inside
        assign tap[s] = near;
      end else begin : g_edge
        logic [3:0] halo_pick;
        logic [3:0] halo_select;
        logic       near_q;

        // Decoded a cycle ahead, from age 4 + k.
        always_comb begin
          halo_pick = '0;
          for (int h = 0; h < 4; h++) begin
            for (int k = 0; k < J; k++) begin
              if (k * LANES + l < 16 && k * LANES + NEIGHBOUR == HALO_COLUMN[h])
                halo_pick[h] = halo_pick[h] | age[4+k];
            end
          end
        end

        for (genvar h = 0; h < 4; h++) begin : g_halo
          if (REACH[h]) begin : g_reach
            logic pick_q;

            always_ff @(posedge clk) begin
              if (!core_rst_n)
                pick_q <= 1'b0;
              else
                pick_q <= halo_pick[h];
            end

            assign halo_select[h] = pick_q;
          end else begin : g_never
            assign halo_select[h] = 1'b0;
          end
        end

        always_ff @(posedge clk) begin
          if (!core_rst_n)
            near_q <= 1'b1;
          else
            near_q <= ~|halo_pick;
        end

        always_comb begin
          tap[s] = {16{near_q}} & near;
          for (int h = 0; h < 4; h++) begin
            tap[s] = tap[s] | ({16{halo_select[h]}} & halo_vsum[h]);
          end
        end
      end
    end

    dpc_tile_lane #(
      .HOLD_PREVIOUS (l >= LANES - 2)
    ) u_lane (
      .clk           (clk),
      .k0            (cfg_k0_q),
      .k1            (cfg_k1_q),
      .k2            (cfg_k2_q),
      .level         (cfg_level_q),
      .row_up2       (lane_rows[l][0]),
      .row_up1       (lane_rows[l][1]),
      .row_centre    (lane_rows[l][2]),
      .row_down1     (lane_rows[l][3]),
      .row_down2     (lane_down2[l]),
      .centre_target (lane_target[l]),
      .v_left2       (tap[0]),
      .v_left1       (tap[1]),
      .v_right1      (tap[2]),
      .v_right2      (tap[3]),
      .vsum          (vsum[l]),
      .vsum_prev     (vsum_prev[l]),
      .vsum_prev2    (vsum_prev2[l]),
      .pixel         (lane_pixel[l])
    );
  end

  // WRITE PACKING
  dpc_tile_write u_write (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pixel      (lane_pixel),
    .group_done (write_age[J+6:7]),
    .load_word0 (write_age[W-1]),
    .load_word1 (write_age[W]),
    .wr_valid   (wr_valid),
    .wr_a       (wr_a),
    .wr_b       (wr_b)
  );

  // LATENCY CHECK
  // wr_valid is high exactly W and W + 1 cycles after a job that writes, and at no other time.
  // A reset cancels the jobs before it, so a write is expected only after a reset-free window,
  // written out for the largest W + 1 (15, at LANES = 2). A simulation that starts from a random
  // state is judged only once a reset has acted.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode || !reset_seen)
    wr_valid |-> $past(job_valid && job_write, W) || $past(job_valid && job_write, W + 1));

  assert property (@(posedge clk) disable iff (!core_rst_n || scan_mode || !reset_seen)
    ($past(job_valid && job_write, W) || $past(job_valid && job_write, W + 1)) &&
    $past(core_rst_n) &&
    $past(core_rst_n, 2) &&
    $past(core_rst_n, 3) &&
    $past(core_rst_n, 4) &&
    $past(core_rst_n, 5) &&
    $past(core_rst_n, 6) &&
    $past(core_rst_n, 7) &&
    $past(core_rst_n, 8) &&
    $past(core_rst_n, 9) &&
    $past(core_rst_n, 10) &&
    $past(core_rst_n, 11) &&
    $past(core_rst_n, 12) &&
    $past(core_rst_n, 13) &&
    $past(core_rst_n, 14) &&
    $past(core_rst_n, 15) |-> wr_valid);
`endif

endmodule
