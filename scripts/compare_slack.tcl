# Slack of the flow's timer against sign-off's on the same layout and
# endpoints. SIGNOFF_TIMING names sign-off's folder for the mode in SDC_FILE,
# which holds CORNER/sta.tsv. Each check in COMPARE_CHECKS (setup, hold) is
# compared at each corner in COMPARE_CORNERS (SS, FF).
set stage_input 11_final
set timing_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set checks [setting COMPARE_CHECKS setup]
set corners [setting COMPARE_CORNERS SS]
set count [setting ENDPOINTS 500]
set window [setting ENDPOINT_WINDOW_PS 60]

# PARASITICS
# The level's own SPEF is read when SPEF_FILE names it. Otherwise the wires
# are extracted afresh, as in the route check.
if {[setting SPEF_FILE ""] ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SIGN-OFF ENDPOINTS
# The worst endpoints of a check, and every other one within the window of
# the worst, in ps. Port endpoints are listed under their own role
# ("output setup"), so the role is matched on its last word.
proc signoff_endpoints {file check} {
  global count window
  set delay [dict get {setup max hold min} $check]
  set endpoints {}
  set table [open $file]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $delay && [lindex [lindex $fields 2] end] eq $check} {
      lappend endpoints [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 5] [lindex $fields 6]]
    }
  }
  close $table
  if {![llength $endpoints]} {
    error "no $check slack in $file"
  }
  set endpoints [lsort -real -index 0 $endpoints]
  set limit [expr {[lindex $endpoints 0 0] + $window}]
  set kept {}
  foreach endpoint $endpoints {
    if {[llength $kept] >= $count && [lindex $endpoint 0] > $limit} {
      break
    }
    lappend kept $endpoint
  }
  return $kept
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $fraction))}]
}

# FLOW SLACK
set out [open $::env(COMPARE_REPORT) w]
puts $out "check\tcorner\tendpoint\tsignoff_ps\tflow_ps\tflow_minus_signoff_ps\tsignoff_startpoint\tflow_startpoint"
foreach corner $corners {
  set scene [dict get {SS slow FF fast} $corner]
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set endpoints [signoff_endpoints [file join $::env(SIGNOFF_TIMING) $corner sta.tsv] $check]

    set pins {}
    foreach endpoint $endpoints {
      set name [lindex $endpoint 1]
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        error "endpoint $name is not in the layout"
      }
      lappend pins $pin
    }

    # One search for every endpoint of the scene. An endpoint that several
    # path groups reach keeps its worst path.
    set flow [dict create]
    foreach end [find_timing_paths -to $pins -scenes $scene -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $flow $name] || $slack < [lindex [dict get $flow $name] 0]} {
        dict set flow $name [list $slack [get_full_name [get_property $end startpoint]]]
      }
    }

    set differences {}
    foreach endpoint $endpoints pin $pins {
      lassign $endpoint signoff name start
      set key [get_full_name $pin]
      if {[dict exists $flow $key]} {
        lassign [dict get $flow $key] slack flow_start
        set difference [expr {$slack - $signoff}]
        lappend differences $difference
        puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $check $corner $name $signoff $slack $difference $start $flow_start]
      } else {
        puts $out [format "%s\t%s\t%s\t%.1f\t-\t-\t%s\t-" $check $corner $name $signoff $start]
      }
    }

    set sorted [lsort -real $differences]
    set n [llength $sorted]
    if {!$n} {
      puts "compare $check $corner: none of [llength $endpoints] endpoints has a path in the flow"
      continue
    }
    puts [format "compare %s %s %d of %d endpoints: flow minus sign-off mean %.1f ps, median %.1f, 90th percentile %.1f, 99th %.1f, largest %.1f" \
      $check $corner $n [llength $endpoints] [expr {[tcl::mathop::+ {*}$sorted] / $n}] [percentile $sorted 0.5] \
      [percentile $sorted 0.9] [percentile $sorted 0.99] [lindex $sorted end]]
  }
}
close $out
