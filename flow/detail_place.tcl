set stage_input 6_stitch
source $::env(FLOW_DIR)/load.tcl

# PORT BUFFERS
# Every switching port meets a buffer of its own. Synthesis leaves out some,
# and repair may take one out, so each port buffer is kept as it is.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer_count 0
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set buffers {}
  set others 0
  foreach iterm $iterms {
    if {$input != [$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    } else {
      incr others
    }
  }
  lassign [$bterm getFirstPinLocation] located x y
  if {[llength $buffers] && !$others} {
    set_dont_touch $buffers
    lappend port_buffers {*}$buffers
    if {$port_buffer_status eq "FIRM" && [llength $buffers] == 1 && [llength $iterms] <= 2} {
      [$block findInst [lindex $buffers 0]] setLocation $x $y
    }
    continue
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {$input} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
      -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
      -location $location -buffer_name port_buffer_$port_buffer_count -net_name port_net_$port_buffer_count]
  }
  set_dont_touch [get_full_name $buffer]
  lappend port_buffers [get_full_name $buffer]
  incr port_buffer_count
}
puts "port buffers added $port_buffer_count"

# ELECTRICAL REPAIR
# The fanout limit gives scan_en its buffer tree.
set_max_fanout $scan_fanout [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZATION
# Where $port_buffer_status is FIRM, a port's own buffer from synthesis has
# moved to its pin like the new ones, and all stay where they are legalized
# now, whatever later stages move. Global placement had drawn them to their
# loads, which left the external driver a long wire.
detailed_placement
optimize_mirroring
foreach name $port_buffers {
  [$block findInst $name] setPlacementStatus $port_buffer_status
}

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
