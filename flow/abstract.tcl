set stage_input 7_place
source $::env(FLOW_DIR)/load.tcl

# The views stand for the placed tile with ideal clocks, so timing at the top
# that rests on them is an estimate until the tile is routed. Each corner is
# written in a session of its own, because a session with several corners
# gives every view the slow clock-to-output.
set view [dict get {SS slow TT typical FF fast} $corner]
estimate_parasitics -placement
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view.lib
