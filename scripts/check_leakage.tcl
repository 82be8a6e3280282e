set step $::env(LEAKAGE_STEP)
set corner $::env(LEAKAGE_CORNER)
set label "$step $corner"
set flavours {R L SL}
set classes {clock flop logic}

proc fail {message} {
  puts "leakage $::label: $message"
  exit 1
}

proc microwatts {watts} {
  format %.2f [expr {$watts * 1e6}]
}

if {$step eq "measure"} {
  set platform $::env(PLATFORM_DIR)
  set level $::env(LEAKAGE_LEVEL)
  set release $::env(LEAKAGE_RELEASE)
  set netlist $::env(LEAKAGE_NETLIST)
  set sdc $::env(LEAKAGE_SDC)
  set blocks $::env(LEAKAGE_BLOCKS)
  set label "$release $level $corner"

  # LIBRARIES
  # Every Vt flavour of the corner, one file for each group. The FF folder also
  # holds a later SIMPLE RVT release that does not match the cells' first
  # library, so only the 2021 and 2022 files are taken, as in the flow.
  if {$corner ni {SS TT FF}} {
    fail "corner $corner is none of SS TT FF"
  }
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2{1,2}*]
      if {[llength $found] != 1} {
        fail "[llength $found] libraries for $group $vt at $corner in $platform/lib/NLDM"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach lib $::env(LEAKAGE_MACRO_LIBS) {
    if {![file readable $lib]} {
      fail "no macro library $lib"
    }
    read_liberty $lib
  }

  # PHYSICAL CELLS
  # Fill, decap and tap cells have no Liberty view in the kit. A master without
  # one passes only as a spacer or well tap of the cell LEF.
  set physical [dict create]
  foreach vt {R L SL} {
    set lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    if {![file readable $lef]} {
      fail "no cell LEF $lef"
    }
    set handle [open $lef]
    foreach {match master} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+CORE\s+(?:SPACER|WELLTAP)} [read $handle]] {
      dict set physical $master 1
    }
    close $handle
  }

  # DESIGN
  # Hardened blocks and any master missing from the libraries are linked as
  # empty boxes and sorted out below.
  if {![file readable $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
  link_design $level
  if {![file readable $sdc]} {
    fail "no constraints $sdc"
  }
  read_sdc $sdc
  set scene [lindex [sta::scenes] 0]

  # INSTANCES
  # Leakage is the timer's own per-instance figure, the state-dependent
  # leakage_power groups weighted by state probabilities from default input
  # activity and the mode's case analysis, never the unconditional cell value.
  set count [dict create]
  set leakage [dict create]
  foreach class $classes {
    foreach flavour $flavours {
      dict set count $class.$flavour 0
      dict set leakage $class.$flavour 0.0
    }
  }
  set other [dict create fill 0 decap 0 tap 0 block 0 macro 0]
  set macro_leakage 0.0
  set unknown {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set libcell [$cell liberty_cell]
    if {$libcell eq "NULL"} {
      if {$master in $blocks} {
        dict incr other block
      } elseif {[dict exists $physical $master]} {
        switch -glob $master {
          DECAP* { dict incr other decap }
          TAPCELL* { dict incr other tap }
          default { dict incr other fill }
        }
      } else {
        lappend unknown "[get_full_name $cell] ($master)"
      }
      continue
    }

    set power [lindex [sta::instance_power $cell $scene] 2]
    if {![string match asap7sc7p5t_* [[$libcell liberty_library] name]]} {
      dict incr other macro
      set macro_leakage [expr {$macro_leakage + $power}]
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      lappend unknown "[get_full_name $cell] ($master)"
      continue
    }
    set class logic
    if {[get_property $libcell is_sequential]} {
      set class flop
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set class clock
        break
      }
    }
    dict incr count $class.$flavour
    dict set leakage $class.$flavour [expr {[dict get $leakage $class.$flavour] + $power}]
  }
  if {[llength $unknown]} {
    fail "[llength $unknown] instances without a Liberty cell, first [lrange $unknown 0 4]"
  }

  set cells 0
  set total 0.0
  foreach class $classes {
    foreach flavour $flavours {
      incr cells [dict get $count $class.$flavour]
      set total [expr {$total + [dict get $leakage $class.$flavour]}]
    }
  }
  if {$cells == 0} {
    fail "no standard cells in $netlist"
  }

  # The instances must add up to the timer's own total.
  with_output_to_variable text { report_power -digits 6 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+([-+.eE0-9]+)\s} $text -> reported] || ![string is double -strict $reported]} {
    fail "no leakage total in report_power"
  }
  set summed [expr {$total + $macro_leakage}]
  if {abs($summed - $reported) > 1e-4 * max($reported, 1e-12)} {
    fail "instances sum to $summed W, report_power gives $reported W"
  }

  set result [open $::env(LEAKAGE_RESULT) w]
  puts $result [list level $level release $release corner $corner netlist $netlist cells $cells leakage $total \
    count $count by_class $leakage other $other macro_leakage $macro_leakage]
  close $result
  puts [format "leakage %s %s %s: %d cells, %s uW, fill %d decap %d tap %d, blocks %d, macros %d (%s uW left out)" \
    $release $level $corner $cells [microwatts $total] [dict get $other fill] [dict get $other decap] \
    [dict get $other tap] [dict get $other block] [dict get $other macro] [microwatts $macro_leakage]]
  exit 0
}

if {$step ne "verdict"} {
  fail "step $step is neither measure nor verdict"
}

# RESULTS
# The block holds the top's own cells and every tile instance that the top
# links as a hardened block.
set folder $::env(LEAKAGE_DIR)
set corners $::env(LEAKAGE_CORNERS)
set limit $::env(LEAKAGE_MIN_CUT)
set report_file $::env(LEAKAGE_REPORT)
set label "$corner cut"
set releases {baseline new}
set levels {dpc_tile dpc_top}
if {![string is double -strict $limit]} {
  fail "limit $limit is not a number"
}
if {$corner ni $corners} {
  fail "corner $corner is not among the measured corners $corners"
}

set missing {}
foreach release $releases {
  foreach level $levels {
    foreach each $corners {
      set name $folder/$release.$level.$each.txt
      if {![file readable $name]} {
        lappend missing $release.$level.$each
        continue
      }
      set handle [open $name]
      set data [read $handle]
      close $handle
      if {[catch {dict get $data leakage} value] || ![string is double -strict $value]} {
        lappend missing $release.$level.$each
        continue
      }
      dict set results $release $level $each $data
    }
  }
}
if {[llength $missing]} {
  puts "leakage $corner cut: no result for [join $missing {, }], limit $limit%: FAIL"
  exit 1
}

foreach release $releases {
  foreach each $corners {
    set tiles [dict get $results $release dpc_top $each other block]
    if {$tiles == 0} {
      fail "the $release top links no dpc_tile"
    }
    set block [expr {$tiles * [dict get $results $release dpc_tile $each leakage] + [dict get $results $release dpc_top $each leakage]}]
    dict set whole $release $each $block
    dict set tile_count $release $tiles
  }
}

# REPORT
set report [open $report_file w]
puts $report "Standard-cell leakage, baseline against new"
puts $report ""
foreach release $releases {
  foreach level $levels {
    puts $report [format "%-8s %-8s %s" $release $level [dict get $results $release $level [lindex $corners 0] netlist]]
  }
}
puts $report ""
puts $report [format "%-6s %-8s %-8s %7s %12s %6s %6s %6s %6s" corner release level cells "leakage uW" fill decap tap blocks]
foreach each $corners {
  foreach release $releases {
    foreach level $levels {
      set data [dict get $results $release $level $each]
      puts $report [format "%-6s %-8s %-8s %7d %12s %6d %6d %6d %6d" $each $release $level [dict get $data cells] \
        [microwatts [dict get $data leakage]] [dict get $data other fill] [dict get $data other decap] \
        [dict get $data other tap] [dict get $data other block]]
    }
  }
}
puts $report ""
puts $report [format "%-6s %16s %16s %8s" corner "baseline uW" "new uW" cut]
foreach each $corners {
  set base [dict get $whole baseline $each]
  set new [dict get $whole new $each]
  set cut [expr {100.0 * (1.0 - $new / $base)}]
  dict set cuts $each $cut
  puts $report [format "%-6s %16s %16s %7.1f%%" $each [microwatts $base] [microwatts $new] $cut]
}
puts $report "The block is [dict get $tile_count baseline] (baseline) and [dict get $tile_count new] (new) tiles plus the top's own cells."
puts $report "Fill, decap and tap cells have no Liberty view in the kit and are counted without leakage."
puts $report ""

# Flavours do not depend on the corner, so the first one's counts are shown.
puts $report [format "%-8s %-8s %-6s %15s %15s %15s %12s %12s %12s" release level class R L SL "R uW" "L uW" "SL uW"]
foreach release $releases {
  foreach level $levels {
    set data [dict get $results $release $level [lindex $corners 0]]
    set cells [dict get $data cells]
    foreach class [concat $classes all] {
      set row [format "%-8s %-8s %-6s" $release $level $class]
      foreach flavour $flavours {
        if {$class eq "all"} {
          set number [tcl::mathop::+ {*}[lmap each $classes { dict get $data count $each.$flavour }]]
        } else {
          set number [dict get $data count $class.$flavour]
        }
        append row [format " %7d %5.1f%%" $number [expr {100.0 * $number / $cells}]]
      }
      foreach flavour $flavours {
        if {$class eq "all"} {
          set watts [tcl::mathop::+ {*}[lmap each $classes { dict get $data by_class $each.$flavour }]]
        } else {
          set watts [dict get $data by_class $class.$flavour]
        }
        append row [format " %12s" [microwatts $watts]]
      }
      puts $report $row
    }
  }
}
puts $report "Leakage columns at corner [lindex $corners 0]."

# VERDICT
set cut [dict get $cuts $corner]
set verdict [expr {$cut >= $limit ? "pass" : "FAIL"}]
set line [format "leakage %s cut %.1f%% (baseline %s uW, new %s uW), limit %s%%: %s" $corner $cut \
  [microwatts [dict get $whole baseline $corner]] [microwatts [dict get $whole new $corner]] $limit $verdict]
puts $report ""
puts $report $line
close $report
puts $line
exit [expr {$verdict eq "pass" ? 0 : 1}]
