# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays take a 10% derate in place of the cells' 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x21}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set management_clock [at_mean_arrival mgmt_clk]

proc set_port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget [get_ports $inputs]
        set_input_delay {*}$clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget [get_ports $outputs]
        set_output_delay {*}$clock -min 0 [get_ports $outputs]
    }
}

# Command in
set_port_budget $core_clock 530 {cmd_valid cmd_data[*]} {cmd_ready}

# Host completion out
set_port_budget $core_clock 470 {hcpl_ready} {hcpl_valid hcpl_data[*]}

# Drive side: dispatch, completion, credits and congestion
set_port_budget $core_clock 590 \
    {drv_dsp_ready drv_cpl_valid drv_cpl_data[*] drv_crd_return[*] drv_cong_level[*]} \
    {drv_dsp_valid drv_dsp_data[*] drv_cpl_ready}

# Feedthrough
set_port_budget $core_clock 590 {ft_in_valid ft_in_data[*] ft_out_ready} {ft_in_ready ft_out_valid ft_out_data[*]}

# Control port
set_port_budget $management_clock 5000 {reg_req reg_write reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}

# Scan. Chains 0 to 15 shift on clk and chain 16 on mgmt_clk. The tester gets half of the clock period
# each way, 5 ns at the 10 ns shift period. scan_mode is held by case analysis in every mode, so its delay
# here times nothing and the integration notes give it no budget.
set scan_budget [expr {[get_property [get_clocks clk] period] / 2}]
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_port_budget $core_clock $scan_budget $core_scan_in $core_scan_out
set_port_budget $management_clock $scan_budget {scan_in[16]} {scan_out[16]}
# scan_en also reaches the 68 flops of chain 16, so it has the same budget against mgmt_clk.
set_input_delay {*}$management_clock -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$management_clock -min 0 -add_delay [get_ports scan_en]
# Each clock's copy of the scan_en budget times the scan flops of that clock. The tester drives scan_en for
# both chains' clocks, so a copy that reaches the other clock's flops is no crossing.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks mgmt_clk]
# As above, the mgmt_clk copy at the clk flops.
set_false_path -from [get_clocks mgmt_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$management_clock 0 [get_ports mgmt_rst_n]
# Each reset is asserted asynchronously and released through its own synchroniser, so its path to the
# synchroniser is bounded by one core clock period rather than timed against the clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# Control port crossing
# Request and acknowledge pass two-flop synchronisers, and the held address and data words are sampled
# only after the request has crossed, so each path between the clocks is bounded by one core clock period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The same bound holds the acknowledge and the held read data on their way back.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# As above, for the acknowledge and read data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
