# ROUTED TIMING REPAIR
# Rounds of slew, setup and hold repair on extracted parasitics, each routed
# and extracted again; a round that loses is undone. With all_gains a round
# routes for any gain, and a narrow miss at the end gets its late nets
# shortened and the clocks of late registers moved.
proc repair_routed {hold_margin setup_margin all_gains slew_margin extract_args route_args} {
  set options {}
  if {$all_gains} {
    lappend options -all_gains
  }
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin {*}$options \
    -extract_args $extract_args \
    -design_args [list -slew_margin $slew_margin] \
    -route_args $route_args
}

# NOISE CURES
# With 0, repair buffers no net only because its neighbours' switching or a
# block input wants sharper edges, which no limit asks for.
proc noise_cures {on} {
  set_signoff_parts -noise_cures $on
}

# EDITS ON A ROUTED DESIGN
# Cells and nets changed between the two calls are placed, routed in detail
# and extracted. Returns the router's summary (overflow, violations, slack).
proc routed_edits_begin {} {
  follow_edits
}

proc routed_edits_end {route_args extract_args} {
  set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
  global_route -end_incremental
  return $result
}

# TRIALS
# Everything done inside a trial, wiring and parasitics too, can be taken back.
proc trial_begin {} {
  begin_trial
}

proc trial_undo {} {
  end_trial -undo
}
