package require json

# ARGUMENTS
# -sim is the simulator command with {files}, {timescale}, {top} and
# {plusargs} in it. -tile_report is given at the top, whose tile chains are
# those of the tile's own report, repeated for every tile. -plusargs go to
# the harness as they are.
array set option {
  -level {}
  -plusargs {}
  -design design.json
  -harness {}
  -top {}
  -netlists {}
  -kit_models {}
  -models {}
  -report {}
  -chains 0
  -tile_report {}
  -tile_chains 0
  -tiles 0
  -timeout 300
  -out build/scan
}
array set option $argv
file mkdir $option(-out)

proc fail {message} {
  puts "scan shift check on $::option(-level): FAIL, $message"
  exit 1
}

# CHAIN TABLES
# The kit's scan flops have an inverted output only, so a chain inverts
# exactly when its length is odd.
proc read_report {path expected} {
  if {![file readable $path]} {
    fail "no chain report $path"
  }
  set handle [open $path]
  set lengths [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\d+)\s+flops} $line -> chain length]} {
      if {[dict exists $lengths $chain]} {
        fail "chain $chain listed twice in $path"
      }
      dict set lengths $chain $length
    }
  }
  close $handle
  if {[dict size $lengths] != $expected} {
    fail "$path lists [dict size $lengths] chains, not $expected"
  }
  set result {}
  for {set chain 0} {$chain < $expected} {incr chain} {
    if {![dict exists $lengths $chain]} {
      fail "chain $chain missing from $path"
    }
    lappend result [dict get $lengths $chain]
  }
  return $result
}

proc write_table {path lengths} {
  set handle [open $path w]
  set index 0
  foreach length $lengths {
    puts $handle "$index $length [expr {$length % 2}]"
    incr index
  }
  close $handle
}

set own_lengths [read_report $option(-report) $option(-chains)]
set own_table [file join $option(-out) scan_table.txt]
write_table $own_table $own_lengths
set plusargs [list +scan_table=$own_table {*}$option(-plusargs)]
set all_lengths $own_lengths
set ports [list scan_out $own_lengths]

if {$option(-tile_report) ne {}} {
  set tile_lengths [read_report $option(-tile_report) $option(-tile_chains)]
  set lengths {}
  for {set tile 0} {$tile < $option(-tiles)} {incr tile} {
    lappend lengths {*}$tile_lengths
  }
  set tile_table [file join $option(-out) scan_tile_table.txt]
  write_table $tile_table $lengths
  lappend plusargs +scan_tile_table=$tile_table
  lappend all_lengths {*}$lengths
  lappend ports scan_tile_out $lengths
}

# Fill every chain and flush it once more, with a few edges to spare.
set longest [tcl::mathfunc::max {*}$all_lengths]
set cycles [expr {2 * $longest + 32}]
lappend plusargs +scan_cycles=$cycles

# NETLISTS
# Every scan flop of the level's own netlist, the first one given, must be on
# a chain of its report.
foreach netlist $option(-netlists) {
  if {![file readable $netlist]} {
    fail "no netlist $netlist"
  }
}
set netlist [lindex $option(-netlists) 0]
set handle [open $netlist]
set scan_flops [regexp -all -line {^\s*SDFH\S+\s} [read $handle]]
close $handle
set on_chains [tcl::mathop::+ {*}$own_lengths]
if {$scan_flops != $on_chains} {
  fail "$scan_flops scan flops in $netlist, $on_chains on the chains of $option(-report)"
}

# SOURCES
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
set sources [concat $sources $option(-models) $option(-netlists) $option(-harness)]
set list [file join $option(-out) sources.f]
set handle [open $list w]
puts $handle [join $sources \n]
close $handle

# RUN
# The time-out ends a run that hangs, so that it fails rather than waits.
set handle [open $option(-design)]
set design [json::json2dict [read $handle]]
close $handle
set command [string map [list \
  {{files}} $list \
  {{timescale}} [dict get $design bench timescale] \
  {{top}} $option(-top) \
  {{plusargs}} $plusargs] $option(-sim)]
set log [file join $option(-out) scan.log]
set start [clock seconds]
set status [catch {exec timeout -k 10 $option(-timeout) {*}$command >& $log} result options]
set seconds [expr {[clock seconds] - $start}]
set exit_code 0
if {$status} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set exit_code [lindex $code 2]
  } else {
    set exit_code -1
  }
}
set handle [open $log]
set text [read $handle]
close $handle

# VERDICT
# Every chain must report a pass, and the harness its summary line. A run
# in func mode before the shift also reports its own lines and failures.
set reported [regexp -all -line {^SCAN \S+\[\d+\] length} $text]
set passed 0
foreach {port lengths} $ports {
  set index 0
  foreach length $lengths {
    set pattern "SCAN $port\\\[$index\\\] length $length inverted [expr {$length % 2}]: pass"
    if {[regexp -line "^$pattern" $text]} {
      incr passed
    }
    incr index
  }
}
set shown 0
foreach line [split $text \n] {
  if {[regexp {^SCAN .*FAIL} $line] && $shown < 20} {
    puts $line
    incr shown
  } elseif {[regexp {^SCAN swath } $line]} {
    puts $line
  }
}
set func_failures [regexp -all -line {^SCAN (idle|swath) FAIL} $text]
set total [llength $all_lengths]
set summary "$total chains of [tcl::mathfunc::min {*}$all_lengths] to $longest flops, $cycles edges, $seconds s"
if {$exit_code == 124 || $exit_code == 137} {
  fail "time-out after $option(-timeout) s (log $log)"
}
if {$func_failures > 0} {
  fail "func mode failed before the shift ($func_failures FAIL lines), $passed of $total chains pass, $summary (log $log)"
}
if {$reported == 0} {
  puts [join [lrange [split [string trimright $text] \n] end-9 end] \n]
  fail "simulator exit $exit_code before any chain was checked (log $log)"
}
if {$exit_code != 0 || $passed != $total || ![regexp -line "^SCAN PASS $total chains" $text]} {
  fail "[expr {$total - $passed}] of $total chains, $summary (log $log)"
}
puts "scan shift check on $option(-level): pass, $summary (log $log)"
