set stage_input 9_groute
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# CHECKS
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set report [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set report [open $reports/route_checks.txt w]
puts $report "router violations $violations"
puts $report [vt_share]
close $report
check_antennas -report_file $reports/antenna.txt

write_db $results/10_route.odb
write_def $results/10_route.def
