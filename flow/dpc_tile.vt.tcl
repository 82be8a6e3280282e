# THRESHOLD SWAP
set vt_setup_guard 15.0          ;# ps at SS, every mode
set vt_hold_guard 14.0           ;# ps at SS and FF, every mode
set vt_port_margin {max 0.0 min 12.0} ;# ps over the guards on port paths
set vt_tolerance 0.1             ;# ps that a path below its guard or floor may lose
# Floor windows in ps by scene and check: the largest difference of the
# flow's timer less sign-off on any endpoint, less that on the worst, less
# the 1 ps that a worst slack may lose (specification, Leakage recovery).
set vt_floor_window {
  {slow max} 8 {fast max} 6 {slow min} 4 {fast min} 3
  {shift_slow max} 18 {shift_fast max} 16 {shift_slow min} 4 {shift_fast min} 3
}
set vt_batch 500
set vt_undo_rounds 20
set vt_search_depth 3            ;# stages beside a path searched for the swap that slowed it
set vt_delay_factor {SL 0.23 L 0.38}
set vt_passes {SL 1 L 1}        ;# flavor and whether the added delay is estimated
set clock_gate_masters ICG*
set vt_kept_paths {}
set vt_port_inputs {rd_* halo_* job_* cfg_* clk_en core_rst_n}
set vt_port_outputs {wr_*}
