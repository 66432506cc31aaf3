include = "signoff/mikkeli_fde.limits.toml"
design = "design.json"
patience = 4

# CI's function run points the layout at its placed database (-D layout=3_place), which gives the outline
[vars]
layout = "6_final"

[files]
synth = "build/flow/mikkeli_fde/1_2_yosys.v"
odb = "build/flow/mikkeli_fde/$layout.odb"
gds = "build/flow/mikkeli_fde/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift mode keeps the functional ports at their functional budgets, so that no
# path goes untimed while the scan clocks run at 10 ns
[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["hcpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["drv_*", "ft_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports: the tester takes half of the period each way
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Structure: what the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no register has a field in bits [30:17] (interface specification, register map); NS_MAP reads them as 0"

[[allow]]
what = "constant_output"
names = ["drv_dsp_data[138]"]
reason = "the dispatch word's tag field is 11 bits wide (interface specification, dispatch word); with 1,024 tags its top bit is always 0"

# The four-state reset run must catch a control flop that loses its reset
[[fault]]
name = "fifo_count_unreset"
patch = "tests/faults/fifo_count_unreset.patch"
command = "sh scripts/four_state.sh"
says = "FOUR-STATE FAIL"

# Control port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level", "u_bridge.ack_level"]
reason = "the four-phase handshake's request and acknowledge levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.response_hold"]
reason = "held stable while the request or the acknowledge crosses; the far side loads them only when its synchronised level starts a transfer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's own two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every reset synchroniser's output released, and the resets stay high while the chains shift"
