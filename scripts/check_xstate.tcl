package require json

# ARGUMENTS
# -sim is the simulator command with {files} and {timescale} in it. Without
# -netlists the harness runs on the RTL of the design description.
array set option {
  -design design.json
  -harness {tests/xcheck/dpc_xcheck_probe.sv tests/xcheck/dpc_xcheck_tb.sv}
  -models {}
  -netlists {}
  -kit_models {}
  -out build/checks/xstate
}
array set option $argv
file mkdir $option(-out)

set handle [open $option(-design)]
set design [json::json2dict [read $handle]]
close $handle

# SOURCES
if {[llength $option(-netlists)] == 0} {
  set sources [concat $option(-models) [dict get $design files]]
  set level RTL
} else {
  # The kit ships RVT models only. Each other flavour gets a renamed copy in
  # the scratch folder, because the cells behave alike.
  set sources {}
  foreach model $option(-kit_models) {
    lappend sources $model
    foreach flavour {L SL} {
      set copy [file join $option(-out) [file rootname [file tail $model]]_$flavour.v]
      set in [open $model]
      set out [open $copy w]
      puts -nonewline $out [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] [read $in]]
      close $in
      close $out
      lappend sources $copy
    }
  }
  set sources [concat $sources $option(-models) $option(-netlists)]
  set level "netlists [join $option(-netlists) {, }]"
}
set sources [concat $sources $option(-harness)]
set list [file join $option(-out) sources.f]
set handle [open $list w]
puts $handle [join $sources \n]
close $handle

# RUN
set command [string map [list \
  {{files}} $list \
  {{timescale}} [dict get $design bench timescale]] $option(-sim)]
set log [file join $option(-out) xstate.log]
set status [catch {exec {*}$command >& $log}]
set handle [open $log]
set text [read $handle]
close $handle

foreach line [split $text \n] {
  if {[string match {*XCHECK*} $line]} {
    puts $line
  }
}
set passed [expr {!$status && [regexp -line {^XCHECK PASS} $text]}]
puts "four-state reset check on $level: [expr {$passed ? {pass} : {FAIL}}] (log $log)"
exit [expr {!$passed}]
