// Incoming row and the line buffers of updated doses for the three passes.
module dpc_tile_linebuf
  import dpc_pkg::*;
(
  input  logic                       clk,
  input  logic [7:0][7:0]            update_dose,      // units 0-3 bank A, 4-7 bank B
  input  logic [7:0]                 update_target,
  input  logic                       load_half0,
  input  logic                       load_half1,
  input  logic                       read_half0,       // job_read of the row being loaded
  input  logic                       read_half1,
  input  logic [3:0][7:0]            halo_dose,        // columns -2, -1, 16, 17
  input  logic [2:0]                 clear,            // per pass, with the first job at age 1
  input  logic [2:0]                 shift,            // per pass, at age J + 1
  input  logic [2:0]                 pass_now,         // one-hot pass of the job at age 1
  input  logic [2:0]                 pass_job,         // one-hot pass of the job at ages 2 to J + 1
  input  logic [J+1:1]               age,
  output logic [LANES-1:0][3:0][7:0] lane_rows,        // rows i-4 to i-1 of the lane's column at age 1 + k
  output logic [LANES-1:0]           lane_target,      // centre row i-2
  output logic [LANES-1:0][7:0]      lane_down2,       // row i of the lane's column at age 1 + k
  output logic [3:0][7:0]            halo_rows         // rows i-4 to i-1 of the halo column at ages 1 to 4
);

  // INCOMING ROW
  logic [15:0][7:0] row_dose_q;
  logic [15:0]      row_target_q;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      if (load_half0) begin
        row_dose_q[unit]       <= update_dose[unit] & {8{read_half0}};
        row_dose_q[8 + unit]   <= update_dose[4 + unit] & {8{read_half0}};
        row_target_q[unit]     <= update_target[unit] & read_half0;
        row_target_q[8 + unit] <= update_target[4 + unit] & read_half0;
      end
      if (load_half1) begin
        row_dose_q[4 + unit]    <= update_dose[unit] & {8{read_half1}};
        row_dose_q[12 + unit]   <= update_dose[4 + unit] & {8{read_half1}};
        row_target_q[4 + unit]  <= update_target[unit] & read_half1;
        row_target_q[12 + unit] <= update_target[4 + unit] & read_half1;
      end
    end
  end

  // LINE BUFFERS
  // Row 0 is the oldest (i-4). Column index 0 is strip column -2.
  logic [2:0][3:0][19:0][7:0] dose_q;
  logic [2:0][1:0][15:0]      target_q;     // rows i-2 and i-1
  logic [19:0][7:0]           new_row;

  assign new_row = {halo_dose[3], halo_dose[2], row_dose_q, halo_dose[1], halo_dose[0]};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (clear[p]) begin
        dose_q[p]   <= '0;
        target_q[p] <= '0;
      end else if (shift[p]) begin
        dose_q[p]   <= {new_row, dose_q[p][3], dose_q[p][2], dose_q[p][1]};
        target_q[p] <= {row_target_q, target_q[p][1]};
      end
    end
  end

  // READ SELECTS
  // At age 1 the previous job of the same pass may still be shifting its row in. That read
  // takes the shifted rows directly, and a first job reads zero.
  logic [2:0]        direct_now;
  logic [2:0]        shifted_now;
  logic [2:0][J-1:0] select;

  for (genvar p = 0; p < 3; p++) begin : g_select
    assign direct_now[p] = age[1] & pass_now[p] & ~clear[p] & ~shift[p];
    assign shifted_now[p] = age[1] & pass_now[p] & ~clear[p] & shift[p];
    assign select[p][0] = 1'b0;

    for (genvar k = 1; k < J; k++) begin : g_group
      assign select[p][k] = age[1+k] & pass_job[p];
    end
  end

  // LANE READS
  // Row i of a column comes straight from its update unit in the cycle that the unit works on it.
  function automatic int half_of(int column);
    return (column / 4) % 2;
  endfunction

  function automatic int unit_of(int column);
    return (column < 8) ? column % 4 : 4 + column % 4;
  endfunction

  always_comb begin
    lane_rows = '0;
    lane_target = '0;
    lane_down2 = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 3; p++) begin
        for (int r = 0; r < 3; r++) begin
          lane_rows[l][r] |= {8{shifted_now[p]}} & dose_q[p][r+1][l+2];
        end
        lane_rows[l][3] |= {8{shifted_now[p]}} & row_dose_q[l];
        lane_target[l] |= shifted_now[p] & target_q[p][1][l];
        for (int r = 0; r < 4; r++) begin
          lane_rows[l][r] |= {8{direct_now[p]}} & dose_q[p][r][l+2];
        end
        lane_target[l] |= direct_now[p] & target_q[p][0][l];
        for (int k = 1; k < J; k++) begin
          if (k * LANES + l < 16) begin
            for (int r = 0; r < 4; r++) begin
              lane_rows[l][r] |= {8{select[p][k]}} & dose_q[p][r][k * LANES + l + 2];
            end
            lane_target[l] |= select[p][k] & target_q[p][0][k * LANES + l];
          end
        end
      end
      for (int k = 0; k < J; k++) begin
        if (k * LANES + l < 16 && k == half_of(k * LANES + l))
          lane_down2[l] |= {8{age[1+k]}} & update_dose[unit_of(k * LANES + l)] & {8{k == 0 ? read_half0 : read_half1}};
        else if (k * LANES + l < 16)
          lane_down2[l] |= {8{age[1+k]}} & row_dose_q[k * LANES + l];
      end
    end
  end

  // HALO READS
  // Columns -2, -1, 16, 17 at ages 1 to 4.
  localparam int HALO_INDEX [4] = '{0, 1, 18, 19};

  always_comb begin
    halo_rows = '0;
    for (int p = 0; p < 3; p++) begin
      for (int r = 0; r < 3; r++) begin
        halo_rows[r] |= {8{shifted_now[p]}} & dose_q[p][r+1][0];
      end
      halo_rows[3] |= {8{shifted_now[p]}} & halo_dose[0];
      for (int r = 0; r < 4; r++) begin
        halo_rows[r] |= {8{direct_now[p]}} & dose_q[p][r][0];
      end
      for (int h = 1; h < 4; h++) begin
        for (int r = 0; r < 4; r++) begin
          halo_rows[r] |= {8{age[1+h] & pass_job[p]}} & dose_q[p][r][HALO_INDEX[h]];
        end
      end
    end
  end

endmodule
