set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/$::env(DESIGN_NAME).cfg.tcl

# LIBRARIES
set corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${corner}_nldm_*]] {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# DESIGN
if {[info exists stage_input]} {
  read_db $results/$stage_input.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $::env(NUM_CORES)
