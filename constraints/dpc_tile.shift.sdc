# CORE CLOCK
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Shift mode holds scan_mode and scan_en high, which also forces the root gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 160 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# SCAN CHAINS
set_input_delay {*}$core_edge -max 2500 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$core_edge -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The budgets of the functional mode stand, so that the top sees one set of arcs in either mode.
set read_ports [get_ports {rd_a[*] rd_b[*] halo_lo[*] halo_hi[*] job_* cfg_*}]
set_input_delay {*}$core_edge -max 400 $read_ports
set_input_delay {*}$core_edge -min 0 $read_ports
set gate_ports [get_ports {clk_en core_rst_n}]
set_input_delay {*}$core_edge -max 200 $gate_ports
set_input_delay {*}$core_edge -min 0 $gate_ports
set write_ports [get_ports {wr_valid wr_a[*] wr_b[*]}]
set_output_delay {*}$core_edge -max 400 $write_ports
set_output_delay {*}$core_edge -min 0 $write_ports
