set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* *_ASAP7_75t_SL}

# FLOORPLAN
set core_utilization 0.62        ;# cells after scan and macros over the core
set aspect_ratio [expr {1 / 1.5}]
set core_margin 2.16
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
