set edge [expr {[[$block getDieArea] dx] / double($dbu)}]
foreach {patterns from to} $pin_regions {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.3f-%.3f" $spine_edge [expr {$from * $edge}] [expr {$to * $edge}]]
}

set closed {}
foreach side {top bottom left right} {
  if {$side ne $spine_edge} {
    lappend closed -exclude $side:*
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layers {*}$closed
