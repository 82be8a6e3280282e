set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set report_file $::env(CLOCK_REPORT)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set top_budget $::env(CLOCK_TOP_BUDGET)
set tile_budget $::env(CLOCK_TILE_BUDGET)
set lead_min $::env(BANK_LEAD_MIN)
set lead_max $::env(BANK_LEAD_MAX)
set port_spread_max $::env(PORT_SPREAD_MAX)
set failures {}

proc figure {name value limit ok} {
  global corner failures
  puts [format "clock %s  %-28s %12s  %-16s %s" $corner $name $value $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    lappend failures $name
  }
}

proc note {name value remark} {
  global corner
  puts [format "clock %s  %-28s %12s  %s" $corner $name $value $remark]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# LIBRARIES
# The FF folder also holds a later SIMPLE RVT release whose arcs do not match
# the cells, so only the 2021 and 2022 files are read.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${corner}_nldm_2{1,2}*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN AND PARASITICS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dpc_top
set tiles [get_cells -filter "ref_name == dpc_tile" *]
set banks [get_cells -filter "ref_name == fakeregfile_128x64" *]

proc read_parasitics {} {
  global tiles
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The SDC needs the parasitics for its port delays, and its output loads need
# them read again.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# Drivers without parasitics fail unless their net has no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]]} {
    incr missing
  }
}
figure unannotated_loaded $missing "== 0" [expr {$missing == 0}]

# ARRIVALS
# Early and late arrival of the rising core_clk edge, in ps, or nothing where
# core_clk does not arrive. Means and spreads use the midpoint of the two, and
# insertion the late arrival.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc arrival_of {name} {
  set times [arrival [get_pins $name]]
  if {![llength $times]} {
    error "no rising core_clk arrival at $name"
  }
  return [lindex $times 0]
}

# Register clock pins by place. Bank macros and clock gates are no sinks, and
# the APB registers are on apb_clk behind the clock mux.
set register_of [dict create]
set middle [dict create]
set tile_flops [dict create]
set top_registers {}
set bank_registers {}
set late_max [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeregfile_128x64" || [string match ICG* $master]} {
    continue
  }
  set name [get_full_name $pin]
  set times [arrival $pin]
  if {![llength $times]} {
    continue
  }
  lassign $times mid late
  dict set register_of [get_full_name $cell] $name
  dict set middle $name $mid
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> strip]} {
    dict lappend tile_flops $strip $name
    if {![dict exists $late_max $strip] || $late > [dict get $late_max $strip]} {
      dict set late_max $strip $late
    }
  } else {
    lappend top_registers $name
    if {[regexp {^g_tile\[\d+\]\.u_bank_[ab]\.} $name]} {
      lappend bank_registers $name
    }
  }
}

proc arrivals {names} {
  global middle
  lmap name $names { dict get $middle $name }
}

# REGISTERS ON A PATH
# The clock pins of the registers that launch into the pins or capture from
# them. The timer's cone walks stop at a tile's pins, so each walk is taken
# again from every tile pin on the nets that it meets.
proc tile_pins {cone direction} {
  set found {}
  foreach pin $cone {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other is_hierarchical] && [get_property $other direction] eq $direction} {
        lappend found $other
      }
    }
  }
  return $found
}

proc sources {pins} {
  global middle
  set starts [get_fanin -to $pins -startpoints_only]
  set crossings [tile_pins [get_fanin -to $pins] output]
  if {[llength $crossings]} {
    lappend starts {*}[get_fanin -to $crossings -startpoints_only]
  }
  set found {}
  foreach start $starts {
    if {[dict exists $middle [get_full_name $start]]} {
      lappend found [get_full_name $start]
    }
  }
  lsort -unique $found
}

proc sinks {pins} {
  global register_of
  set ends [get_fanout -from $pins -endpoints_only]
  set crossings [tile_pins [get_fanout -from $pins] input]
  if {[llength $crossings]} {
    lappend ends {*}[get_fanout -from $crossings -endpoints_only]
  }
  set found {}
  foreach end $ends {
    set cell [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $register_of $cell]} {
      lappend found [dict get $register_of $cell]
    }
  }
  lsort -unique $found
}

set report [open $report_file w]
puts $report "Clock arrivals of dpc_top across the tiles, corner $corner, constraints $::env(CLOCK_SDC)"
puts $report "Top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
puts $report "Tile netlist $::env(TILE_NETLIST), parasitics $::env(TILE_SPEF)"
puts $report ""
figure tile_instances [llength $tiles] "== 12" [expr {[llength $tiles] == 12}]
figure tiles_with_registers [dict size $tile_flops] "== 12" [expr {[dict size $tile_flops] == 12}]
figure top_registers [llength $top_registers] "> 0" [expr {[llength $top_registers] > 0}]

# INSERTION AND SHARES
# The top's share ends at the tile's clock pin, and the tile's share runs
# from there to the tile's own registers.
puts $report "TILES (ps; pin and register arrivals are midpoints, insertion is late)"
puts $report [format "%-6s %8s %10s %10s %10s %8s %10s %10s" tile pin "reg mean" "reg min" "reg max" spread "tile share" insertion]
set all_tile_flops {}
set pins {}
set tile_shares {}
set tile_spreads {}
foreach strip [lsort -integer [dict keys $tile_flops]] {
  set flops [dict get $tile_flops $strip]
  set times [arrivals $flops]
  set pin [arrival_of "g_tile\[$strip\].u_tile/core_clk"]
  set share [expr {[mean $times] - $pin}]
  lappend all_tile_flops {*}$flops
  lappend pins $pin
  lappend tile_shares $share
  lappend tile_spreads [spread $times]
  puts $report [format "%-6s %8.1f %10.1f %10.1f %10.1f %8.1f %10.1f %10.1f" $strip $pin [mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [spread $times] $share [dict get $late_max $strip]]
}
puts $report ""

if {[llength $all_tile_flops]} {
  set insertion [tcl::mathfunc::max {*}[dict values $late_max]]
  set tile_times [arrivals $all_tile_flops]
  puts $report "tile registers: [llength $all_tile_flops], mean [format %.1f [mean $tile_times]] ps"
  puts $report "tile clock pins: mean [format %.1f [mean $pins]] ps, [format %.1f [tcl::mathfunc::min {*}$pins]] to [format %.1f [tcl::mathfunc::max {*}$pins]] ps"
  if {$corner eq "SS"} {
    figure tile_insertion_max [format %.1f $insertion] "<= $insertion_max" [expr {$insertion <= $insertion_max}]
  } else {
    note tile_insertion_max [format %.1f $insertion] "limit at SS only"
  }
  note tile_spread_all [format %.1f [spread $tile_times]] "no limit"
  note tile_spread_worst_tile [format %.1f [tcl::mathfunc::max {*}$tile_spreads]] "no limit"
  set top_share [tcl::mathfunc::max {*}$pins]
  set tile_share [tcl::mathfunc::max {*}$tile_shares]
  note top_share_max [format %.1f $top_share] "budget $top_budget, [expr {$top_share <= $top_budget ? {within} : {over}}]"
  note tile_share_max [format %.1f $tile_share] "budget $tile_budget, [expr {$tile_share <= $tile_budget ? {within} : {over}}]"
} else {
  puts $report "tile registers: none"
  figure tile_insertion_max none "a register" 0
}
set top_times [arrivals $top_registers]
if {[llength $top_times]} {
  puts $report "top registers: [llength $top_times], mean [format %.1f [mean $top_times]] ps,\
    [format %.1f [tcl::mathfunc::min {*}$top_times]] to [format %.1f [tcl::mathfunc::max {*}$top_times]] ps"
}
puts $report ""

# BANK CLOCK LEAD
# Each bank's clock pins against the registers that drive its inputs or take
# its read data. The lead is their mean arrival less the bank's.
puts $report "BANKS (ps, midpoints)"
puts $report [format "%-28s %8s %10s %6s %8s" bank clock registers count lead]
set leads {}
set bank_pin_times {}
set bank_register_names {}
set unclocked 0
set unconnected 0
foreach bank [lsort -dictionary [lmap bank $banks { get_full_name $bank }]] {
  set clocks [join [lmap name {rclk wclk} { lindex [arrival [get_pins $bank/$name]] 0 }]]
  set inputs [get_pins -of_objects [get_cells $bank] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $bank] -filter "direction == output"]
  set names [lsort -unique [concat [sources $inputs] [sinks $outputs]]]
  if {[llength $clocks] < 2 || ![llength $names]} {
    puts $report [format "%-28s %8s %10s %6d %8s" $bank - - [llength $names] -]
    incr unclocked [expr {[llength $clocks] < 2}]
    incr unconnected [expr {![llength $names]}]
    continue
  }
  set lead [expr {[mean [arrivals $names]] - [mean $clocks]}]
  lappend leads $lead
  lappend bank_pin_times {*}$clocks
  lappend bank_register_names {*}$names
  puts $report [format "%-28s %8.1f %10.1f %6d %8.1f" $bank [mean $clocks] [mean [arrivals $names]] [llength $names] $lead]
}
puts $report ""
figure banks [llength $banks] "== 24" [expr {[llength $banks] == 24}]
figure banks_unclocked $unclocked "== 0" [expr {$unclocked == 0}]
figure banks_without_registers $unconnected "== 0" [expr {$unconnected == 0}]
if {[llength $leads]} {
  set all_lead [expr {[mean [arrivals [lsort -unique $bank_register_names]]] - [mean $bank_pin_times]}]
  puts $report "bank clock pins: [llength $bank_pin_times], mean [format %.1f [mean $bank_pin_times]] ps"
  puts $report "bank wrapper registers: [llength $bank_registers], mean [format %.1f [mean [arrivals $bank_registers]]] ps"
  puts $report ""
  figure bank_lead_all [format %.1f $all_lead] "$lead_min to $lead_max" [expr {$all_lead >= $lead_min && $all_lead <= $lead_max}]
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  figure bank_lead_least [format %.1f $least] ">= $lead_min" [expr {$least >= $lead_min}]
  figure bank_lead_most [format %.1f $most] "<= $lead_max" [expr {$most <= $lead_max}]
} else {
  figure bank_lead_all none "a bank" 0
}

# PORT REGISTERS
# Registers that take a link's inputs or drive its outputs, against their own
# mean. The offset of that mean from the mean of every register is what the
# port budgets see.
set clock_mean [expr {[dict size $middle] ? [mean [dict values $middle]] : 0.0}]
puts $report "PORT REGISTERS (ps, midpoints; mean of every register [format %.1f $clock_mean])"
puts $report [format "%-6s %6s %8s %8s %8s %10s  %s" link count mean min max "off mean" "farthest register"]
foreach {link inputs outputs} {bm {bm_valid bm_data[*]} bm_ready dose dose_ready {dose_valid dose_data[*]}} {
  set names [concat [sinks [get_ports $inputs]] [sources [get_ports $outputs]]]
  set names [lsort -unique $names]
  if {![llength $names]} {
    puts $report [format "%-6s %6d" $link 0]
    figure ${link}_port_from_mean none "a register" 0
    continue
  }
  set times [arrivals $names]
  set link_mean [mean $times]
  set farthest 0.0
  set far_name ""
  foreach name $names time $times {
    if {abs($time - $link_mean) >= $farthest} {
      set farthest [expr {abs($time - $link_mean)}]
      set far_name $name
    }
  }
  puts $report [format "%-6s %6d %8.1f %8.1f %8.1f %10.1f  %s" $link [llength $names] $link_mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$link_mean - $clock_mean}] $far_name]
  figure ${link}_port_from_mean [format %.1f $farthest] "<= $port_spread_max" [expr {$farthest <= $port_spread_max}]
}
puts $report ""
close $report

# VERDICT
puts [format "clock %s  verdict %s" $corner [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]]
exit [expr {[llength $failures] ? 1 : 0}]
