set stage_input 1_floorplan
source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set port [$block findBTerm $scan_enable]
set enable_net [$port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $port connect $enable_net
}

# FLOP SWAP
# The scan twin keeps the instance name, so register names survive for the
# equivalence check. Flops with an asynchronous reset have no twin and stay.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  regsub {^DFFHQN(x[123])_} [[$inst getMaster] getName] {SDFH\1_} twin
  set connections {}
  foreach term {CLK D QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# AREA AFTER SCAN
# Kept in the database for the floorplan check, since repair adds cells later.
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
odb::dbDoubleProperty_create $block cell_area_after_scan $cell_area

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "plain flops kept $kept"
close $report

write_db $results/2_scan.odb
write_def $results/2_scan.def
