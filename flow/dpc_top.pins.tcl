set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# LINKS AND CONTROL
set_io_pin_constraint -pin_names [port_names bm_*] -region [format "left:%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [port_names dose_*] -region [format "right:%.3f-%.3f" $spine_bottom $spine_top]
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names $south_centre_ports] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 0.15 * $die_width}] [expr {$centre + 0.15 * $die_width}]]
set_io_pin_constraint -pin_names [port_names $north_ports] \
  -region [format "top:%.3f-%.3f" [expr {$centre - 0.05 * $die_width}] [expr {$centre + 0.05 * $die_width}]]

# TOP CHAINS
# Chain c runs in the c-th quarter of the spine, west to east.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set_io_pin_constraint -pin_names [port_names [list $scan_in\[$chain\] $scan_out\[$chain\]]] \
    -region [format "top:%.3f-%.3f" [expr {$chain * $die_width / $scan_chains}] [expr {($chain + 1) * $die_width / $scan_chains}]]
}

# TILE CHAINS
# Chain 16s + c is chain c of tile s. The pins stand on the west edge for the
# western three columns of tiles and on the east edge for the others, within
# the spine, because the channels between tiles hold no rows. A pin behind a
# tile left the external driver a wire of 100 um to the first cell.
set middle [expr {$die_width / 2}]
set west_names {}
set east_names {}
dict for {strip x} $tile_x {
  for {set chain 0} {$chain < 16} {incr chain} {
    set pair [list "scan_tile_in\[[expr {16 * $strip + $chain}]\]" "scan_tile_out\[[expr {16 * $strip + $chain}]\]"]
    if {$x + $tile_width / 2 < $middle} {
      lappend west_names {*}$pair
    } else {
      lappend east_names {*}$pair
    }
  }
}
set_io_pin_constraint -pin_names $west_names -region [format "left:%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names $east_names -region [format "right:%.3f-%.3f" $spine_bottom $spine_top]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
