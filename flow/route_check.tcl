set stage_input 10_route
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set failures {}

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted [$net getName]"
  }
}
puts "$design unrouted nets $unrouted"
if {$unrouted > 0} {
  lappend failures "$unrouted unrouted nets"
}

# ROUTER VIOLATIONS
set drc_file $::env(REPORTS_DIR)/route_check_drc.rpt
detailed_route -check_only -output_drc $drc_file
set violations 0
if {[file exists $drc_file]} {
  set report [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "$design router violations $violations"
if {$violations > 0} {
  lappend failures "$violations router violations"
}

# SLACK
# A level whose slack check stands in signoff/pending may land with
# negative slack, which is still printed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set pending 0
set rows [open signoff/pending]
foreach line [split [read $rows] \n] {
  if {[regexp "^$design:slack\[ :\]" $line]} {
    set pending 1
  }
}
close $rows
set slack_file $::env(REPORTS_DIR)/route_check_slack.txt
file delete $slack_file
report_corner_slack $slack_file
set report [open $slack_file]
puts [read $report]
close $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s worst setup %.1f ps, worst hold %.1f ps" $design $setup $hold]
if {($setup < 0 || $hold < 0) && !$pending} {
  lappend failures "negative slack"
}

if {[llength $failures]} {
  puts "$design FAILED: [join $failures {, }]"
  exit 1
}
puts "$design routed clean"
