set stage_input 7_place
set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# BANK CLOCK PINS OFF THE TREE
# The builder would put the banks on a macro tree of their own, balanced
# against the registers. Their pins wait off the net and go back onto their
# gate's output once the tree stands.
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {"$master/[[$iterm getMTerm] getName]" in $early_clock_pins} {
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
set_routing_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -no_gate_clones

# SMALL GATED CLOCKS
# The builder may leave a gate of ten registers or fewer driving its sinks
# straight, which the clock checks take for a missing tree.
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
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$gated getName] \
      -buffer_name clock_gate_buffer_$buffer_count -net_name clock_gate_net_$buffer_count
    incr buffer_count
  }
}

# EARLY BANK GATES
# A bank gate moves up the tree by $bank_gate_levels buffers, so that its bank
# sees the clock ahead of the registers. Buffers then go in between the gate
# and its registers until these are back at the mean of all registers.
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max([llength $pins], 1)}]
}

set bank_gates {}
set gate_of {}
foreach {iterm net} $detached {
  set gate [[$net getFirstOutput] getInst]
  dict set gate_of $iterm $gate
  if {$gate ni $bank_gates} {
    lappend bank_gates $gate
  }
}
estimate_parasitics -placement
set register_mean [mean_arrival [get_pins -hierarchical *_DFF*/CLK]]
set delay_count 0
foreach gate $bank_gates {
  set clock_pin [$gate findITerm CLK]
  set source [$clock_pin getNet]
  for {set level 0} {$level < $bank_gate_levels} {incr level} {
    set driver [[$source getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set source [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $source
  set registers [gate_registers $gate]
  estimate_parasitics -placement
  while {[mean_arrival $registers] < $register_mean - $bank_delay_tolerance} {
    insert_buffer -buffer_cell $bank_delay_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
      -buffer_name bank_delay_buffer_$delay_count -net_name bank_delay_$delay_count
    incr delay_count
    estimate_parasitics -placement
  }
}

# BANK CLOCK PINS BACK
# Each bank's two clock pins hang on a buffer of their own at the gate's
# output, so the gate keeps the load that the tree was built with. The bank
# then sees the clock a buffer after the gate, ahead of the gate's registers.
set banks {}
foreach {iterm net} $detached {
  $iterm connect [[[dict get $gate_of $iterm] findITerm GCLK] getNet]
  dict lappend banks [[$iterm getInst] getName] $iterm
}
set bank_count 0
set dbu [$block getDefUnits]
dict for {name iterms} $banks {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
  }
  lassign [[lindex $iterms 0] getAvgXY] located x y
  insert_buffer -buffer_cell $bank_clock_buffer -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name bank_clock_buffer_$bank_count -net_name bank_clock_$bank_count
  incr bank_count
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Sizing and buffering go first. Swaps to SLVT then take what is left, cell
# by cell on the failing paths, so the share stays under its limit.
estimate_parasitics -placement
repair_timing -setup
unset_dont_use [get_lib_cells $fast_vt_cells]
repair_timing -setup -sequence {vt_swap}
set_dont_use $dont_use
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt
set report [open $reports/cts_timing.txt w]
puts $report "gate buffers added $buffer_count"
puts $report "bank clock pins reattached [expr {[llength $detached] / 2}]"
puts $report "bank delay buffers $delay_count"
puts $report [vt_share]
puts $report [format "register mean arrival %.1f ps" [mean_arrival [get_pins -hierarchical *_DFF*/CLK]]]
if {[llength $detached]} {
  set bank_pins [lmap {iterm net} $detached {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  puts $report [format "bank clock mean arrival %.1f ps" [mean_arrival $bank_pins]]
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
