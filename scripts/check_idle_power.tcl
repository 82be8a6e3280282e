set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)

# LIBRARIES
# Typical corner, every Vt flavour, and the bank macro so that the top links.
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# DESIGN
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
read_sdc $::env(SDC)

# ANNOTATION POINTS
# Synthesis keeps register names, so each flop output takes the activity of its
# RTL register bit. Named instances (clock gates, the clock mux cells, macros)
# take the activity of their own output pins. The rest is propagated.
set flops 0
set points {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {$ref eq "dpc_tile"} {
    continue
  }
  set flop [regexp {^(DFF|SDF|DHL|DLL)} $ref]
  if {$flop} {
    incr flops
    set key [string map {. /} [lindex [split $name \$] 0]]
  } elseif {[string match {_*} $name] || [string first \$ $name] >= 0} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    if {$flop} {
      lappend points $pin $key [expr {$port eq "QN"}] 1
    } else {
      lappend points $pin "[string map {. /} $name]/$port" 0 0
    }
  }
}

# Tile outputs stand as undriven nets at the top, so their loads take the
# activity of the tile port.
foreach tile [get_cells -quiet -filter "ref_name == dpc_tile" *] {
  set prefix [string map {. /} [get_full_name $tile]]
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set port [lindex [split [get_full_name $pin] /] end]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} {
          lappend points $load "$prefix/$port" 0 0
        }
      }
    }
  }
}

set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port [get_full_name $port]
  }
}

# TASKS
set units [sta::time_ui_sta 1.0]
set report [open $::env(REPORT) w]
set unmatched [open $::env(REPORT).unmatched w]
set tasks [open $::env(TASKS)]
while {[gets $tasks line] >= 0} {
  lassign $line label scope table
  set prefix [expr {$scope eq "." ? "" : "$scope/"}]

  set activity [dict create]
  set handle [open $table]
  while {[gets $handle row] >= 0} {
    lassign $row name density duty
    dict set activity $name [list $density $duty]
  }
  close $handle

  set annotated 0
  set flops_annotated 0
  foreach {pin key inverted flop} $points {
    sta::unset_power_pin_activity $pin
    if {[dict exists $activity $prefix$key]} {
      lassign [dict get $activity $prefix$key] density duty
      if {$inverted} {
        set duty [expr {1.0 - $duty}]
      }
      sta::set_power_pin_activity $pin [expr {$density / $units}] $duty
      incr annotated
      incr flops_annotated $flop
    } else {
      puts $unmatched "$label $prefix$key"
    }
  }
  set ports_annotated 0
  foreach {port name} $inputs {
    sta::unset_power_input_port_activity $port
    if {[dict exists $activity $prefix$name]} {
      lassign [dict get $activity $prefix$name] density duty
      sta::set_power_input_port_activity $port [expr {$density / $units}] $duty
      incr ports_annotated
    }
  }

  # Groups are total, sequential, combinational, clock, macro and pad, each as
  # internal, switching, leakage and total.
  set power [sta::design_power [sta::cmd_scene]]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  puts $report [format "%s cells %.6e internal %.6e switching %.6e leakage %.6e clock %.6e macro %.6e flops %d flops_annotated %d points %d annotated %d inputs %d ports %d" \
    $label [expr {[lindex $power 3] - $macro - $pad}] \
    [expr {[lindex $power 0] - [lindex $power 16]}] [expr {[lindex $power 1] - [lindex $power 17]}] \
    [expr {[lindex $power 2] - [lindex $power 18]}] [lindex $power 15] $macro \
    $flops $flops_annotated [expr {[llength $points] / 4}] $annotated [expr {[llength $inputs] / 2}] $ports_annotated]
  flush $report
}
close $tasks
close $report
close $unmatched
