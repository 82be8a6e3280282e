set stage_input $::env(PLACE_START)
source $::env(FLOW_DIR)/load.tcl

global_placement -timing_driven -routability_driven -density $place_density

write_db $results/5_global.odb
write_def $results/5_global.def
