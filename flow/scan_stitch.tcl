set stage_input 5_global
source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Every chain takes a strip of equal flop count. It leaves the scan pin edge
# up the strip's west half and comes back down its east half, so both of its
# ends lie near the pins. Within a half the flops run in bands of
# $scan_band um, alternately east and west.
proc serpentine {flops band outward} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

set band [expr {round($scan_band * $dbu)}]
set from_bottom [expr {$scan_pin_side eq "bottom"}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {(($chain + 1) * $total) / $scan_chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $band $from_bottom] \
    [serpentine [lrange $strip $half end] $band [expr {!$from_bottom}]]]
  set names {}
  foreach flop $order {
    lappend names [lindex $flop 0]
  }

  # A chain must not end on a synchronizer's first stage, so the last plain
  # flop is moved to the end.
  set last [expr {[llength $names] - 1}]
  while {$last >= 0} {
    set first_stage 0
    foreach pattern $sync_first_stages {
      if {[string match $pattern [string map {\\ {}} [[lindex $names $last] getName]]]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
    incr last -1
  }
  if {$last >= 0} {
    set names [linsert [lreplace $names $last $last] end [lindex $names $last]]
  }
  lappend chains $names
  set start $end
}

# UNLOADED TIE LOGIC
# A net without loads goes, with its driver if that is a buffer or a tie
# cell, and so on back along the driver's inputs.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne "NULL"} {
    if {![string match {[BT][UI][FE]*} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# CONNECTIONS
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set names [lindex $chains $chain]
  set port [$block findBTerm "$scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$port getName]]
    $port connect $previous
  }
  foreach inst $names {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties the scan outputs low, through a port buffer from synthesis.
  # The port leaves that net, whose buffer and tie cell go once they drive
  # nothing, and a buffer at the port drives it. The wire from the last flop
  # is then the buffer's input, which repair can buffer.
  set port [$block findBTerm "$scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    remove_unloaded $tie_net
  }
  set out_net [odb::dbNet_create $block [$port getName]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  }
  $port connect $out_net
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  lassign [$port getFirstPinLocation] located x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts $report [format "chain %2d %5d flops first %s last %s" $chain [llength $names] \
    [[lindex $names 0] getName] [[lindex $names end] getName]]
}
close $report
global_connect

write_db $results/6_stitch.odb
write_def $results/6_stitch.def
