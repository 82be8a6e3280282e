# CORE CLOCK
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 20 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Functional mode holds both scan controls low, so the APB clock mux passes apb_clk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank macro has a typical view only, so it carries 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 160 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# BITMAP LINK
set_input_delay {*}$core_edge -max 300 [get_ports {bm_valid bm_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {bm_valid bm_data[*]}]
set_output_delay {*}$core_edge -max 300 [get_ports bm_ready]
set_output_delay {*}$core_edge -min 0 [get_ports bm_ready]

# DOSE LINK
set_input_delay {*}$core_edge -max 340 [get_ports dose_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dose_ready]
set_output_delay {*}$core_edge -max 340 [get_ports {dose_valid dose_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {dose_valid dose_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN
# The chains are idle in this mode. Their ports keep a short budget so that no path ends unconstrained.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*] scan_tile_in[*]}]
set scan_outputs [get_ports {scan_out[*] scan_tile_out[*]}]
set_input_delay {*}$core_edge -max 100 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 100 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# RESETS
# Both resets assert asynchronously and release through their synchronizers. The bound keeps
# the assertion, which also gates bm_ready, dose_valid and apb_pready, within one period of its domain.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 680
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 10000
set_false_path -hold -from [get_ports apb_rst_n]

# CROSSINGS BETWEEN CORE_CLK AND APB_CLK
# Handshake levels cross through two-flop synchronizers, and the configuration words are held
# while the START handshake qualifies them. One core_clk period bounds each path, so that
# held data lands before the synchronized request that qualifies it.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 680
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Status levels and the core's reset cross into the APB block through two-flop synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 680
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
