lassign $argv top out boxes
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
# LVT comes first, so its flops and the picoseconds of its files stand. The macro view is read last.
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Flops without a scan twin stay out, so that every register can be swapped for SDFH.
# Scan flops and latches are left to the scan step.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
# Registers keep their names and polarity, for sign-off's register matching.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# The estimate takes both clocks through the APB clock mux whatever scan_mode holds, so the APB
# registers would be timed on core_clk as well. Cut those false paths here; timing after layout
# follows the case analysis and needs none of this.
if {[llength [get_clocks -quiet apb_clk]]} {
    set_false_path -from [get_clocks core_clk] -to [get_cells u_apb.*]
    set_false_path -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -to [get_clocks apb_clk]
}

synthesize -stages $out/stages

# REPORTS
file mkdir $out/reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_worst_slack -max > $out/reports/slack.txt
report_worst_slack -min >> $out/reports/slack.txt
report_checks -path_count 20 -format end > $out/reports/endpoints.txt
report_checks -path_count 3 > $out/reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt

write_netlist $out/$top.v
