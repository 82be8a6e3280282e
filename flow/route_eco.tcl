set stage_input 10_route
set timing_corners {slow fast}
set ::clock_tree_built 1
set ::defer_sdc 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/bank_clock.tcl
source $::env(LAYOUT_HOOKS)
set reports $::env(REPORTS_DIR)

# CONSTRAINTS ON EXTRACTED WIRES
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. Read before extraction, it picked one
# 12.7 ps earlier on the routed top than the final stage and sign-off pick,
# and the ECO left dose_ready to out_last at +10.7 ps where the route check
# read -2.0 ps. So the SDC is read once the routed wires are extracted.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SCAN ENABLE
# The functional case analysis holds scan_en constant, so the timer gives
# its nets no slew and repair leaves them overloaded, though they switch in
# shift mode. Here scan_en is left free and its paths false, for this stage
# alone, so that electrical repair sees every scan enable net.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]

# BANK CLOCKS ON EXTRACTED WIRES
# The clock tree stage tapped each bank gate against the estimate of the tree
# and the mean of every top register. Here each bank is measured against its
# own registers on the extracted wires and tapped again where its lead lies
# outside the ECO's window, which is narrower than the specification's 60 to
# 100 ps at SS by the room that the repairs below and the final extraction
# take (bank_clock.tcl).
set bank_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $early_gate_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend bank_gates $inst
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set eco_route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
set eco_extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set eco_delay_count 0
if {[llength $bank_gates]} {
  set bank_report [open $reports/eco_bank_clocks.txt w]
  puts $bank_report "bank gates [llength $bank_gates], lead window $eco_bank_lead_min to $eco_bank_lead_max ps at SS,\
    tile clock share $tile_clock_share ps"
  set bank_edits [retap_routed_bank_gates $bank_gates $eco_bank_lead_min $eco_bank_lead_max $eco_bank_passes \
    $eco_route_args $eco_extract_args $bank_report]
  set delay_buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] bank_eco_delay*]]
  puts $bank_report "bank clock edits $bank_edits, delay buffers added $delay_buffers"
  close $bank_report
}

# ECO ON EXTRACTED TIMING
# Each round repairs slew, setup and hold on extracted parasitics and routes
# the changed nets again.
# Sign-off's extraction reads slew about 12% above this one's, so repair keeps
# a wider margin here than before routing. On the same top layout, sign-off
# read the 27 endpoints within 20 ps of failing 0.5 ps worse than this timer
# on average and 2.8 ps worse at most (scripts/compare_slack.tcl), so the
# setup margin stands 2 ps above that.
set eco_hold_margin 3            ;# ps
set eco_setup_margin 5           ;# ps
set eco_slew_margin 25           ;# percent
repair_routed $eco_hold_margin $eco_setup_margin $eco_all_gains $eco_slew_margin $eco_extract_args $eco_route_args

# LAST PICOSECONDS
# Paths still short of the setup margin get faster threshold swaps. The
# flavours share their layouts, so the routes stand as they are.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_timing -setup -setup_margin $eco_setup_margin -sequence {vt_swap} -match_cell_footprint
set_dont_use $dont_use

# CHECKS
detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
set report [open $reports/eco_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set report [open $reports/eco_checks.txt w]
puts $report "router violations $violations"
puts $report [vt_share]
close $report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators >> $reports/eco_checks.txt
foreach scene $timing_corners {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $scene -format end -group_path_count 3 -digits 1 >> $reports/eco_checks.txt
  }
}
if {[llength $bank_gates]} {
  set report [open $reports/eco_bank_clocks.txt a]
  foreach gate $bank_gates {
    puts $report [format "after repair  %-44s lead %6.1f ps" [$gate getName] [bank_lead $gate]]
  }
  close $report
}
report_design_area

write_db $results/10_eco.odb
write_def $results/10_eco.def
