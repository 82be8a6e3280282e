set db [ord::get_db]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set tile [$db findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set bank [$db findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

# TILE ROWS
# Six columns of tiles with equal channels of at most $tile_channel um, centred,
# so that what the core has over goes to the west and east ends of the spine.
set columns 6
set channel [expr {min($tile_channel, ($core_right - $core_left - $columns * $tile_width) / ($columns - 1))}]
if {$channel < 2 * $macro_halo} {
  error "core of [expr {$core_right - $core_left}] um is too narrow for $columns tiles"
}
# place_macro puts each tile's pins on track, which can move it by a track, so
# the pitch keeps 0.1 um in hand.
set pitch [expr {floor(($tile_width + $channel - 0.1) / $site_width) * $site_width}]
set row_width [expr {$columns * $tile_width + ($columns - 1) * ($pitch - $tile_width)}]
set west [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]

# North tiles are R0 with their ports facing south, south tiles MX, so both
# rows show their ports to the spine in the same order.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp "^$tile_strip\$" $name -> strip]} {
    continue
  }
  set x [expr {$west + ($strip / 2) * $pitch}]
  if {$strip % 2 == 0} {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list $x [expr {$core_top - $tile_height}]]
  } else {
    place_macro -macro_name [$inst getName] -orientation MX -location [list $x $core_bottom]
  }
  dict set tile_x $strip $x
}

# BANKS
# A(s) stands under the west quarter of its tile and B(s) under the east
# quarter, each mirrored so that its pin edge faces the tile's centre. South
# banks are also flipped like their tile.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp "^$bank_strip\$" $name -> strip side]} {
    continue
  }
  set quarter [expr {$side eq "a" ? 0.25 : 0.75}]
  set centre [expr {[dict get $tile_x $strip] + $quarter * $tile_width}]
  set x [expr {round(($centre - $bank_width / 2) / $site_width) * $site_width}]
  if {$strip % 2 == 0} {
    set y [expr {$core_top - $tile_height - $bank_gap - $bank_height}]
    set orient [expr {$side eq "a" ? "MY" : "R0"}]
  } else {
    set y [expr {$core_bottom + $tile_height + $bank_gap}]
    set orient [expr {$side eq "a" ? "R180" : "MX"}]
  }

  # The router reaches the banks' M4 pins cleanly only from some offsets of
  # the pin edge to the M5 tracks. The bank moves by whole sites, at most a
  # few, to the nearest one of them.
  set pin_edge [expr {$orient in {MY R180} ? $bank_width - $bank_pin_width : 0.0}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set trial [expr {$x + $step * $site_width}]
    set offset [expr {round(($trial + $pin_edge) * 1000) % round($bank_track_pitch * 1000)}]
    if {$offset in $bank_pin_offsets} {
      set x $trial
      break
    }
  }
  place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
}

# TILE ROWS KEEP-OUT
# The channels between tiles carry wires only, so rows beside the tiles go
# and the top's cells stay in the spine.
set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top [expr {$core_top - $tile_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round(($spine_bottom + $macro_halo) * $dbu) || [$box yMax] > round(($spine_top - $macro_halo) * $dbu)} {
    odb::dbRow_destroy $row
  }
}

set report [open $::env(REPORTS_DIR)/floorplan.txt a]
puts $report [format "tile outline         %.3f x %.3f um" $tile_width $tile_height]
puts $report [format "tile channel         %.3f um" [expr {$pitch - $tile_width}]]
puts $report [format "spine                %.3f um" [expr {$spine_top - $spine_bottom}]]
close $report
