package require json

# ARGUMENTS
# -sim is the simulator command with {files}, {timescale} and {plusargs} in it.
array set option {
  -design eco/dpc_top_eco2.json
  -src build/dpc_top_eco2/src
  -memory models/fakeregfile_128x64.v
  -bench tests/timing/dpc_timing_tb.sv
  -jobs 2
  -out build/timing
}
array set option $argv
if {![info exists option(-sim)]} {
  puts stderr "run_timing.tcl: -sim is required"
  exit 2
}
file delete -force $option(-out)
file mkdir $option(-out)/logs

set handle [open $option(-design)]
set design [json::json2dict [read $handle]]
close $handle

# SOURCE COPIES
# Each copy holds the patched rtl and tb folders. LANES 3 and 2 come from an
# edit of the package, and a package that no longer has the line stops the run.
set src [file normalize $option(-src)]
foreach lanes {4 3 2} {
  set copy [file normalize [file join $option(-out) lanes$lanes]]
  file mkdir $copy
  file copy [file join $src rtl] [file join $src tb] $copy
  set package [file join $copy rtl dpc_pkg.sv]
  set handle [open $package]
  set text [read $handle]
  close $handle
  set count [regsub -all -line {^(\s*localparam int LANES = )4;} $text "\\1$lanes;" text]
  if {$count != 1} {
    puts stderr "run_timing.tcl: $count LANES lines in $package, expected 1"
    exit 2
  }
  set handle [open $package w]
  puts -nonewline $handle $text
  close $handle

  set sources [lsort [glob [file join $copy tb cells *.sv]]]
  lappend sources [file normalize $option(-memory)]
  foreach path [dict get $design files] {
    set path [file normalize $path]
    if {[string first $src/ $path] != 0} {
      puts stderr "run_timing.tcl: $path is not under $src"
      exit 2
    }
    lappend sources [file join $copy [string range $path [string length $src/] end]]
  }
  lappend sources [file normalize $option(-bench)]
  set list($lanes) [file join $copy sources.f]
  set handle [open $list($lanes) w]
  puts $handle [join $sources \n]
  close $handle
}

# RUNS
set runs {
  latency_l4_a  4 {+test=latency}
  latency_l4_b  4 {+test=latency +apb_offset=6.5}
  latency_l3_a  3 {+test=latency}
  latency_l3_b  3 {+test=latency +apb_offset=6.5}
  latency_l2_a  2 {+test=latency}
  latency_l2_b  2 {+test=latency +apb_offset=6.5}
  buffers_p1    4 {+test=buffers +passes=1}
  buffers_p3    4 {+test=buffers +passes=3}
  apb_phase     4 {+test=apb_phase}
  done          4 {+test=done}
  core_reset    4 {+test=core_reset}
  apb_release   4 {+test=apb_release}
  start_refused 4 {+test=start_refused}
  stall         4 {+test=stall}
  held_beat     4 {+test=held_beat}
  core_after_apb 4 {+test=core_after_apb}
}

# The stall sweep: every length from 1 to 2,000 cycles at every beat of a row,
# in swaths of their own (after the first 1 to 24 beats, or 600 cycles after
# the first beat) and in one running swath; lengths 1 to 64 after a first
# stall of 0 to 23 cycles; stalls from START of 320 to 2,400 cycles; stalls in
# the last three rows, and in the last 1,600 beats after a stall that fills
# the ring, one start beat a length. At each LANES and PASSES.
foreach lanes {4 3 2} {
  foreach passes {1 2 3} {
    set tag l${lanes}_p$passes
    set sweep "+test=stall_sweep +passes=$passes +watchdog_ns=1e12"
    foreach {from to} {1 500 501 1000 1001 1500 1501 2000} {
      lappend runs sweep_${tag}_mid_$from $lanes "$sweep +fresh=1 +length_from=$from +length_to=$to"
      lappend runs sweep_${tag}_early_$from $lanes "$sweep +early=1 +length_from=$from +length_to=$to"
    }
    foreach {from to} {1 1000 1001 2000} {
      lappend runs sweep_${tag}_running_$from $lanes "$sweep +length_from=$from +length_to=$to"
    }
    lappend runs sweep_${tag}_align $lanes "$sweep +align=1 +length_from=1 +length_to=64"
    lappend runs sweep_${tag}_start $lanes "$sweep +from_start=1 +length_from=320 +length_to=2400"
    lappend runs sweep_${tag}_late $lanes "$sweep +late=1 +length_from=1 +length_to=2000"
    lappend runs sweep_${tag}_drain $lanes "$sweep +late=2 +length_from=1 +length_to=2000"
  }
}

set timescale [dict get $design bench timescale]
set queue {}
foreach {name lanes plusargs} $runs {
  lappend queue $name [string map [list {{files}} $list($lanes) {{timescale}} $timescale {{plusargs}} $plusargs] \
    $option(-sim)]
}

proc finish {name channel log} {
  global running status
  fconfigure $channel -blocking 1
  puts -nonewline $log [read $channel]
  set status($name) [expr {[catch {close $channel}] ? 1 : 0}]
  close $log
  incr running -1
}

proc launch {} {
  global queue running option
  while {$running < $option(-jobs) && [llength $queue] > 0} {
    set queue [lassign $queue name command]
    set log [open [file join $option(-out) logs $name.log] w]
    set channel [open "|[concat $command [list 2>@1]]" r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list apply {{name channel log} {
      puts -nonewline $log [read $channel]
      if {[eof $channel]} {
        finish $name $channel $log
        launch
      }
    }} $name $channel $log]
    incr running
  }
  if {$running == 0} {
    set ::all_done 1
  }
}

set started [clock seconds]
set running 0
launch
vwait all_done
set elapsed [expr {[clock seconds] - $started}]

# FIGURE LINES
# A run counts only if the simulator exited 0, the bench reached its end and
# reported no error. Every FIGURE line must consist of key=value fields.
set figures {}
set report {}
set failed_runs 0
foreach {name lanes plusargs} $runs {
  set handle [open [file join $option(-out) logs $name.log]]
  set text [read $handle]
  close $handle
  set problems {}
  if {$status($name)} {
    lappend problems "simulator exit status not 0"
  }
  if {![regexp -line {^TIMING END } $text]} {
    lappend problems "no TIMING END line"
  }
  if {[regexp -nocase -line {^.*error.*$} $text error_line]} {
    lappend problems "error line: [string trim $error_line]"
  }
  set lines {}
  foreach line [split $text \n] {
    if {![string match FIGURE* $line]} {
      continue
    }
    set words [lassign [split [string trim $line]] tag figure]
    set fields [dict create run $name]
    foreach word $words {
      if {![regexp {^([a-z_]+)=(-?[0-9]+(-[0-9]+)?|[a-z]+)$} $word -> key value]} {
        lappend problems "unparsed line: $line"
        break
      }
      dict set fields $key $value
    }
    lappend lines [list $figure $fields $line]
  }
  if {[llength $problems] == 0} {
    lappend report "run $name (LANES $lanes, $plusargs): pass, [llength $lines] figure lines"
    foreach entry $lines {
      lappend figures {*}[lrange $entry 0 1]
      lappend report "  [lindex $entry 2]"
    }
  } else {
    lappend report "run $name (LANES $lanes, $plusargs): FAIL, [join $problems {; }]"
    incr failed_runs
  }
}

# EXPECTED VALUES
# Each check names a figure line, the fields that select it, how many such
# lines the runs must give, and a condition on its fields.
set checks {
  1 first_beat {lanes 4 passes 1} 2 {$from_ready == 136 && $from_start == 142 && $ready_after_start == 6}
  1 first_beat {lanes 4 passes 2} 2 {$from_ready == 208 && $from_start == 214 && $ready_after_start == 6}
  1 first_beat {lanes 4 passes 3} 2 {$from_ready == 280 && $from_start == 286 && $ready_after_start == 6}
  1 first_beat {lanes 3 passes 1} 2 {$from_ready == 136 && $from_start == 142 && $ready_after_start == 6}
  1 first_beat {lanes 3 passes 2} 2 {$from_ready == 208 && $from_start == 214 && $ready_after_start == 6}
  1 first_beat {lanes 3 passes 3} 2 {$from_ready == 304 && $from_start == 310 && $ready_after_start == 6}
  1 first_beat {lanes 2 passes 1} 2 {$from_ready == 136 && $from_start == 142 && $ready_after_start == 6}
  1 first_beat {lanes 2 passes 2} 2 {$from_ready == 208 && $from_start == 214 && $ready_after_start == 6}
  1 first_beat {lanes 2 passes 3} 2 {$from_ready == 304 && $from_start == 310 && $ready_after_start == 6}
  1 band_time {} 18 {$min == 1536 && $max == 1536}
  2 row_buffers {passes 1} 1 {$taken_at_stall == 204 && $quiet_cycles >= 3000 && $next_row == 68
    && $sent_at_next_take == 22 && $port_stage_beats == 2}
  2 row_buffers {passes 3} 1 {$taken_at_stall == 204 && $quiet_cycles >= 3000 && $next_row == 68
    && $sent_at_next_take == 22 && $port_stage_beats == 2}
  3 apb_phase {} 1 {$read_setup_end == $reads && $read_access < $reads && $write_setup_end == $writes
    && $write_access < $writes && $accepted > 0 && $land_access == $accepted}
  4 done_edge {} 1 {$min >= 3 && $max <= 4}
  4 abort_edge {} 1 {$min == 3 && $max == 3}
  4 core_reset_edge {} 1 {$rise_min == 2 && $rise_max == 2 && $fall_min >= 2 && $fall_max <= 3}
  4 apb_release {} 1 {$ready_min == 3 && $ready_max == 3 && $transfer_min == 4 && $transfer_max == 4
    && $landed == $samples}
  5 start_refused {} 1 {$max <= 6}
  6 stall_gap {length 1-300} 1 {$samples == 144 && $gaps_max <= 1 && $gap_max <= 13 && $end_max <= 63}
  6 stall_gap {} 13 {$gaps_max <= 1 && $gap_max <= 13 && $end_max <= 63}
  7 held_beat {case waiting} 1 {$taken_before_start == 0 && $first_is_held == 1}
  7 held_beat {case offered} 1 {$taken_before_start == 0 && $first_is_held == 1}
  8 core_after_apb_reset {} 1 {$running_on == $samples && $busy_fell == $samples && $done == 0 && $abort == 0}
  9 stall_sweep {} 126 {$gaps_max <= 1 && $gap_max <= 13 && $end_max <= 63}
  9 stall_sweep {fresh 1 from_start 0 late 0} 72 {$settle_max + 24 <= 2000}
  9 stall_sweep {from_start 1} 9 {$settle_max + 24 <= 2400}
}

set titles {
  1 "first dose beat after bm_ready and START, band time"
  2 "bitmap taken against a closed dose link, row buffer release"
  3 "APB read data, PSLVERR and acceptance at the setup edge, write at the access edge"
  4 "DONE, ABORT, CORE_RESET and apb_pready in apb_clk edges"
  5 "START refused after an APB reset in mid-swath"
  6 "dose link gap after a dose_ready stall"
  7 "bitmap beat held across a core reset"
  8 "core reset in a swath that runs on after an APB reset"
  9 "dose link gap after a dose_ready stall of every length"
}

proc check_line {fields condition} {
  dict with fields {
    return [expr $condition]
  }
}

set verdicts {}
foreach {number figure selector count condition} $checks {
  set matched {}
  foreach {name fields} $figures {
    if {$name ne $figure} {
      continue
    }
    set selected 1
    dict for {key value} $selector {
      if {![dict exists $fields $key] || [dict get $fields $key] ne $value} {
        set selected 0
      }
    }
    if {$selected} {
      lappend matched $fields
    }
  }
  set problems {}
  if {[llength $matched] != $count} {
    lappend problems "[llength $matched] lines, expected $count"
  }
  foreach fields $matched {
    if {[catch {check_line $fields $condition} result] || !$result} {
      lappend problems "run [dict get $fields run] fails [string map {\n { } {    } { }} $condition]"
    }
  }
  set verdict [expr {[llength $problems] ? "FAIL" : "pass"}]
  lappend report "check figure $number $figure $selector: $verdict[expr {[llength $problems] ? ", [join $problems {; }]" : {}}]"
  if {![dict exists $verdicts $number] || $verdict eq "FAIL"} {
    dict set verdicts $number $verdict
  }
}

# SUMMARY
set failed 0
lappend report ""
foreach {number title} $titles {
  set verdict [expr {[dict exists $verdicts $number] ? [dict get $verdicts $number] : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend report "figure $number: $verdict ($title)"
}
lappend report "[expr {[llength $titles] / 2 - $failed}] passed, $failed failed"
lappend report "simulations: [expr {[llength $runs] / 3}] in $elapsed s, $option(-jobs) at a time, $failed_runs failed"

set handle [open [file join $option(-out) summary.txt] w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
exit [expr {$failed > 0 || $failed_runs > 0}]
