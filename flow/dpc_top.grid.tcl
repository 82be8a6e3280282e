add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS TO THE M9 MESH
# Cut pitches on V6 and V8 keep pdngen's via arrays inside the deck's cut
# spacing.
define_pdn_grid -name top -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# The tile's own M6 stripes are its supply pins, reached from the M7 straps.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# BANKS
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
