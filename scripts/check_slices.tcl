source $::env(FLOW_DIR)/$::env(DESIGN_NAME).cfg.tcl
read_db $::env(RESULTS_DIR)/7_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# PLANNED AGAINST PLACED
# A flop passes when it lies within one row of its slot in both directions.
set planned 0
set missing 0
set moved {}
set worst 0
set lanes_seen [dict create]
set slots [open $::env(RESULTS_DIR)/slices.txt]
while {[gets $slots line] >= 0} {
  regexp {^(\S+) (\S+) (\S+)$} $line -> name x y
  incr planned
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[string first "[format $lane_path $lane]." [string map {\\ {}} $name]] == 0} {
      dict set lanes_seen $lane 1
    }
  }
  lassign [$inst getLocation] placed_x placed_y
  set dx [expr {abs($placed_x - round($x * $dbu))}]
  set dy [expr {abs($placed_y - round($y * $dbu))}]
  set worst [expr {max($worst, $dx, $dy)}]
  if {$dx > $row_height || $dy > $row_height} {
    lappend moved $name
  }
}
close $slots

puts "slice flops planned $planned, lanes [lsort -integer [dict keys $lanes_seen]]"
puts "missing $missing, beyond one row [llength $moved] [lrange $moved 0 4]"
puts [format "largest displacement %.3f um, one row is %.3f um" [expr {$worst / double($dbu)}] [expr {$row_height / double($dbu)}]]
set ok [expr {$planned > 0 && $missing == 0 && [llength $moved] == 0 && [dict size $lanes_seen] == $lanes}]
puts [expr {$ok ? "pass" : "FAIL"}]
exit [expr {!$ok}]
