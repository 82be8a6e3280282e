# CORE CLOCK
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# BANK READ WORDS AND HALO
set read_ports [get_ports {rd_a[*] rd_b[*] halo_lo[*] halo_hi[*]}]
set_input_delay {*}$core_edge -max 400 $read_ports
set_input_delay {*}$core_edge -min 0 $read_ports

# JOB AND CONFIGURATION
set control_ports [get_ports {job_* cfg_*}]
set_input_delay {*}$core_edge -max 400 $control_ports
set_input_delay {*}$core_edge -min 0 $control_ports

# ROOT GATE ENABLE AND RESET
# Both reach the root clock gate, which sees the clock about 250 ps before the tile registers.
set gate_ports [get_ports {clk_en core_rst_n}]
set_input_delay {*}$core_edge -max 200 $gate_ports
set_input_delay {*}$core_edge -min 0 $gate_ports

# BANK WRITE WORDS
set write_ports [get_ports {wr_valid wr_a[*] wr_b[*]}]
set_output_delay {*}$core_edge -max 400 $write_ports
set_output_delay {*}$core_edge -min 0 $write_ports

# SCAN
# The chains are idle in this mode. Their ports keep a short budget so that no path ends unconstrained.
set_input_delay {*}$core_edge -max 100 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$core_edge -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
