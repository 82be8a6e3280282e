set stage_input 6_stitch
source $::env(FLOW_DIR)/load.tcl

# ELECTRICAL REPAIR
# The fanout limit gives scan_en its buffer tree.
set_max_fanout $scan_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/place_timing.txt
report_tns -digits 1 >> $::env(REPORTS_DIR)/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/place_paths.txt
report_design_area

write_db $results/7_place.odb
write_def $results/placed.def
