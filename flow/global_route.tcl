set stage_input 8_cts
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# BANK PIN COLUMNS
# An M5 track over a bank's pin column lets the router drop its vias onto the
# pins inside the bank's outline, where they break spacing to the bank's own
# M4. M5 is kept off the column, so the pins are reached on M4 from outside,
# as at a bank where a supply strap covers the column.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $pin_column_master} continue
  set box [$inst getBBox]
  set west_pins [expr {[$inst getOrient] in {R0 MX}}]
  set edge [expr {($west_pins ? [$box xMin] : [$box xMax]) / double($dbu)}]
  set inward [expr {$west_pins ? 1 : -1}]
  set near [expr {$edge - $inward * $pin_column_keepout}]
  set far [expr {$edge + $inward * ($pin_column_width + $pin_column_keepout)}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [expr {round(min($near, $far) * $dbu)}] [$box yMin] [expr {round(max($near, $far) * $dbu)}] [$box yMax]
}

# ROUTING RESOURCES
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING REPAIR ON THE ROUTES
estimate_parasitics -global_routing
read_modes
global_route -start_incremental
repair_design -slew_margin $slew_margin -case_ports
repair_timing -setup
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_timing -setup -sequence {vt_swap}
set_dont_use $dont_use
repair_design -slew_margin $slew_margin -case_ports
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
set report [open $reports/groute_timing.txt w]
puts $report [vt_share]
close $report
report_worst_slack -max -digits 1 >> $reports/groute_timing.txt
report_tns -digits 1 >> $reports/groute_timing.txt
report_worst_slack -min -digits 1 >> $reports/groute_timing.txt
report_corner_slack $reports/groute_timing.txt
report_clock_latency -digits 1 >> $reports/groute_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/groute_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/groute_paths.txt
report_design_area

write_guides $results/9_groute.guide
write_db $results/9_groute.odb
write_def $results/9_groute.def
