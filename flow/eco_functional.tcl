set stage_input 10_base
set timing_corners {slow fast}
set ::clock_tree_built 1
set ::defer_sdc 1
source $::env(FLOW_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Each ECO's cells and nets take its own prefix, because the base may hold
# an earlier ECO's.
set eco_name $::env(ECO_NAME)
set log [open $reports/eco_changes.txt w]

# BASE CELLS
# Every cell of the released top keeps its place, master and status. Fill
# holds the only free sites, so it stays movable, and placement takes what
# the new cells need.
set base_cells [dict create]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
    continue
  }
  set origin [$inst getOrigin]
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}$origin \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts $log "base cells [dict size $base_cells], fill cells $fill_count"

# NET REFERENCES
# The patch names each net as new, as a routed net, as the inverse of one, as
# a register or macro pin, or as a port.
set new_nets [dict create]
set inverters [dict create]
set new_inverters {}

proc eco_net {reference} {
  global block db new_nets inverters eco_name
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block "${eco_name}_net[dict size $new_nets]"]
      }
      return [dict get $new_nets $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "routed net $name not found"
      }
      return $net
    }
    inverted {
      if {![dict exists $inverters $name]} {
        set source [eco_net [list net $name]]
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "${eco_name}_inv[dict size $inverters]"]
        lappend ::new_inverters $inverter
        set output [odb::dbNet_create $block "${eco_name}_inv_net[dict size $inverters]"]
        [$inverter findITerm A] connect $source
        [$inverter findITerm Y] connect $output
        dict set inverters $name $output
      }
      return [dict get $inverters $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "instance $name not found"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "${eco_name}_pin_net_[$inst getId]_$pin"]
      }
      return [$iterm getNet]
    }
    port {
      # An input port's own buffer drives the logic, so new loads go after it.
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        return [[$buffer findITerm Y] getNet]
      }
      return $net
    }
  }
  error "unknown reference $reference"
}

# NEW REGISTERS
# Each is the scan twin of its flop. Its clock and place come once the
# gates are placed.
routed_edits_begin
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set new_registers {}
set siblings [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master sibling_name connections
  regsub {^DFFHQN(x[123])_} $master {SDFH\1_} twin
  set flop [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
  lappend new_registers $flop
  dict set siblings [$flop getName] $sibling_name
}
foreach entry $eco_new_registers {
  lassign $entry name master sibling_name connections
  set flop [$block findInst $name]
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm D] connect [eco_net [dict get $connections D]]
  eco_net [list pin $name QN]
  puts $log "new register $name ([[$flop getMaster] getName])"
}

# NEW GATES
set new_gates {}
foreach entry $eco_gates {
  lassign $entry name master connections
  set gate [odb::dbInst_create $block [$db findMaster $master] "${eco_name}_[string trim $name _]"]
  lappend new_gates $gate
  foreach {pin reference} $connections {
    [$gate findITerm $pin] connect [eco_net $reference]
  }
}
puts $log "new gates [llength $new_gates], inverters for inverted nets [dict size $inverters]"

# ENDPOINTS
# Each changed register or macro input leaves its old net for the new one.
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  if {$name eq "port"} {
    error "output port $pin changes, which the stage does not handle"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}
puts $log "endpoints rewired [llength $eco_endpoints]"

# DEAD GATES
# A net that drives nothing goes with its driver, unless that is a register,
# macro or clock cell, and so on back along the driver's inputs.
set removed {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets end]]
  set old_nets [lrange $old_nets 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver NULL
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loaded} continue
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[$driver isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master]} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts $log "dead gates removed [llength $removed]"
foreach name [lsort $removed] {
  puts $log "  removed $name"
}

# PLACEMENT
# New gates start at the mean of their connected pins, and new registers at
# the mean of their loads. The router's edit session legalizes them into the
# sites of fill while every base cell is locked in place.
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set new_cells [concat $new_gates $new_inverters]

# A new cell whose neighbours are all new waits until they are placed. Nets
# of more than $eco_place_fanout pins, such as the ceiling's, would pull
# every gate that they reach to one spot, so they count only for a cell that
# has no other placed neighbour.
set eco_place_fanout 8
set placed [dict create]
set waiting $new_cells
set wide 0
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {!$wide && [llength [$net getITerms]] > $eco_place_fanout} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {![dict exists $base_cells [$peer getName]] && ![dict exists $placed [$peer getName]]} continue
        lassign [$peer getOrigin] px py
        incr sum_x $px
        incr sum_y $py
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok px py
        if {$ok} {
          incr sum_x $px
          incr sum_y $py
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend next $inst
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $waiting]} {
    if {$wide} {
      error "new cells without a placed neighbour: [lmap inst $next { $inst getName }]"
    }
    set wide 1
  } else {
    set wide 0
  }
  set waiting $next
}

set targets [dict create]
foreach flop $new_registers {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [[[$flop findITerm QN] getNet] getITerms] {
    set peer [$other getInst]
    if {$peer eq $flop || (![dict exists $base_cells [$peer getName]] && ![dict exists $placed [$peer getName]])} continue
    lassign [$peer getOrigin] px py
    incr sum_x $px
    incr sum_y $py
    incr count
  }
  if {$count} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  } else {
    lassign [[$block findInst [dict get $siblings [$flop getName]]] getOrigin] x y
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict set placed [$flop getName] 1
  dict set targets [$flop getName] [list $x $y]
}

# CLOCKS
# A new register takes the leaf net of its clock's tree, below the gate or
# port that also clocks its sibling, whose registers lie nearest to it.
proc clock_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach flop $new_registers {
  set sibling [$block findInst [dict get $siblings [$flop getName]]]
  set root [clock_root [[$sibling findITerm CLK] getNet]]
  lassign [dict get $targets [$flop getName]] x y
  set best ""
  set distance {}
  foreach leaf [clock_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getOrigin] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set best $leaf
      }
    }
  }
  [$flop findITerm CLK] connect $best
  puts $log "clock of [$flop getName] from [$best getName] under [$root getName]"
}

# SCAN CHAINS
# The chains are traced from their scan inputs, through the buffers that
# hold repair put on them. Each new flop joins the chain of its nearest flop,
# after that flop, unless the chains would then differ by more than the
# floorplan's balance. It takes the scan input that its successor had, behind any
# buffers, and drives the successor, or the scan output's buffer.
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set load [scan_load [[$block findBTerm "$scan_in\[$chain\]"] getNet]]
  set flops {}
  while {$load ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
    set flop [$load getInst]
    lappend flops $flop
    set load [scan_load [[$flop findITerm QN] getNet]]
  }
  if {$load eq "NULL" || [[$load getInst] getName] ne "scan_out_buffer_$chain"} {
    error "scan chain $chain does not reach scan_out_buffer_$chain"
  }
  puts $log "scan chain $chain traced, [llength $flops] flops"
  lappend chains $flops
}
# A flop whose clock comes from another branch of the tree is taken only
# where none of the same branch is near, because a shift path across two
# branches missed hold at FF by 1.9 ps and hold repair could not mend it.
set roots [dict create]
foreach flops $chains {
  foreach other $flops {
    dict set roots [$other getName] [[clock_root [[$other findITerm CLK] getNet]] getName]
  }
}
foreach flop $new_registers {
  dict set roots [$flop getName] [[clock_root [[$flop findITerm CLK] getNet]] getName]
}
foreach flop $new_registers {
  lassign [dict get $targets [$flop getName]] x y
  set nearest ""
  set distance {}
  set lengths [lmap flops $chains { llength $flops }]
  set root [dict get $roots [$flop getName]]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set longer [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    if {[tcl::mathfunc::max {*}$longer] > (1.0 + $chain_balance) * [tcl::mathfunc::min {*}$longer]} continue
    foreach other [lindex $chains $chain] {
      lassign [$other getOrigin] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {[dict get $roots [$other getName]] ne $root} {
        set d [expr {$d + 1000000000}]
      }
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set nearest $other
        set nearest_chain $chain
      }
    }
  }
  set chain $nearest_chain
  set successor [scan_load [[$nearest findITerm QN] getNet]]
  set input [$successor getNet]
  $successor disconnect
  [$flop findITerm SI] connect $input
  $successor connect [[$flop findITerm QN] getNet]
  set flops [lindex $chains $chain]
  lset chains $chain [linsert $flops [expr {[lsearch -exact $flops $nearest] + 1}] $flop]
  puts $log "scan [$flop getName] in chain $chain after [$nearest getName]"
}
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  puts $report [format "chain %2d %5d flops first %s last %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

global_connect

# ROUTING
# The routes of the changed nets are made again, and the rest stay.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set eco_route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
set eco_extract_args [list -ext_model_file $platform/rcx_patterns.rules]
puts $log [routed_edits_end $eco_route_args $eco_extract_args]
check_placement

# TIMING REPAIR
# Base cells are locked and untouchable, so repair can only add buffers and
# size the new cells.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
set eco_hold_margin 3            ;# ps
set eco_setup_margin 5           ;# ps
# The slew margin is the ECO's own, because repair buffers every base net
# that lies inside it. For the same reason an ECO may turn off the cures of
# nets into blocks, which need no limit.
set eco_slew_margin $::env(ECO_SLEW_MARGIN)
if {!$::env(ECO_NOISE_CURES)} {
  noise_cures 0
}
# Repair routes for any gain but moves no clock, since the tree is frozen.
repair_routed $eco_hold_margin $eco_setup_margin 0 $eco_slew_margin $eco_extract_args $eco_route_args

# TEST MODES
# New scan connections join flops of different branches of the tree, so
# hold is repaired in shift and capture as well. A first layout missed by
# 1.9 ps at FF in both, from u_seq.cfg_dose_max to u_apb.dose_max.
read_modes
repair_routed $eco_hold_margin $eco_setup_margin 0 $eco_slew_margin $eco_extract_args $eco_route_args

# LAST PICOSECONDS
# New cells still short of the setup margin get faster threshold swaps, as
# in the flow's own ECO. The flavours share their layouts, so the routes
# stand as they are.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_timing -setup -setup_margin $eco_setup_margin -sequence {vt_swap} -match_cell_footprint
set_dont_use $dont_use

# BASE CELLS BACK
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} continue
  unset_dont_touch $name
  lassign [dict get $base_cells $name] master x y orient status
  lassign [$inst getOrigin] nx ny
  if {[[$inst getMaster] getName] ne $master || $nx != $x || $ny != $y} {
    incr moved
    puts $log "base cell $name changed: $master $x $y to [[$inst getMaster] getName] $nx $ny"
  }
  $inst setPlacementStatus $status
}
puts $log "base cells moved or resized $moved"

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
# ADDED CELLS
# Every added cell but the new registers takes the ECO's prefix, so that the
# frozen comparison can name them all by one pattern.
set added_cells 0
set fill_left 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_left
  } elseif {![dict exists $base_cells $name]} {
    incr added_cells
    if {$inst ni $new_registers && ![string match ${eco_name}_* $name]} {
      $inst rename "${eco_name}_$name"
    }
  }
}
puts $log "cells added $added_cells, removed [llength $removed], fill cells taken [expr {$fill_count - $fill_left}]"

# FROZEN COMPARISON
# The sign-off configuration of the ECO includes this table. It names the
# released database as the start, each new register, which joins the clock
# tree, and each gate that the ECO removed.
set frozen [open $reports/frozen.toml w]
puts $frozen "# Written by flow/eco_functional.tcl from the ECO's database; make ${eco_name}-frozen copies it."
puts $frozen {[frozen]}
puts $frozen "start = \"$::env(ECO_FROZEN_START)\""
puts $frozen {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
puts $frozen "except = \["
foreach inst $new_registers {
  puts $frozen "  \"[string map {\\ \\\\} [$inst getName]]\","
}
foreach name [lsort $removed] {
  puts $frozen "  \"[string map {\\ \\\\} $name]\","
}
puts $frozen "\]"
puts $frozen "reason = \"$::env(ECO_FROZEN_REASON)\""
close $frozen
close $log
report_design_area

write_db $results/10_eco.odb
write_def $results/10_eco.def
