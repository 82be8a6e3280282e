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

# PARASITICS
proc read_parasitics {} {
  global tiles
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The SDC places its port delays at the mean clock arrival, which needs the
# parasitics first. Its output loads are timed only once the parasitics are
# read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

set report [open $report_file w]
puts $report "Flat timing of dpc_top, mode $mode, corner $corner"
puts $report "Top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
puts $report "Tile netlist $::env(TILE_NETLIST), parasitics $::env(TILE_SPEF), read for [llength $tiles] instances"
puts $report ""
figure tile_instances [llength $tiles] "== 12" [expr {[llength $tiles] == 12}]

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

# VERDICT
puts [format "flat %-8s %s  verdict %s" $mode $corner [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]]
exit [expr {[llength $failures] ? 1 : 0}]
