set stage_input 3_grid
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ROWS
# Each row keeps a sorted list of occupied intervals, taps first, so that a
# slot can be moved past whatever already stands there.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_x {row_y x width} {
  global occupied rows site_width
  lassign [dict get $rows $row_y] row_min row_max
  set x [expr {$row_min + (($x - $row_min + $site_width - 1) / $site_width) * $site_width}]
  set intervals {}
  if {[dict exists $occupied $row_y]} {
    set intervals [lsort -integer -index 0 [dict get $occupied $row_y]]
  }
  foreach interval $intervals {
    lassign $interval low high
    if {$x < $high && $x + $width > $low} {
      set x [expr {$row_min + (($high - $row_min + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {$x + $width > $row_max} {
    error "slice slot at row $row_y runs past the row end"
  }
  return $x
}

# REGISTERS BY LANE AND STAGE
# A register bit is named lane.register[word]..[bit] with the mapping's suffix
# behind it. Stages keep the pipeline order of the settings, registers within
# a stage and words within a register their name order. Names are compared
# without the escapes that the database keeps.
set core [$block getCoreArea]
set lane_width [expr {[$core dx] / $lanes}]
set planned [open $results/slices.txt w]
set placed 0

for {set lane 0} {$lane < $lanes} {incr lane} {
  set head "[format $lane_path $lane]."
  set stage_words [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $head $name] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp {^([\w.]+?)((?:\[\d+\])*)(?:$|[^\w\[.])} [string range $name [string length $head] end] -> register indices]} {
      continue
    }
    set stage -1
    foreach pattern [lreverse $slice_stages] {
      if {[string match $pattern $register]} {
        set stage [lsearch -exact $slice_stages $pattern]
      }
    }
    if {$stage < 0} {
      continue
    }
    set numbers [regsub -all {\]\[} [string trim $indices {[]}] " "]
    if {$numbers eq ""} {
      set numbers 0
    }
    set key [list $stage $register {*}[lrange $numbers 0 end-1]]
    dict lappend stage_words $key [list [lindex $numbers end] $inst]
  }
  set words {}
  foreach key [lsort -dictionary [dict keys $stage_words]] {
    lappend words [lsort -integer -index 0 [dict get $stage_words $key]]
  }
  if {[llength $words] == 0} {
    error "no registers found under $head"
  }

  # TIERS
  # Word columns share the lane width evenly. Words that do not fit in one
  # tier start a second one further from the spine edge.
  set column_width 0
  set tallest 0
  foreach word $words {
    foreach bit $word {
      set column_width [expr {max($column_width, [[[lindex $bit 1] getMaster] getWidth])}]
    }
    set tallest [expr {max($tallest, [llength $word])}]
  }
  set column_pitch [expr {$column_width + round($slice_column_gap * $dbu)}]
  set per_tier [expr {max(1, int($lane_width / $column_pitch))}]
  set tiers [expr {([llength $words] + $per_tier - 1) / $per_tier}]
  set per_tier [expr {([llength $words] + $tiers - 1) / $tiers}]
  set tier_rows [expr {$tallest * $slice_row_step + 2}]

  set lane_x [expr {[$core xMin] + $lane * $lane_width}]
  set first_row [expr {int(ceil(($slice_start * $dbu) / double($row_height)))}]
  set column 0
  foreach word $words {
    set tier [expr {$column / $per_tier}]
    set slot [expr {$column % $per_tier}]
    set x [expr {$lane_x + ($slot * $lane_width) / $per_tier}]
    set row_index [expr {$first_row + $tier * $tier_rows}]
    foreach bit $word {
      lassign $bit index inst
      set row_y [lindex $row_ys [expr {$row_index + $index * $slice_row_step}]]
      set width [[$inst getMaster] getWidth]
      set slot_x [free_x $row_y $x $width]
      $inst setOrient [lindex [dict get $rows $row_y] 2]
      $inst setLocation $slot_x $row_y
      $inst setPlacementStatus FIRM
      dict lappend occupied $row_y [list $slot_x [expr {$slot_x + $width}]]
      puts $planned [format "%s %.3f %.3f" [$inst getName] [expr {$slot_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
      incr placed
    }
    incr column
  }
}
close $planned
puts "slice registers placed: $placed"

write_db $results/4_slices.odb
write_def $results/4_slices.def
