set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set slack_min $::env(FLAT_SLACK_MIN)
set path_count $::env(FLAT_PATHS)
set report_file $::env(FLAT_REPORT)
set failures {}

proc figure {name value limit ok} {
  global corner mode failures
  puts [format "flat %-8s %s  %-28s %12s  %-14s %s" $mode $corner $name $value $limit [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    lappend failures $name
  }
}

# LIBRARIES
# The FF folder also holds a later SIMPLE RVT release whose arcs do not match
# the cells, so only the 2021 and 2022 files are read. The bank has a typical
# view only, which serves both corners.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${corner}_nldm_2{1,2}*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
# The tile netlist supplies the dpc_tile module, so every tile is timed from
# its own cells.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dpc_top
set tiles [get_cells -filter "ref_name == dpc_tile" *]

# CONSTRAINTS
# The SDC is read as before the clock tree, so that its port delays count from
# the ideal edge and have no reference pin. PORT REFERENCE sets each of them
# again once the tree is timed. Reading the SDC first also lets the
# parasitics time its output loads.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set report [open $report_file w]
puts $report "Flat timing of dpc_top, mode $mode, corner $corner"
puts $report "Top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
puts $report "Tile netlist $::env(TILE_NETLIST), parasitics $::env(TILE_SPEF), read for [llength $tiles] instances"
puts $report "Constraints $::env(FLAT_SDC)"
puts $report ""
figure tile_instances [llength $tiles] "== 12" [expr {[llength $tiles] == 12}]

# PORT REFERENCE
# Port budgets count from the mean clock arrival at the port registers, the
# registers that take a link's inputs or drive its outputs, walked across the
# tile pins as in the clock check. Every delay of a link is set again with
# the register nearest that mean as its reference pin. The mean of every
# register, which takes in the tile registers, is reported for comparison.
set links {
  reset {core_rst_n apb_rst_n}
  bm    {bm_*}
  dose  {dose_*}
  apb   {apb_* irq}
  scan  {scan_*}
}

proc link_of {port} {
  global links
  foreach {link patterns} $links {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $link
      }
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Midpoint of the early and late arrival of the clock's rising edge, in ps.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

# Register clock pins of a clock with their arrival, keyed by cell. Bank
# macros and clock gates are no sinks of the tree.
proc clock_registers {clock} {
  set found [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "fakeregfile_128x64" || [string match ICG* $master]} {
      continue
    }
    set time [arrival $pin $clock]
    if {$time ne ""} {
      dict set found [get_full_name $cell] [list $pin $time]
    }
  }
  return $found
}

# The timer's cone walks stop at a tile's pins, so each walk is taken again
# from every tile pin on the nets that it meets.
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

proc port_registers {inputs outputs registers} {
  set cells {}
  if {[llength $inputs]} {
    set ends [get_fanout -from $inputs -endpoints_only]
    set crossings [tile_pins [get_fanout -from $inputs] input]
    if {[llength $crossings]} {
      lappend ends {*}[get_fanout -from $crossings -endpoints_only]
    }
    lappend cells {*}[lmap end $ends { get_full_name [get_cells -of_objects $end] }]
  }
  if {[llength $outputs]} {
    set starts [get_fanin -to $outputs -startpoints_only]
    set crossings [tile_pins [get_fanin -to $outputs] output]
    if {[llength $crossings]} {
      lappend starts {*}[get_fanin -to $crossings -startpoints_only]
    }
    lappend cells {*}[lmap start $starts { get_full_name [get_cells -of_objects $start] }]
  }
  set found {}
  foreach cell [lsort -unique $cells] {
    if {[dict exists $registers $cell]} {
      lappend found {*}[dict get $registers $cell]
    }
  }
  return $found
}

# Port delays as the timer holds them, one port a row.
proc port_delays {file} {
  write_sdc $file
  set reference { -reference_pin \[get_pins \{[^\}]+\}\]}
  set pattern [format {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -(?:rise|fall|min|max|clock_fall|add_delay)|%s)*) \[get_ports \{([^\}]+)\}\]$} $reference]
  set delays {}
  set unread {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {[regexp $pattern $line -> direction value clock options ports]} {
      set referenced [regsub $reference $options "" options]
      foreach port $ports {
        lappend delays [list $direction $value $clock $referenced $options $port]
      }
    } else {
      lappend unread $line
    }
  }
  close $handle
  return [list $delays $unread]
}

lassign [port_delays [file rootname $report_file].delays.sdc] delays unread
# A delay that the SDC gave a reference pin of its own is left alone and
# fails, because the timer cannot replace such a delay safely.
set groups [dict create]
set outside {}
set preset {}
foreach delay $delays {
  lassign $delay direction value clock referenced options port
  set link [link_of $port]
  if {$referenced} {
    lappend preset $port
  } elseif {$link eq ""} {
    lappend outside $port
  } else {
    dict lappend groups [list $link $clock] $delay
  }
}

puts $report "PORT REFERENCE (ps, midpoints of the rising edge)"
puts $report [format "%-6s %-9s %6s %6s %10s %8s %10s %8s  %s" link clock ports delays registers mean "every reg" offset "reference pin"]
set registers_of [dict create]
set set_again 0
dict for {key members} $groups {
  lassign $key link clock
  if {![dict exists $registers_of $clock]} {
    dict set registers_of $clock [clock_registers $clock]
  }
  set registers [dict get $registers_of $clock]
  set every [expr {[dict size $registers] ? [mean [lmap {cell entry} $registers { lindex $entry 1 }]] : 0.0}]
  set inputs {}
  set outputs {}
  foreach delay $members {
    if {[lindex $delay 0] eq "input"} {
      lappend inputs [lindex $delay 5]
    } else {
      lappend outputs [lindex $delay 5]
    }
  }
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  set ports [concat $inputs $outputs]
  set found [port_registers [get_ports -quiet $inputs] [get_ports -quiet $outputs] $registers]
  if {![llength $found]} {
    puts $report [format "%-6s %-9s %6d %6d %10d %8s %10.1f %8s  %s" $link $clock [llength $ports] [llength $members] 0 - $every - "none, delays left on the ideal edge"]
    figure ${link}_${clock}_registers none "a register" 0
    continue
  }
  set link_mean [mean [lmap {pin time} $found { set time }]]
  set nearest ""
  foreach {pin time} $found {
    if {$nearest eq "" || abs($time - $link_mean) < $distance} {
      set nearest $pin
      set nearest_time $time
      set distance [expr {abs($time - $link_mean)}]
    }
  }
  puts $report [format "%-6s %-9s %6d %6d %10d %8.1f %10.1f %8.1f  %s (%.1f)" $link $clock [llength $ports] [llength $members] \
    [expr {[llength $found] / 2}] $link_mean $every [expr {$link_mean - $every}] [get_full_name $nearest] $nearest_time]
  figure ${link}_${clock}_registers [expr {[llength $found] / 2}] "> 0" 1

  foreach delay $members {
    lassign $delay direction value clock referenced options port
    set edges [lsearch -all -inline -not -exact $options -add_delay]
    unset_${direction}_delay -clock $clock {*}$edges [get_ports $port]
  }
  foreach delay $members {
    lassign $delay direction value clock referenced options port
    set_${direction}_delay $value -clock $clock -reference_pin $nearest {*}$options [get_ports $port]
    incr set_again
  }
}

# The delays are read back, so that a delay left on the ideal edge or set
# twice shows.
lassign [port_delays [file rootname $report_file].delays.sdc] after unread_after
set referenced_after [llength [lsearch -all -index 3 $after 1]]
puts $report ""
puts $report "port delays: [llength $delays], set again: $set_again, read back with a reference pin: $referenced_after of [llength $after]"
puts $report "ports with a delay outside every link: [llength $outside] ([join [lsort -unique $outside] {, }])"
puts $report "ports whose delay has a reference pin from the SDC: [llength [lsort -unique $preset]]"
puts $report "delay lines not read: [llength [concat $unread $unread_after]]"
foreach line [lrange [concat $unread $unread_after] 0 9] {
  puts $report "  $line"
}
puts $report ""
figure port_delays [llength $delays] "> 0" [expr {[llength $delays] > 0}]
figure delays_unread [llength [concat $unread $unread_after]] "== 0" [expr {![llength [concat $unread $unread_after]]}]
figure ports_outside_links [llength [lsort -unique $outside]] "== 0" [expr {![llength $outside]}]
figure ports_referenced_by_sdc [llength [lsort -unique $preset]] "== 0" [expr {![llength $preset]}]
figure delays_referenced $referenced_after "== [llength $delays]" \
  [expr {$referenced_after == [llength $delays] && [llength $after] == [llength $delays]}]

# ANNOTATION
# A driver without parasitics fails unless its net has no load at all, as on
# unused full adder outputs and spare leaf buffers.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set dangling {}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins $name]
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $name
  } else {
    lappend dangling $name
  }
}
regexp {Found (\d+) partially} $annotation -> partial
puts $report "ANNOTATION"
puts $report "unannotated drivers with loads: [llength $missing]"
foreach name [lrange $missing 0 49] {
  puts $report "  [string map {\\ {}} $name]"
}
puts $report "unannotated drivers of nets without loads: [llength $dangling]"
puts $report "partially annotated drivers: $partial"
puts $report ""
figure unannotated_loaded [llength $missing] "== 0" [expr {[llength $missing] == 0}]
figure partially_annotated $partial "== 0" [expr {$partial == 0}]

# UNCONSTRAINED ENDPOINTS
# Input ports that connect to nothing are listed by the timer too. They end no
# path, so they are reported and not counted.
with_output_to_variable setup_check { check_setup -unconstrained_endpoints -verbose }
set unused {}
set unconstrained {}
foreach line [split $setup_check \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    lappend unused $name
  } else {
    lappend unconstrained $name
  }
}
puts $report "UNCONSTRAINED ENDPOINTS"
puts $report "unconstrained endpoints: [llength $unconstrained]"
foreach name [lrange $unconstrained 0 49] {
  puts $report "  $name"
}
puts $report "input ports without loads: [llength $unused] ([join $unused {, }])"
puts $report ""
figure unconstrained_endpoints [llength $unconstrained] "== 0" [expr {[llength $unconstrained] == 0}]

# WORST SLACK BY CHECK
# Recovery and removal end on the asynchronous pins, setup and hold on every
# other endpoint. A row counts the endpoints below the limit and sums the
# negative slack.
set async [all_registers -async_pins]
set async_names [lmap pin $async { get_full_name $pin }]

proc data_ends {ends} {
  global async_names
  set kept {}
  foreach end $ends {
    if {[get_full_name [get_property $end endpoint]] ni $async_names} {
      lappend kept $end
    }
  }
  return $kept
}

puts $report "WORST SLACK BY CHECK (ps)"
puts $report [format "%-10s %10s %12s %8s  %s" check worst tns failing endpoint]
foreach {check delay} {setup max hold min recovery max removal min} {
  if {$check in {setup hold}} {
    set failing [data_ends [find_timing_paths -path_delay $delay -slack_max $slack_min \
      -group_path_count 1000000 -endpoint_path_count 1]]
    # Each group keeps one path more than there are asynchronous pins, so
    # that its worst data endpoint is among them.
    set worst [data_ends [find_timing_paths -path_delay $delay -sort_by_slack \
      -group_path_count [expr {[llength $async] + 1}] -endpoint_path_count 1]]
  } elseif {[llength $async]} {
    set failing [find_timing_paths -to $async -path_delay $delay -slack_max $slack_min \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst [find_timing_paths -to $async -path_delay $delay -sort_by_slack -group_path_count 1]
  } else {
    set failing {}
    set worst {}
  }
  if {![llength $worst]} {
    puts $report [format "%-10s %10s %12s %8s  %s" $check - - - "no path"]
    if {$check in {setup hold}} {
      figure ${check}_worst none "a path" 0
    }
    continue
  }
  set tns 0.0
  foreach end $failing {
    set tns [expr {$tns + min(0.0, [get_property $end slack])}]
  }
  set slack [get_property [lindex $worst 0] slack]
  puts $report [format "%-10s %10.1f %12.1f %8d  %s" $check $slack $tns [llength $failing] \
    [get_full_name [get_property [lindex $worst 0] endpoint]]]
  figure ${check}_worst [format %.1f $slack] ">= $slack_min" [expr {$slack >= $slack_min}]
}
puts $report ""

# PATH LISTS
# Each list is checked against the slack limit, and an empty one fails.
proc path_list {title name ends} {
  global report slack_min
  puts $report "WORST [string toupper $title]"
  puts $report [format "%10s  %s" slack "startpoint -> endpoint"]
  foreach end $ends {
    puts $report [format "%10.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $report ""
  if {[llength $ends]} {
    set slack [get_property [lindex $ends 0] slack]
    figure $name [format %.1f $slack] ">= $slack_min" [expr {$slack >= $slack_min}]
  } else {
    figure $name none "a path" 0
  }
}

set boundary [get_pins [lmap tile $tiles { string cat [get_full_name $tile] /* }]]
set bank_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == input"]
foreach {check delay} {setup max hold min} {
  set options [list -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]

  # Paths that enter or leave a tile
  path_list "$check paths across a tile boundary" boundary_${check}_worst \
    [lrange [find_timing_paths -through $boundary {*}$options] 0 $path_count-1]

  # The bank clocks run early so that hold into the macros needs no padding,
  # which shows on these paths.
  path_list "$check paths into the banks" bank_${check}_worst \
    [lrange [find_timing_paths -to $bank_inputs {*}$options] 0 $path_count-1]

  path_list "$check paths" ${check}_paths_worst [lrange [find_timing_paths {*}$options] 0 $path_count-1]
}
close $report

# WORST PATH IN FULL
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1 >> $report_file
}

# ENDPOINT SLACK
# Optional: FLAT_ENDPOINTS lists pins or ports one a line, and
# FLAT_ENDPOINT_SLACK (by default beside the report) gets the setup and hold
# slack of each, in ps, with the startpoint of the worst path. A pin on a tile's boundary ends no path here,
# so it takes the worst path through it. The dump sets no figure.
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
  set names {}
  set handle [open $::env(FLAT_ENDPOINTS)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $handle

  set leaves {}
  set crossings {}
  set missing {}
  foreach name $names {
    set pin [get_ports -quiet $name]
    if {[llength $pin]} {
      lappend leaves $name $pin
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend missing $name
    } elseif {[get_property $pin is_hierarchical]} {
      lappend crossings $name $pin
    } else {
      lappend leaves $name $pin
    }
  }

  # Worst path per endpoint and check, as {slack startpoint} keyed by name.
  set worst [dict create]
  proc keep_worst {check name end} {
    global worst
    set slack [get_property $end slack]
    if {![dict exists $worst $check,$name] || $slack < [lindex [dict get $worst $check,$name] 0]} {
      dict set worst $check,$name [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  foreach {check delay} {setup max hold min} {
    if {[llength $leaves]} {
      set by_pin [dict create]
      foreach {name pin} $leaves {
        dict set by_pin [get_full_name $pin] $name
      }
      foreach end [find_timing_paths -to [lmap {name pin} $leaves { set pin }] \
                     -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set key [get_full_name [get_property $end endpoint]]
        if {[dict exists $by_pin $key]} {
          keep_worst $check [dict get $by_pin $key] $end
        }
      }
    }
    foreach {name pin} $crossings {
      foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        keep_worst $check $name $end
      }
    }
  }

  set dump_file [file rootname $report_file].endpoints.tsv
  if {[info exists ::env(FLAT_ENDPOINT_SLACK)] && $::env(FLAT_ENDPOINT_SLACK) ne ""} {
    set dump_file $::env(FLAT_ENDPOINT_SLACK)
  }
  set dump [open $dump_file w]
  puts $dump "endpoint\tkind\tsetup_ps\thold_ps\tsetup_startpoint\thold_startpoint"
  foreach name $names {
    set kind [expr {$name in $missing ? "missing" : ([dict exists $crossings $name] ? "through" : "end")}]
    set row [list $name $kind]
    foreach check {setup hold} {
      lappend row [expr {[dict exists $worst $check,$name] ? [format %.1f [lindex [dict get $worst $check,$name] 0]] : "-"}]
    }
    foreach check {setup hold} {
      lappend row [expr {[dict exists $worst $check,$name] ? [lindex [dict get $worst $check,$name] 1] : "-"}]
    }
    puts $dump [join $row \t]
  }
  close $dump
}

# VERDICT
puts [format "flat %-8s %s  verdict %s" $mode $corner [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]]
exit [expr {[llength $failures] ? 1 : 0}]
