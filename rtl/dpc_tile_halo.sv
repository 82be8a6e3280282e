// Halo unit: update and vertical filter of the four halo columns, one a cycle.
module dpc_tile_halo (
  input  logic            clk,
  input  logic [5:0]      gain,
  input  logic [7:0]      k0,
  input  logic [7:0]      k1,
  input  logic [7:0]      k2,
  input  logic [31:0]     halo_lo,          // columns -2 and -1, valid at age 2
  input  logic [31:0]     halo_hi,          // columns 16 and 17, valid at age 1
  input  logic            read_first,       // job_read of the job at age 1
  input  logic            read_job,         // job_read of the job at ages 2 to 4
  input  logic [6:1]      age,
  input  logic [3:0][7:0] lb_rows,          // rows i-4 to i-1 of the column read at ages 1 to 4
  output logic [3:0][7:0] dose,             // columns -2, -1, 16, 17
  output logic [3:0][15:0] vsum
);

  // COEFFICIENTS
  logic [14:0] k0_next;
  logic [14:0] k1_next;
  logic [14:0] k2_next;
  logic [14:0] k0_q;
  logic [14:0] k1_q;
  logic [14:0] k2_q;

  dpc_tile_booth u_booth_k0 (.coefficient (k0), .digits (k0_next));
  dpc_tile_booth u_booth_k1 (.coefficient (k1), .digits (k1_next));
  dpc_tile_booth u_booth_k2 (.coefficient (k2), .digits (k2_next));

  always_ff @(posedge clk) begin
    k0_q <= k0_next;
    k1_q <= k1_next;
    k2_q <= k2_next;
  end

  // UPDATE
  // Column 16 is updated first because halo_hi arrives a cycle before halo_lo.
  logic [15:0]     hold_lo_q;
  logic [15:0]     hold_hi_q;
  logic [15:0]     update_pixel;
  logic [7:0]      update_dose;
  logic [7:0]      update_read;
  logic [3:0][7:0] dose_q;

  always_ff @(posedge clk) begin
    if (age[1])
      hold_hi_q <= halo_hi[31:16];
    if (age[2])
      hold_lo_q <= halo_lo[31:16];
  end

  assign update_pixel = ({16{age[1]}} & halo_hi[15:0])
                      | ({16{age[2]}} & halo_lo[15:0])
                      | ({16{age[3]}} & hold_lo_q)
                      | ({16{age[4]}} & hold_hi_q);

  dpc_tile_update u_update (
    .pixel (update_pixel),
    .gain  (gain),
    .dose  (update_dose)
  );

  assign update_read = update_dose & {8{age[1] ? read_first : read_job}};

  always_ff @(posedge clk) begin
    if (age[1])
      dose_q[2] <= update_read;
    if (age[2])
      dose_q[0] <= update_read;
    if (age[3])
      dose_q[1] <= update_read;
    if (age[4])
      dose_q[3] <= update_read;
  end

  assign dose = dose_q;

  // BUFFERED ROWS
  // Columns -2, -1, 16, 17 at ages 1 to 4, a cycle ahead of their products.
  logic [7:0] hrow_up2_q;
  logic [8:0] hrow_inner_q;
  logic [7:0] hrow_centre_q;

  always_ff @(posedge clk) begin
    hrow_up2_q    <= lb_rows[0];
    hrow_inner_q  <= {1'b0, lb_rows[1]} + {1'b0, lb_rows[3]};
    hrow_centre_q <= lb_rows[2];
  end

  // VERTICAL PRODUCTS
  logic [15:0] vprod_up2_q;
  logic [15:0] vprod_inner_q;         // K1 is at most 128, so the pair product fits
  logic [15:0] vprod_centre_q;
  logic [7:0]  vprod_dose_q;
  logic [7:0]  vprod_dose_next;

  assign vprod_dose_next = ({8{age[2] | age[3]}} & update_read)
                         | ({8{age[4]}} & dose_q[2])
                         | ({8{age[5]}} & dose_q[3]);

  logic [15:0] vprod_up2_next;
  logic [15:0] vprod_inner_next;
  logic [15:0] vprod_centre_next;

  dpc_tile_product #(.WIDTH (8), .OUT (16)) u_vprod_up2 (.digits (k0_q), .value (hrow_up2_q), .product (vprod_up2_next));
  dpc_tile_product #(.WIDTH (9), .OUT (16)) u_vprod_inner (.digits (k1_q), .value (hrow_inner_q), .product (vprod_inner_next));
  dpc_tile_product #(.WIDTH (8), .OUT (16)) u_vprod_centre (.digits (k2_q), .value (hrow_centre_q), .product (vprod_centre_next));

  always_ff @(posedge clk) begin
    vprod_up2_q    <= vprod_up2_next;
    vprod_inner_q  <= vprod_inner_next;
    vprod_centre_q <= vprod_centre_next;
    vprod_dose_q   <= vprod_dose_next;
  end

  // VERTICAL SUM
  logic [15:0]      vprod_down2;
  logic [15:0]      vsum_next;
  logic [3:0][15:0] vsum_q;

  dpc_tile_product #(.WIDTH (8), .OUT (16)) u_vprod_down2 (.digits (k0_q), .value (vprod_dose_q), .product (vprod_down2));

  assign vsum_next = vprod_down2 + vprod_up2_q + vprod_inner_q + vprod_centre_q;

  always_ff @(posedge clk) begin
    if (age[3])
      vsum_q[0] <= vsum_next;
    if (age[4])
      vsum_q[1] <= vsum_next;
    if (age[5])
      vsum_q[2] <= vsum_next;
    if (age[6])
      vsum_q[3] <= vsum_next;
  end

  assign vsum = vsum_q;

endmodule
