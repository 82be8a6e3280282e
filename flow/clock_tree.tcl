set stage_input 7_place
set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/bank_clock.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# BANK GATES OFF THE TREE
# Each bank macro has a clock gate of its own. The gate's clock pin waits off
# the net while the tree is built, so that the builder does not balance the
# macros against the registers.
set early_gates {}
foreach inst [$block getInsts] {
  if {[string match $early_gate_pattern [string map {\\ {}} [$inst getName]]]} {
    [$inst findITerm CLK] disconnect
    lappend early_gates $inst
  }
}

# CLOCK TREE
# Where blocks cover much of the core, the builder's default gives every
# level of the tree double spacing, the nets into the tiles' clock pins too,
# and global routing then overflows at those pins under the M7 straps. The
# upper half of the tree keeps the rule.
set_routing_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -no_gate_clones -apply_ndr half

# SMALL GATED CLOCKS
# The builder may leave a gate of ten registers or fewer driving its sinks
# straight, which the clock checks take for a missing tree. A bank gate's
# buffer drives the macro's two 25 fF clock pins, so it is a strong one.
set buffer_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set direct 1
  foreach iterm [$gated getITerms] {
    if {[string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
      set direct 0
    }
  }
  if {$direct && [llength [$gated getITerms]] > 1} {
    set cell [expr {$inst in $early_gates ? $bank_clock_buffer : "BUFx4_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -net [$gated getName] \
      -buffer_name clock_gate_buffer_$buffer_count -net_name clock_gate_net_$buffer_count
    incr buffer_count
  }
}

# EARLY BANK CLOCKS
# A bank gate takes its clock from the tree buffer within $bank_tap_reach um
# whose arrival comes nearest to $bank_lead_min to $bank_lead_max ps before
# the registers' mean. Only buffers of the ungated tree above its bank's
# register gate qualify, so the macro keeps its own gate alone. A gate that
# still lands too early gets delay buffers after it. The window counts from
# the mean of every top register here; the ECO stage sets each bank again
# against its own registers on the routed wires (bank_clock.tcl).
proc tap_bank_gates {gates register_mean} {
  set latest [expr {$register_mean - $::bank_lead_min}]
  set earliest [expr {$register_mean - $::bank_lead_max}]
  set target [expr {($latest + $earliest) / 2}]
  set dbu [[ord::get_db_block] getDefUnits]
  set moves 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set start [$clock_pin getNet]
    set arrival [macro_arrival $gate]
    if {$arrival >= $earliest && $arrival <= $latest} continue
    set gate_delay [expr {$arrival - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
    lassign [$gate getLocation] gate_x gate_y
    set candidates {}
    foreach buffer [tree_buffers $start] {
      lassign [$buffer getLocation] x y
      if {hypot($x - $gate_x, $y - $gate_y) > $::bank_tap_reach * $dbu} continue
      set estimate [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] + $gate_delay}]
      lappend candidates [list [expr {abs($estimate - $target)}] [[$buffer findITerm Y] getNet]]
    }

    # The nearest few by that estimate are tried in turn, each timed.
    set best $start
    set best_error [expr {abs($arrival - $target)}]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
      $clock_pin disconnect
      $clock_pin connect [lindex $candidate 1]
      estimate_parasitics -placement
      set arrival [macro_arrival $gate]
      if {abs($arrival - $target) < $best_error} {
        set best [lindex $candidate 1]
        set best_error [expr {abs($arrival - $target)}]
      }
      if {$arrival >= $earliest && $arrival <= $latest} break
    }
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    if {$best ne $start} {
      incr moves
    }
    for {set added 0} {$added < 4 && [macro_arrival $gate] < $earliest} {incr added} {
      insert_buffer -buffer_cell $::bank_delay_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
        -buffer_name bank_delay_buffer_$::delay_count -net_name bank_delay_$::delay_count
      incr ::delay_count
      estimate_parasitics -placement
    }
  }
  return $moves
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_arrival [get_pins -hierarchical *_DFF*/CLK]]
foreach gate $early_gates {
  set twin [$block findInst [string map {u_macro_gate u_clock_gate} [$gate getName]]]
  [$gate findITerm CLK] connect [[$twin findITerm CLK] getNet]
}
estimate_parasitics -placement
set delay_count 0
set gate_moves [tap_bank_gates $early_gates $register_mean]

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_modes

# TIMING REPAIR
# Sizing and buffering go first. Swaps to SLVT then take what is left, cell
# by cell on the failing paths, so the share stays under its limit.
estimate_parasitics -placement
repair_timing -setup
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_timing -setup -sequence {vt_swap}
set_dont_use $dont_use
repair_design -slew_margin $slew_margin -case_ports

# BANK CLOCKS AFTER REPAIR
# Sizing the registers for setup adds clock pin load and moves their mean
# arrival later by up to 20 ps, so each bank is timed again against the
# repaired tree before hold repair.
estimate_parasitics -placement
set repaired_mean [mean_arrival [get_pins -hierarchical *_DFF*/CLK]]
set late_moves [tap_bank_gates $early_gates $repaired_mean]

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt
set report [open $reports/cts_timing.txt w]
puts $report "gate buffers added $buffer_count"
puts $report "bank gates [llength $early_gates], $gate_moves moved up the tree"
puts $report [format "register mean arrival before repair %.1f ps, bank lead %d to %d ps" $register_mean $bank_lead_min $bank_lead_max]
puts $report [format "register mean arrival after setup repair %.1f ps, %d bank gates moved again" $repaired_mean $late_moves]
puts $report "bank delay buffers $delay_count"
puts $report [vt_share]
puts $report [format "register mean arrival %.1f ps" [mean_arrival [get_pins -hierarchical *_DFF*/CLK]]]
foreach gate $early_gates {
  puts $report [format "bank clock %s %.1f ps" [$gate getName] [macro_arrival $gate]]
}
close $report
report_clock_latency -digits 1 >> $reports/cts_timing.txt
report_clock_skew -digits 1 >> $reports/cts_timing.txt
report_clock_skew -hold -digits 1 >> $reports/cts_timing.txt
report_worst_slack -max -digits 1 >> $reports/cts_timing.txt
report_tns -digits 1 >> $reports/cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/cts_timing.txt
report_corner_slack $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/cts_paths.txt
report_design_area

write_db $results/8_cts.odb
write_def $results/8_cts.def
