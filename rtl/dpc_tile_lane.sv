// One pixel lane of the engine tile: vertical and horizontal filter, then the new residue.
module dpc_tile_lane #(
  parameter bit HOLD_PREVIOUS = 1'b0      // keep vsum one group longer for the next group's first lanes
) (
  input  logic        clk,
  input  logic [7:0]  k0,
  input  logic [7:0]  k1,
  input  logic [7:0]  k2,
  input  logic [7:0]  level,
  input  logic [7:0]  row_up2,            // row r - 2, from the line buffer
  input  logic [7:0]  row_up1,
  input  logic [7:0]  row_centre,
  input  logic [7:0]  row_down1,
  input  logic [7:0]  row_down2,          // row r + 2, the row being read
  input  logic        centre_target,
  input  logic [15:0] v_left2,
  input  logic [15:0] v_left1,
  input  logic [15:0] v_right1,
  input  logic [15:0] v_right2,
  output logic [15:0] vsum,
  output logic [15:0] vsum_prev,
  output logic [15:0] vsum_prev2,
  output logic [15:0] pixel
);

  // COEFFICIENTS
  // Each lane keeps its own Booth digits, so no coefficient encoder or wide fan-out sits in front
  // of the multipliers.
  logic [14:0] k0_next;
  logic [14:0] k1_next;
  logic [14:0] k2_next;
  logic [14:0] k0_q;
  logic [14:0] k1_q;
  logic [14:0] k2_q;
  logic [7:0]  level_q;

  dpc_tile_booth u_booth_k0 (.coefficient (k0), .digits (k0_next));
  dpc_tile_booth u_booth_k1 (.coefficient (k1), .digits (k1_next));
  dpc_tile_booth u_booth_k2 (.coefficient (k2), .digits (k2_next));

  always_ff @(posedge clk) begin
    k0_q    <= k0_next;
    k1_q    <= k1_next;
    k2_q    <= k2_next;
    level_q <= level;
  end

  // BUFFERED ROWS
  logic [7:0] vrow_up2_q;
  logic [8:0] vrow_inner_q;
  logic [7:0] vrow_centre_q;
  logic [7:0] vrow_down2_q;
  logic       vrow_target_q;

  always_ff @(posedge clk) begin
    vrow_up2_q    <= row_up2;
    vrow_inner_q  <= {1'b0, row_up1} + {1'b0, row_down1};
    vrow_centre_q <= row_centre;
    vrow_down2_q  <= row_down2;
    vrow_target_q <= centre_target;
  end

  // VERTICAL PRODUCTS
  logic [15:0] vprod_up2_next;
  logic [15:0] vprod_down2_next;
  logic [15:0] vprod_inner_next;
  logic [15:0] vprod_centre_next;
  logic [15:0] vprod_up2_q;
  logic [15:0] vprod_down2_q;
  logic [15:0] vprod_inner_q;         // K1 is at most 128, so the pair product fits
  logic [15:0] vprod_centre_q;
  logic [7:0]  vprod_dose_q;
  logic        vprod_target_q;

  dpc_tile_product #(.WIDTH (8), .OUT (16)) u_vprod_up2 (.digits (k0_q), .value (vrow_up2_q), .product (vprod_up2_next));
  dpc_tile_product #(.WIDTH (8), .OUT (16)) u_vprod_down2 (.digits (k0_q), .value (vrow_down2_q), .product (vprod_down2_next));
  dpc_tile_product #(.WIDTH (9), .OUT (16)) u_vprod_inner (.digits (k1_q), .value (vrow_inner_q), .product (vprod_inner_next));
  dpc_tile_product #(.WIDTH (8), .OUT (16)) u_vprod_centre (.digits (k2_q), .value (vrow_centre_q), .product (vprod_centre_next));

  always_ff @(posedge clk) begin
    vprod_up2_q    <= vprod_up2_next;
    vprod_down2_q  <= vprod_down2_next;
    vprod_inner_q  <= vprod_inner_next;
    vprod_centre_q <= vprod_centre_next;
    vprod_dose_q   <= vrow_centre_q;
    vprod_target_q <= vrow_target_q;
  end

  // VERTICAL SUM
  logic [15:0] vsum_q;
  logic [7:0]  vsum_dose_q;
  logic        vsum_target_q;
  logic [15:0] vsum_prev_q;
  logic [7:0]  vsum_prev_dose_q;
  logic        vsum_prev_target_q;

  always_ff @(posedge clk) begin
    vsum_q             <= vprod_up2_q + vprod_down2_q + vprod_inner_q + vprod_centre_q;
    vsum_dose_q        <= vprod_dose_q;
    vsum_target_q      <= vprod_target_q;
    vsum_prev_q        <= vsum_q;
    vsum_prev_dose_q   <= vsum_dose_q;
    vsum_prev_target_q <= vsum_target_q;
  end

  assign vsum = vsum_q;
  assign vsum_prev = vsum_prev_q;

  if (HOLD_PREVIOUS) begin : g_hold
    logic [15:0] vsum_prev2_q;

    always_ff @(posedge clk) begin
      vsum_prev2_q <= vsum_prev_q;
    end

    assign vsum_prev2 = vsum_prev2_q;
  end else begin : g_no_hold
    assign vsum_prev2 = '0;
  end

  // HORIZONTAL PRODUCTS
  // Five separate products: a pre-add of the outer taps would not fit the cycle behind the tap select.
  logic [23:0] hprod_left2_next;
  logic [23:0] hprod_left1_next;
  logic [23:0] hprod_centre_next;
  logic [23:0] hprod_right1_next;
  logic [23:0] hprod_right2_next;
  logic [23:0] hprod_left2_q;
  logic [23:0] hprod_left1_q;
  logic [23:0] hprod_centre_q;
  logic [23:0] hprod_right1_q;
  logic [23:0] hprod_right2_q;
  logic [7:0]  hprod_dose_q;
  logic        hprod_target_q;

  dpc_tile_product u_hprod_left2 (.digits (k0_q), .value (v_left2), .product (hprod_left2_next));
  dpc_tile_product u_hprod_left1 (.digits (k1_q), .value (v_left1), .product (hprod_left1_next));
  dpc_tile_product u_hprod_centre (.digits (k2_q), .value (vsum_prev_q), .product (hprod_centre_next));
  dpc_tile_product u_hprod_right1 (.digits (k1_q), .value (v_right1), .product (hprod_right1_next));
  dpc_tile_product u_hprod_right2 (.digits (k0_q), .value (v_right2), .product (hprod_right2_next));

  always_ff @(posedge clk) begin
    hprod_left2_q  <= hprod_left2_next;
    hprod_left1_q  <= hprod_left1_next;
    hprod_centre_q <= hprod_centre_next;
    hprod_right1_q <= hprod_right1_next;
    hprod_right2_q <= hprod_right2_next;
    hprod_dose_q   <= vsum_prev_dose_q;
    hprod_target_q <= vsum_prev_target_q;
  end

  // BLUR AND RESIDUE
  // The rounding constant and the wanted level join the sum, so that its upper bits give
  // blur - level directly (excess = h + 2^15 - level * 2^16).
  logic [7:0]         wanted;
  logic signed [25:0] excess;
  logic signed [9:0]  over;
  logic signed [9:0]  error_up;
  logic signed [8:0]  half;
  logic [6:0]         residue_next;

  assign wanted = hprod_target_q ? level_q : 8'd0;
  assign excess = $signed({2'b00, hprod_left2_q}) + $signed({2'b00, hprod_left1_q})
                + $signed({2'b00, hprod_centre_q}) + $signed({2'b00, hprod_right1_q})
                + $signed({2'b00, hprod_right2_q}) + 26'sd32768 - $signed({2'b00, wanted, 16'd0});
  assign over = excess[25:16];
  assign error_up = 10'sd1 - over;
  assign half = error_up[9:1];

  always_comb begin
    if (half[8:6] == 3'b000 || half[8:6] == 3'b111)
      residue_next = half[6:0];
    else if (half[8])
      residue_next = 7'b1000000;
    else
      residue_next = 7'b0111111;
  end

  logic [6:0] residue_q;
  logic [7:0] residue_dose_q;
  logic       residue_target_q;

  always_ff @(posedge clk) begin
    residue_q        <= residue_next;
    residue_dose_q   <= hprod_dose_q;
    residue_target_q <= hprod_target_q;
  end

  assign pixel = {residue_target_q, residue_q, residue_dose_q};

endmodule
