# BANK CLOCKS
# Procedures shared by the clock tree stage and the ECO stage for the bank
# macros' own clock gates. Times are in ps, as the timer gives them; with the
# slow and the fast corner loaded, arrival_max_rise is the slow corner's.

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max([llength $pins], 1)}]
}

# The macro clock pins behind a bank gate, by a walk down its gated net that
# passes buffers only, as timer pins.
proc macro_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {![llength $pins]} {
    error "bank gate [$gate getName] clocks no macro"
  }
  return $pins
}

proc macro_arrival {gate} {
  return [mean_arrival [macro_clock_pins $gate]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Buffers below a net, by a walk down that passes buffers only.
proc buffers_below {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# Tree buffers below the last gate or port above a net.
proc tree_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [buffers_below $net]
}

# BANK LEAD
# A bank's lead is the mean arrival of its own registers, those that drive
# its macro's inputs or take its read data, less the mean arrival at the
# macro's clock pins; the specification's clock section sets its window.
# A tile output in the macro's input cone stands for the tile register behind
# it, which arrives $::tile_clock_share ps after the tile's clock pin: the
# top sees the tile through its timing view, where that register has no pin.
proc bank_register_mean {macro} {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set clock_pins [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "name == CLK"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set times {}
  dict for {name pin} $clock_pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  foreach pin [get_fanin -to $inputs] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne $::tile_master} continue
    set tile_clock [get_pins -of_objects $cell -filter "name == core_clk"]
    lappend times [expr {[get_property $tile_clock arrival_max_rise] + $::tile_clock_share}]
  }
  if {![llength $times]} {
    error "bank macro [get_full_name $macro] has no registers"
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc bank_lead {gate} {
  set pins [macro_clock_pins $gate]
  set macro [get_cells -of_objects [lindex $pins 0]]
  return [expr {[bank_register_mean $macro] - [mean_arrival $pins]}]
}

# TAPS ON ROUTED WIRES
# Routing moves the leads by up to 16 ps from the tree's estimate, so the
# ECO stage sets them again on the extracted wires. For a gate whose lead
# lies outside lead_min to lead_max, each edit below is tried in turn, placed,
# routed and extracted, and then taken back: a move of the gate's clock pin to
# one of the $::bank_tap_tries tree buffers within $::bank_tap_reach um whose
# arrival, plus the gate's present delay to its macro, comes nearest the
# middle of the window; a delay buffer after the gate where it leads too far;
# and each other size of $::bank_buffer_sizes for the buffers between the gate
# and its macro. Where none lands inside the window, the two moves that left
# the lead nearest above it are tried again with the delay buffer or with each
# size. The edit that brings the lead nearest the middle is made, if it is
# nearer than the present lead by over a picosecond. Each pass takes the gates
# in turn, so that a later gate sees the earlier edits, and the next pass takes
# again those that an edit moved out. Returns the number of edits made.

proc bank_step {gate step} {
  lassign $step kind object
  switch $kind {
    tap {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $object
    }
    delay {
      set name bank_eco_delay_$::eco_delay_count
      incr ::eco_delay_count
      insert_buffer -buffer_cell $::bank_delay_buffer -net [[[$gate findITerm GCLK] getNet] getName] \
        -buffer_name $name -net_name $name
    }
    size {
      lassign $object inst master
      replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
    }
  }
}

proc step_name {step} {
  lassign $step kind object
  switch $kind {
    tap { return "tap [$object getName]" }
    delay { return "delay buffer $::bank_delay_buffer" }
    size { return "[[lindex $object 0] getName] as [lindex $object 1]" }
  }
}

# An edit is a list of steps.
proc bank_edit {gate edit} {
  foreach step $edit {
    bank_step $gate $step
  }
}

proc edit_name {edit} {
  return [join [lmap step $edit { step_name $step }] " + "]
}

# Buffers between a gate and its macro.
proc gate_buffers {gate} {
  return [buffers_below [[$gate findITerm GCLK] getNet]]
}

# The single edits to try for a gate: taps first, then the others.
proc bank_edits {gate lead target} {
  set pins [macro_clock_pins $gate]
  set macro_time [mean_arrival $pins]
  set wanted [expr {$macro_time + $lead - $target}]
  set start [[$gate findITerm CLK] getNet]
  set gate_delay [expr {$macro_time - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$gate getLocation] gate_x gate_y
  set taps {}
  foreach buffer [tree_buffers $start] {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq $start} continue
    lassign [$buffer getLocation] x y
    if {hypot($x - $gate_x, $y - $gate_y) > $::bank_tap_reach * $dbu} continue
    set estimate [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] + $gate_delay}]
    lappend taps [list [expr {abs($estimate - $wanted)}] $net]
  }
  set edits {}
  foreach tap [lrange [lsort -real -index 0 $taps] 0 [expr {$::bank_tap_tries - 1}]] {
    lappend edits [list [list tap [lindex $tap 1]]]
  }
  return [concat $edits [slowing_edits $gate $lead $target]]
}

# Edits that make the gate's macro later or earlier without a new tap.
proc slowing_edits {gate lead target} {
  set edits {}
  if {$lead > $target} {
    lappend edits [list [list delay {}]]
  }
  foreach buffer [gate_buffers $gate] {
    set present [[$buffer getMaster] getName]
    foreach master $::bank_buffer_sizes {
      if {$master ne $present} {
        lappend edits [list [list size [list $buffer $master]]]
      }
    }
  }
  return $edits
}

# Tries an edit and takes it back; returns the lead that it gave.
proc try_bank_edit {gate edit route_args extract_args} {
  trial_begin
  routed_edits_begin
  bank_edit $gate $edit
  routed_edits_end $route_args $extract_args
  set tried [bank_lead $gate]
  trial_undo
  return $tried
}

proc retap_routed_bank_gates {gates lead_min lead_max passes route_args extract_args report} {
  set target [expr {($lead_min + $lead_max) / 2.0}]
  set made 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set outside 0
    foreach gate $gates {
      set lead [bank_lead $gate]
      if {$lead >= $lead_min && $lead <= $lead_max} continue
      incr outside
      set best {}
      set best_lead $lead
      set early_taps {}
      foreach edit [bank_edits $gate $lead $target] {
        set tried [try_bank_edit $gate $edit $route_args $extract_args]
        puts $report [format "pass %d  %-44s %-60s lead %6.1f ps" $pass [$gate getName] [edit_name $edit] $tried]
        if {abs($tried - $target) < abs($best_lead - $target) - 1.0} {
          set best $edit
          set best_lead $tried
        }
        if {[lindex $edit 0 0] eq "tap" && $tried > $lead_max} {
          lappend early_taps [list $tried $edit]
        }
      }
      if {$best_lead < $lead_min || $best_lead > $lead_max} {
        foreach early [lrange [lsort -real -index 0 $early_taps] 0 1] {
          set tap_edit [lindex $early 1]
          foreach slowing [slowing_edits $gate [lindex $early 0] $target] {
            set edit [concat $tap_edit $slowing]
            set tried [try_bank_edit $gate $edit $route_args $extract_args]
            puts $report [format "pass %d  %-44s %-60s lead %6.1f ps" $pass [$gate getName] [edit_name $edit] $tried]
            if {abs($tried - $target) < abs($best_lead - $target) - 1.0} {
              set best $edit
              set best_lead $tried
            }
          }
        }
      }
      if {$best eq {}} {
        puts $report [format "pass %d  %-44s keeps lead %.1f ps, no edit is nearer" $pass [$gate getName] $lead]
        continue
      }
      routed_edits_begin
      bank_edit $gate $best
      set result [routed_edits_end $route_args $extract_args]
      puts $report [format "pass %d  %-44s lead %.1f ps, %s: %.1f ps (%s)" $pass [$gate getName] $lead \
        [edit_name $best] [bank_lead $gate] $result]
      incr made
    }
    if {!$outside} break
  }
  foreach gate $gates {
    puts $report [format "lead %-44s %6.1f ps" [$gate getName] [bank_lead $gate]]
  }
  return $made
}
