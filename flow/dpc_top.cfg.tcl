set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* *_ASAP7_75t_SL}

# FLOORPLAN
set core_utilization 0.62        ;# cells after scan and macros over the core
set aspect_ratio [expr {1 / 1.5}]
set core_margin 2.16
set frozen_outline {474.660 318.060} ;# die, frozen with the RTL (specification, Floorplan)
set macro_halo 2.0
set min_routing_layer M2
set max_routing_layer M7

# Tiles and banks are found by master. Strip s is g_tile[s], north of the
# spine when s is even.
set tile_master dpc_tile
set bank_master fakeregfile_128x64
set tile_strip {g_tile\[(\d+)\]\.u_tile}
set bank_strip {g_tile\[(\d+)\]\.u_bank_([ab])\.u_ram}
set tile_channel 10.0            ;# um between tiles, at most
set bank_gap 6.0                 ;# um from a tile's spine edge to its banks
set bank_pin_width 0.024         ;# um, M4 pins on the bank's west edge
set bank_track_pitch 0.048       ;# um, M5
set bank_pin_offsets {0 8 20 32} ;# nm, pin edge modulo the M5 pitch, that routed clean

# Ports by edge, with shares of the edge where they are bunched.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set south_centre_ports {core_clk core_rst_n apb_* irq}
set north_ports {scan_en scan_mode}

# SCAN
set scan_chains 4
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_exclude {*u_reset_sync.*}
set sync_first_stages {*.stage1*}
set chain_balance 0.10
set scan_pin_side top
set scan_band 4.0

# POWER GRID
set grid_pin_layer M9

# PICTURE
# Standard cells are below a pixel at this scale, so their density is shown.
set image_options {{{Heat Maps/Placement Density} true}}

# PLACEMENT
set place_density 0.70
set scan_fanout 24
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_status FIRM     ;# tile chain pins share crowded channels

# CLOCK TREE
# The bank macros' own gates stay off the tree while it is built, and then
# take the clock from higher up, ahead of the registers.
set clock_max_skew 25            ;# ps
set clock_layers M4-M7
set early_gate_pattern {*.u_macro_gate.u_icg}
set bank_lead_min 75             ;# ps ahead of the top's register mean
set bank_lead_max 95             ;# ps
set bank_clock_buffer BUFx16f_ASAP7_75t_R
set bank_delay_buffer BUFx2_ASAP7_75t_R
set bank_tap_reach 80            ;# um from a bank gate to the tree buffer that clocks it
# The ECO taps the gates again on the extracted wires, each against its own
# bank's registers. Its window keeps 10 ps inside the specification's 60 to
# 100 ps at SS for the hold and setup repairs that follow it and for the
# final extraction.
set eco_bank_lead_min 70         ;# ps
set eco_bank_lead_max 90         ;# ps
set eco_bank_passes 2
set bank_tap_tries 6             ;# nearest taps by estimate that are tried on routed wires
set bank_buffer_sizes {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# A tile register arrives this long after the tile's clock pin at SS: the
# mean of the tiles' shares in the flat clock check, 174.9 to 185.3 ps by
# tile (make check-clock-tree, release_01).
set tile_clock_share 178         ;# ps
set eco_all_gains 1             ;# the top closed within a picosecond of sign-off
set slew_margin 15             ;# percent, for the extracted wires and vias
set test_modes {shift capture}
set hold_margin 5                ;# ps
set fast_vt_cells *_ASAP7_75t_SL   ;# SLVT, for timing repair after the tree only

# ROUTING
# Every Vt has its own fillers, because a row takes the implant of its cells.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set routing_adjustments {}
set pin_column_master fakeregfile_128x64
set pin_column_width $bank_pin_width
set pin_column_keepout 0.036     ;# um of M5 kept off either side of the pin column
