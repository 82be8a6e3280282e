set stage_input 10_eco
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKPOINT
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/11_final.odb
write_def $results/$::env(DESIGN_NAME).def
write_verilog $results/$::env(DESIGN_NAME).v

# EXTRACTED TIMING
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(DESIGN_NAME).spef
read_spef $results/$::env(DESIGN_NAME).spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPORTS
set report [open $reports/final_timing.txt w]
puts $report [vt_share]
close $report
report_corner_slack $reports/final_timing.txt
report_worst_slack -max -digits 1 >> $reports/final_timing.txt
report_tns -digits 1 >> $reports/final_timing.txt
report_worst_slack -min -digits 1 >> $reports/final_timing.txt
report_clock_latency -digits 1 >> $reports/final_timing.txt
report_clock_skew -digits 1 >> $reports/final_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
