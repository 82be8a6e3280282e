set stage_input 10_base
set timing_corners {slow fast}
set ::clock_tree_built 1
set ::defer_sdc 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME).vt.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# RELEASED WIRES
# The release's own parasitics are read, not extracted again, because
# extraction drops the router's patches from the database that this stage
# writes. The SDC follows them, since its port budgets pick the register
# nearest the mean clock arrival as they are read.
read_spef $::env(BASE_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_modes
set slow_scene [sta::find_scene slow]

# The swaps bring in no new kind of cell, only flavors of the ones in place.
unset_dont_use $dont_use

# NETLIST WALKS
proc fill_cell {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Cells reached from the nets through logic, forward to the registers and
# clock gates where the walk stops, or backward to the registers that launch
# the nets.
proc walk_cells {nets direction} {
  set cells [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      if {![$master isSequential]} {
        lappend nets {*}[expr {$direction eq "forward" ? [output_nets $inst] : [input_nets $inst]}]
      }
    }
  }
  return $cells
}

proc port_nets {patterns} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  return $nets
}

# CLOCK NETWORK
# Every cell from a clock's source to the register clock pins: tree buffers
# and inverters, clock gates and the gating logic of the wrappers. A clock
# gate passes the walk on, a register ends it.
set clock_cells [dict create]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $clock_nets]} {
  set clock_nets [lassign $clock_nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match $clock_gate_masters [$master getName]]} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    dict set clock_cells [$inst getName] $inst
    lappend clock_nets {*}[output_nets $inst]
  }
}

# KEPT PATHS
# Paths that must keep their slack: every cell from the ports to the first
# registers keeps its master, and so every load of their nets does too.
set kept_cells [dict create]
foreach {from_ports reason} $vt_kept_paths {
  set kept_cells [dict merge $kept_cells [walk_cells [port_nets $from_ports] forward]]
}

# PORT PATHS
# Cells between a port and its first or last register, the registers
# included, keep the port margin above the guard band.
set port_cells [dict merge \
  [walk_cells [port_nets $vt_port_inputs] forward] \
  [walk_cells [port_nets $vt_port_outputs] backward]]

# FLAVORS
# A swap goes one flavor up, to the master with the same name and footprint.
# Size, site and every pin's shapes are compared by query, and a pair that
# differs is never swapped.
set flavor_order {SL L R}
set footprint_checked [dict create]

proc shapes {master} {
  set result [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend result [$mterm getName] [$mterm getIoType] [lsort $boxes]
  }
  return $result
}

proc next_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] match base flavor]} {
    return NULL
  }
  set index [lsearch $::flavor_order $flavor]
  if {$index + 1 >= [llength $::flavor_order]} {
    return NULL
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $::flavor_order [expr {$index + 1}]]]
  if {$target eq "NULL"} {
    return NULL
  }
  set pair "[$master getName] [$target getName]"
  if {![dict exists $::footprint_checked $pair]} {
    dict set ::footprint_checked $pair [expr {[shapes $master] eq [shapes $target]}]
  }
  if {![dict get $::footprint_checked $pair]} {
    return NULL
  }
  return $target
}

proc flavor {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] match flavor
  return $flavor
}

# SLACK THROUGH A CELL
# The worst setup and hold slack of any path through a cell are those of its
# worst pin, over every mode and corner.
proc cell_slack {inst check} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    set slack [get_property $pin slack_$check]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A register's own hold check is at its data, scan and enable pins. The
# output's hold slack is that of the paths the register launches, which a
# slower register only lengthens, and the clock pin's is the tree's.
proc register_hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc arc_delay {inst} {
  set worst 0.0
  foreach edge [get_timing_edges -of_objects [sta::db_inst_to_sta $inst]] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $property]
      if {$delay ne "" && $delay ne "INF" && $delay > $worst} {
        set worst $delay
      }
    }
  }
  return $worst
}

proc leakage {inst} {
  return [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $::slow_scene] 2]
}

# Standard cells only: macros and hardened blocks are left out.
proc cell_leakage {scene} {
  set total 0.0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set total [expr {$total + [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 2]}]
    }
  }
  return [expr {$total * 1e3}]
}

proc swap {inst master} {
  replace_cell [sta::db_inst_to_sta $inst] [$master getName]
}

# ENDPOINTS BELOW THE GUARD
# Endpoints under the guard band before the swaps must not lose slack, and
# all others must stay above it. Port paths at a level with a port margin
# take it on top of the guard band.
proc path_guard {path check} {
  set guard [expr {$check eq "max" ? $::vt_setup_guard : $::vt_hold_guard}]
  foreach end {startpoint endpoint} {
    if {[$::block findBTerm [get_full_name [get_property $path $end]]] ne "NULL"} {
      return [expr {$guard + [dict get $::vt_port_margin $check]}]
    }
  }
  return $guard
}

proc largest_guard {check} {
  set guard [expr {$check eq "max" ? $::vt_setup_guard : $::vt_hold_guard}]
  return [expr {$guard + [dict get $::vt_port_margin $check]}]
}

proc paths_below {check limit} {
  find_timing_paths -path_delay $check -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint
}

proc worst_slack {check} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc endpoint_key {path} {
  return [get_full_name [get_property $path endpoint]]
}

set start_slack [dict create]
foreach check {max min} {
  foreach path [paths_below $check [largest_guard $check]] {
    set key "$check [endpoint_key $path]"
    set slack [get_property $path slack]
    if {![dict exists $start_slack $key] || $slack < [dict get $start_slack $key]} {
      dict set start_slack $key $slack
    }
  }
}
puts "endpoints under the guard band before the swaps: [dict size $start_slack]"
set start_worst [list [worst_slack max] [worst_slack min]]

# FLOORS BY MODE AND CORNER
# No mode and corner may lose more than the tolerance of its worst slack.
# Where that worst lies below the guard, the guard holds it. Where it lies
# above, the endpoints within a window of it keep their own slack, and no
# other endpoint falls into the window. The window of each mode, corner and
# check is as wide as the flow's timer and sign-off disagree on which
# endpoints lie near the worst (vt_floor_window); a scene not listed takes
# the guard band.
proc scene_paths_below {scene check limit} {
  find_timing_paths -path_delay $check -scenes $scene -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint
}

set floors [dict create]
set floor_slack [dict create]
foreach scene [all_scenes] {
  foreach check {max min} {
    set guard [expr {$check eq "max" ? $vt_setup_guard : $vt_hold_guard}]
    set worst 1e30
    foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst < $guard || $worst >= 1e29} continue
    set window $guard
    if {[dict exists $vt_floor_window "$scene $check"]} {
      set window [dict get $vt_floor_window "$scene $check"]
    }
    set limit [expr {$worst + $window}]
    dict set floors "$scene $check" [list $worst $limit]
    foreach path [scene_paths_below $scene $check $limit] {
      dict set floor_slack "$scene $check [endpoint_key $path]" [get_property $path slack]
    }
  }
}

# Paths now short of their bound, with the cells on them.
proc failing_paths {} {
  set failing {}
  foreach check {max min} {
    foreach path [paths_below $check [largest_guard $check]] {
      set slack [get_property $path slack]
      set key "$check [endpoint_key $path]"
      set bound [path_guard $path $check]
      if {[dict exists $::start_slack $key] && [dict get $::start_slack $key] < $bound} {
        set bound [expr {[dict get $::start_slack $key] - $::vt_tolerance}]
      }
      if {$slack < $bound} {
        lappend failing [list $path $check $slack $bound]
      }
    }
  }
  dict for {key floor} $::floors {
    lassign $key scene check
    lassign $floor worst limit
    foreach path [scene_paths_below $scene $check $limit] {
      set slack [get_property $path slack]
      set bound $limit
      set end "$key [endpoint_key $path]"
      if {[dict exists $::floor_slack $end]} {
        set bound [expr {[dict get $::floor_slack $end] - $::vt_tolerance}]
      }
      if {$slack < $bound} {
        lappend failing [list $path $check $slack $bound]
      }
    }
  }
  return $failing
}

proc path_iterms {path} {
  set iterms {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$::block findBTerm [get_full_name $pin]] eq "NULL"} {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
  }
  return $iterms
}

proc path_insts {path} {
  return [lsort -unique [lmap iterm [path_iterms $path] { $iterm getInst }]]
}

# Cells beside a path change its delay too: a load on one of its nets by its
# input capacitance, and the driver of a path cell's other input by its slew,
# because the timer takes the worst slew of all inputs. Slew carries that
# on over further stages, so the search widens one stage at a time. A
# register's clock pin loads its leaf of the tree, so the registers on the
# same leaf count as beside it.
proc nearby_cells {insts depth} {
  set found [dict create]
  foreach inst $insts {
    dict set found [$inst getName] $inst
  }
  for {set stage 0} {$stage < $depth} {incr stage} {
    foreach inst [dict values $found] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [[$iterm getNet] getITerms] {
          dict set found [[$other getInst] getName] [$other getInst]
        }
      }
    }
  }
  return [dict values $found]
}

# SWAPS
# Candidates go in order of leakage saved per picosecond that the swap adds
# to the cell's slowest arc, in batches. A batch takes only cells whose
# slack, less that added delay, stays above their guard. The estimate takes
# the largest ratio of the flavors' delays. A pass can also be set to go
# without it, trying every cell on its slack alone. After each batch the paths
# that fell short get their batch swaps undone, the cells that save least
# per picosecond first, until every path holds again.
set swapped [dict create]
set leakage_ratio [dict create]
set held [dict create]
set undone 0
set halved 0
set report [open $reports/vt_swap.txt w]
puts $report "setup guard $vt_setup_guard ps, hold guard $vt_hold_guard ps, port margins $vt_port_margin ps"
puts $report [format "standard-cell leakage at SS before the swaps %.4f mW" [cell_leakage $slow_scene]]
puts $report [format "before the swaps: worst setup %.1f ps, worst hold %.1f ps, %d endpoints under the guard band" \
  {*}$start_worst [dict size $start_slack]]
puts $report "clock network cells [dict size $clock_cells], kept cells [dict size $kept_cells], port path cells [dict size $port_cells]"
dict for {key floor} $floors {
  puts $report [format "floor %s: worst %.1f ps, %d endpoints under %.1f ps keep their slack" $key \
    [lindex $floor 0] [llength [dict keys $floor_slack "$key *"]] [lindex $floor 1]]
}

foreach {step estimated} $vt_passes {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [fill_cell $master] || [flavor $master] ne $step} continue
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [dict exists $clock_cells $name] || [dict exists $kept_cells $name]} continue
    set target [next_master $master]
    if {$target eq "NULL"} continue
    set pair "[$master getName] [$target getName]"
    if {![dict exists $leakage_ratio $pair]} {
      set before [leakage $inst]
      swap $inst $target
      dict set leakage_ratio $pair [expr {[leakage $inst] / max($before, 1e-18)}]
      swap $inst $master
    }
    set saved [expr {[leakage $inst] * (1.0 - [dict get $leakage_ratio $pair])}]
    set added [expr {[arc_delay $inst] * [dict get $vt_delay_factor $step]}]
    lappend candidates [list $inst $target $saved [expr {$saved / max($added, 0.1)}] [expr {$added * $estimated}]]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  puts $report "step $step, [expr {$estimated ? {added delay estimated} : {retry without the estimate}}]:\
    [llength $candidates] candidates"

  for {set first 0} {$first < [llength $candidates]} {incr first $vt_batch} {
    set batch {}
    foreach candidate [lrange $candidates $first [expr {$first + $vt_batch - 1}]] {
      lassign $candidate inst target saved ratio added
      set setup_guard $vt_setup_guard
      set hold_guard $vt_hold_guard
      if {[dict exists $port_cells [$inst getName]]} {
        set setup_guard [largest_guard max]
        set hold_guard [largest_guard min]
      }
      # A slower cell only adds to the hold slack of its paths, unless it is a
      # register, whose hold time changes with its flavor. The second pass
      # leaves registers to the timing after the batch.
      set setup [cell_slack $inst max]
      set sequential [expr {$estimated && [[$inst getMaster] isSequential]}]
      if {$setup - $added < $setup_guard || ($sequential && [register_hold_slack $inst] < $hold_guard)} {
        dict set held [$inst getName] [list $inst $saved $setup]
        continue
      }
      dict set batch [$inst getName] [list $inst [$inst getMaster] $target $ratio $saved]
    }
    dict for {name entry} $batch {
      lassign $entry inst master target
      swap $inst $target
    }

    # Undo the batch's swaps on every path that fell short.
    for {set round 1} {$round <= $vt_undo_rounds} {incr round} {
      set failing [failing_paths]
      if {![llength $failing]} break
      set fixed 0
      foreach item $failing {
        lassign $item path check slack bound
        set on_path {}
        for {set depth 0} {$depth <= $vt_search_depth && ![llength $on_path]} {incr depth} {
          foreach inst [nearby_cells [path_insts $path] $depth] {
            if {[dict exists $batch [$inst getName]] && [[$inst getMaster] getName] eq [[lindex [dict get $batch [$inst getName]] 2] getName]} {
              lappend on_path [dict get $batch [$inst getName]]
            }
          }
        }
        # The whole deficit is given back in one round where the estimates
        # allow, starting with the cheapest savings.
        set deficit [expr {$bound - $slack}]
        foreach entry [lsort -real -increasing -index 3 $on_path] {
          lassign $entry inst master target ratio saved
          if {[[$inst getMaster] getName] ne [$target getName]} continue
          swap $inst $master
          incr undone
          incr fixed
          set deficit [expr {$deficit - [arc_delay $inst] * [dict get $vt_delay_factor $step]}]
          if {$deficit <= 0 && $check eq "max"} break
        }
      }
      # A path with no batch swap near it was slowed through the clock tree,
      # whose leaves the registers' clock pins load, or over more stages of
      # slew. The cheaper half of the batch's swaps is then undone.
      if {!$fixed} {
        set standing {}
        dict for {name entry} $batch {
          lassign $entry inst master target
          if {[[$inst getMaster] getName] eq [$target getName]} {
            lappend standing $entry
          }
        }
        set standing [lsort -real -increasing -index 3 $standing]
        foreach entry [lrange $standing 0 [expr {([llength $standing] + 1) / 2 - 1}]] {
          lassign $entry inst master
          swap $inst $master
          incr undone
        }
        incr halved
      }
    }

    # A batch that still leaves a path short is undone whole.
    if {[llength [failing_paths]]} {
      dict for {name entry} $batch {
        lassign $entry inst master target
        if {[[$inst getMaster] getName] eq [$target getName]} {
          swap $inst $master
          incr undone
        }
      }
      puts $report "  batch $first undone whole after $vt_undo_rounds rounds"
    }

    set kept 0
    dict for {name entry} $batch {
      lassign $entry inst master target
      if {[[$inst getMaster] getName] eq [$target getName]} {
        if {[dict exists $swapped $name]} {
          set master [[ord::get_db] findMaster [lindex [dict get $swapped $name] 0]]
        }
        dict set swapped $name [list [$master getName] [$target getName]]
        incr kept
      }
    }
    puts $report [format "  batch %5d: %4d tried, %4d kept, worst setup %.1f ps, worst hold %.1f ps" \
      $first [dict size $batch] $kept [worst_slack max] [worst_slack min]]
    flush $report
  }
}
close $report

# CHECKPOINT
# Written before extraction, which drops the router's patches.
set swap_list [open $reports/vt_swaps.txt w]
dict for {name masters} $swapped {
  puts $swap_list "$name $masters"
}
close $swap_list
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
# The functional mode alone: the route check times each test mode in a
# session of its own.
set report [open $reports/vt_swap.txt a]
puts $report "swapped [dict size $swapped], undone $undone, batches halved $halved, held by slack [dict size $held]"
puts $report [format "standard-cell leakage at SS after the swaps %.4f mW" [cell_leakage [sta::find_scene slow]]]
puts $report [vt_share]
close $report
report_corner_slack $reports/vt_swap.txt

# The cells with most to save that slack held back, and the paths that held them.
set report [open $reports/vt_held_paths.txt w]
set shown 0
foreach entry [lsort -real -decreasing -index 1 [dict values $held]] {
  lassign $entry inst saved setup
  if {[dict exists $swapped [$inst getName]]} continue
  puts $report [format "%s %s saves %.2f nW, setup %.1f ps" [$inst getName] [[$inst getMaster] getName] \
    [expr {$saved * 1e9}] $setup]
  close $report
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      report_checks -through [sta::db_to_sta_pin $iterm] -path_delay max -scenes slow -digits 1 >> $reports/vt_held_paths.txt
      break
    }
  }
  set report [open $reports/vt_held_paths.txt a]
  if {[incr shown] >= 20} break
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/vt_electrical.txt
