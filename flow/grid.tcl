set stage_input 2_scan
source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/$::env(DESIGN_NAME).grid.tcl
pdngen

write_db $results/3_grid.odb
write_def $results/3_grid.def
