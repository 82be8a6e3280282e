# CORE CLOCK
# In scan_mode the clock mux puts the APB registers on core_clk, so apb_clk is not created.
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Capture holds scan_mode high and scan_en low, so every register loads its functional input on core_clk.
set_case_analysis 1 [get_ports scan_mode]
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

# SCAN CHAINS
set scan_inputs [get_ports {scan_en scan_mode scan_in[*] scan_tile_in[*]}]
set scan_outputs [get_ports {scan_out[*] scan_tile_out[*]}]
set_input_delay {*}$core_edge -max 2500 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 2500 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# FUNCTIONAL PORTS AND RESETS
# The tester drives every other port, the resets included, on the test clock. apb_clk reaches
# nothing past the clock mux in scan_mode, so it is timed as one of these inputs. The 2 ns
# budgets leave 1 ns for the core reset's combinational gating of bm_ready, dose_valid and
# apb_pready.
set test_inputs [get_ports {apb_clk core_rst_n apb_rst_n bm_valid bm_data[*] dose_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set test_outputs [get_ports {bm_ready dose_valid dose_data[*] apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$core_edge -max 2000 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 2000 $test_outputs
set_output_delay {*}$core_edge -min 0 $test_outputs
