# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

# The flow times the functional mode with the scan enable left free, so that hold repair also sees every
# scan chain's shift paths. Sign-off holds scan_en at 0 in functional mode and leaves it free in shift mode.
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc

# Scan outputs
# Each scan output repeats the last flop of its chain, which may lie at the far end of the strip, and
# nothing reads it in functional mode. Its setup is timed in shift mode only, and its hold check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Scan enable
# scan_en is held low in functional mode and changes only between shift and capture, at the 10 ns shift
# period that the shift constraints time it at. Its setup at the core period is not a real path.
set_false_path -setup -from [get_ports scan_en]
