set design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/$design.cfg.tcl
read_db $::env(RESULTS_DIR)/7_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# TARGETS
# From the specification's Floorplan and Modes and scan sections. Layers come
# from the locked limits.
set target [dict create \
  dpc_tile {utilization 0.68 aspect 1.4 chains 16 outline {69.066 95.850}} \
  dpc_top {utilization 0.62 aspect 0.6667 chains 4 outline {474.660 318.060}}]
set limits [read [open signoff/$design.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set utilization_target [dict get $target $design utilization]
set chain_target [dict get $target $design chains]

# SETTINGS
result settings_utilization [expr {$core_utilization == $utilization_target}] \
  "flow $core_utilization, target $utilization_target"
result settings_chains [expr {$scan_chains == $chain_target}] "flow $scan_chains, target $chain_target"
result settings_routing_layer [expr {$max_routing_layer eq $top_layer}] \
  "flow $max_routing_layer, limit $top_layer"
result settings_supply_layer [expr {$grid_pin_layer eq $top_supply_layer}] \
  "flow $grid_pin_layer, limit $top_supply_layer"

# OUTLINE
set die_box [$block getDieArea]
lassign [dict get $target $design outline] want_width want_height
set die_width [um [$die_box dx]]
set die_height [um [$die_box dy]]
result outline [expr {abs($die_width - $want_width) < 0.0005 && abs($die_height - $want_height) < 0.0005
  && [$die_box xMin] == 0 && [$die_box yMin] == 0}] \
  [format "%.3f x %.3f um, frozen %.3f x %.3f um" $die_width $die_height $want_width $want_height]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
}
set cell_area [[odb::dbDoubleProperty_find $block cell_area_after_scan] getValue]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $utilization_target) <= 0.01}] \
  [format "%.3f of %.0f um2, target %.2f" $utilization $core_area $utilization_target]
set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
result aspect [expr {abs($aspect / [dict get $target $design aspect] - 1) <= 0.02}] \
  [format "height over width %.3f" $aspect]

# KEEP-OUTS
# No standard cell inside a macro's halo or outside the core.
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
result macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
result core_bounds [expr {$outside == 0}] "$outside cells outside the core"

# PIN SIDES AND LAYERS
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list left $layer [$box yMin]] }
      if {[$box xMax] >= [$die xMax]} { return [list right $layer [$box yMin]] }
      if {[$box yMin] <= [$die yMin]} { return [list bottom $layer [$box xMin]] }
      if {[$box yMax] >= [$die yMax]} { return [list top $layer [$box xMin]] }
    }
  }
  return {inside none 0}
}

set tiles [dict create]
if {$design eq "dpc_top"} {
  foreach inst $macros {
    if {[regexp "^$tile_strip\$" [plain [$inst getName]] -> strip]} {
      dict set tiles $strip $inst
    }
  }
}

set spine_span {}
if {[dict size $tiles]} {
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  dict for {strip inst} $tiles {
    if {$strip % 2 == 0} {
      set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set spine_span [list $spine_bottom $spine_top]
}

set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side layer position
  if {$design eq "dpc_tile"} {
    set want bottom
    set span {}
    set layers $pin_layers
  } else {
    set layers [concat $pin_layers_horizontal $pin_layers_vertical]
    set span {}
    if {[string match bm_* $name]} {
      set want left
    } elseif {[string match dose_* $name]} {
      set want right
    } elseif {[regexp {^scan_tile_(?:in|out)\[(\d+)\]$} $name -> bit]} {
      # A tile's chain pins stand on the west or east edge nearer to it, within the spine.
      set box [[dict get $tiles [expr {$bit / 16}]] getBBox]
      set want [expr {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax] ? "left" : "right"}]
      set span $spine_span
    } elseif {[string match scan_* $name]} {
      set want top
    } else {
      set want bottom
    }
  }
  if {$side ne $want || ($span ne {} && ($position < [lindex $span 0] || $position > [lindex $span 1]))} {
    lappend wrong_side $name
  }
  if {$layer ni $layers} {
    lappend wrong_layer $name
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] ports off their layers [lrange $wrong_layer 0 4]"

# SUPPLY PINS
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
}
result supply_pins [expr {[dict keys $supply_layers] eq [list $top_supply_layer]}] \
  "on [dict keys $supply_layers], limit $top_supply_layer"

# ROUTING LAYERS
set routing [$block getMaxRoutingLayer]
set max_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
result routing_layer [expr {$routing > 0 && $routing <= $max_level}] \
  "database routes to level $routing, $top_layer is $max_level"

# MACROS
if {$design eq "dpc_top"} {
  set core_top [$core yMax]
  set core_bottom [$core yMin]
  set misplaced {}
  set lefts {}
  dict for {strip inst} $tiles {
    set box [$inst getBBox]
    set north [expr {$strip % 2 == 0}]
    if {$north && ([$inst getOrient] ne "R0" || [$box yMax] != $core_top)} {
      lappend misplaced [plain [$inst getName]]
    }
    if {!$north && ([$inst getOrient] ne "MX" || [$box yMin] != $core_bottom)} {
      lappend misplaced [plain [$inst getName]]
    }
    if {$north} {
      lappend lefts [list [$box xMin] [$box xMax]]
    }
  }
  result tile_rows [expr {[dict size $tiles] == 12 && [llength $misplaced] == 0}] \
    "[dict size $tiles] tiles, misplaced: $misplaced"
  set widest 0
  set lefts [lsort -integer -index 0 $lefts]
  for {set i 1} {$i < [llength $lefts]} {incr i} {
    set widest [expr {max($widest, [lindex $lefts $i 0] - [lindex $lefts $i-1 1])}]
  }
  result tile_channels [expr {[um $widest] <= 10.0}] [format "widest %.2f um" [um $widest]]

  set banks 0
  set misplaced {}
  foreach inst $macros {
    if {![regexp "^$bank_strip\$" [plain [$inst getName]] -> strip side]} {
      continue
    }
    incr banks
    set north [expr {$strip % 2 == 0}]
    set want [dict get {a1 MY b1 R0 a0 R180 b0 MX} $side$north]
    set box [$inst getBBox]
    set tile [[dict get $tiles $strip] getBBox]
    set in_front [expr {[$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax]}]
    set in_spine [expr {$north ? [$box yMax] <= [$tile yMin] && [$box yMin] >= ($core_top + $core_bottom) / 2
                               : [$box yMin] >= [$tile yMax] && [$box yMax] <= ($core_top + $core_bottom) / 2}]
    if {[$inst getOrient] ne $want || !$in_front || !$in_spine} {
      lappend misplaced [plain [$inst getName]]
    }
  }
  result banks [expr {$banks == 24 && [llength $misplaced] == 0}] "$banks banks, misplaced: $misplaced"

  # Channels between tiles carry wires only.
  set spine_bottom [[[dict get $tiles 1] getBBox] yMax]
  set spine_top [[[dict get $tiles 0] getBBox] yMin]
  set in_rows 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $spine_top || [$box yMin] < $spine_bottom} {
      incr in_rows
    }
  }
  result channels_clear [expr {$in_rows == 0}] "$in_rows cells in the tile rows"
}

# SCAN CHAINS
# A chain is followed from its scan_in port through SI and QN, across any
# buffers or inverters that repair put in, to its scan_out port. Hold repair
# on the routed top strings up to nine buffers on a chain's first hop, so up
# to 32 are followed.
proc scan_sinks {net depth} {
  global scan_out
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_out\\\[*" [plain [$bterm getName]]]} {
      lappend sinks [list port [plain [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {$depth < 32 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

set lengths {}
set on_chains 0
set broken {}
set bad_ends {}
set excluded {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set port [$block findBTerm "$scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      lappend broken "$chain:[llength $sinks]"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      if {$sink ne "$scan_out\[$chain\]"} {
        lappend broken "$chain:$sink"
      }
      break
    }
    incr length
    set last [plain [$sink getName]]
    foreach pattern $scan_exclude {
      if {[string match $pattern $last]} {
        lappend excluded $last
      }
    }
    set net [[$sink findITerm QN] getNet]
    if {$length > 100000} {
      lappend broken "$chain:loop"
      break
    }
  }
  foreach pattern $sync_first_stages {
    if {[string match $pattern $last]} {
      lappend bad_ends $last
    }
  }
  lappend lengths $length
  incr on_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result chain_count [expr {[llength $broken] == 0}] "$chain_target traced, broken: $broken"
result chain_balance [expr {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest}] \
  "lengths $shortest to $longest"
result chain_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"
result chain_ends [expr {[llength $bad_ends] == 0}] "synchronizer first stages at chain ends: $bad_ends"
result chain_exclusions [expr {[llength $excluded] == 0}] "excluded flops on chains: [lrange $excluded 0 4]"

puts "$failures failures"
exit [expr {$failures > 0}]
