# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# Shift mode opens every clock gate and holds both reset synchronisers released. scan_en is left free, so
# that its paths to every scan flop's SE pin are timed against its budget at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
