# ARGUMENTS
# An optional -max PERCENT, then LEVEL=NETLIST pairs.
set limit 25
set levels $argv
if {[lindex $argv 0] eq "-max"} {
  set limit [lindex $argv 1]
  set levels [lrange $argv 2 end]
}

# COUNT
# An instance line starts with the cell name and the instance name. Fill, tap
# and decap cells hold no logic and stay out of the count.
set failed 0
puts [format "%-10s %8s %8s %8s %8s %7s" level LVT RVT SLVT other SLVT%]
foreach pair $levels {
  lassign [split $pair =] level netlist
  set count [dict create L 0 R 0 SL 0]
  set other 0
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
      continue
    }
    if {$cell in {module input output inout wire assign}} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
      dict incr count $flavour
    } else {
      incr other
    }
  }
  close $handle

  set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  if {$cells == 0} {
    puts "$level: no standard cells found in $netlist"
    set failed 1
    continue
  }
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  puts [format "%-10s %8d %8d %8d %8d %6.1f%%" $level \
    [dict get $count L] [dict get $count R] [dict get $count SL] $other $share]
  if {$share > $limit} {
    set failed 1
  }
}

puts "SLVT limit $limit% of the standard cells at each level: [expr {$failed ? {FAIL} : {pass}}]"
exit $failed
