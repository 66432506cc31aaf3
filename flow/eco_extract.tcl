# Extracts a routed database's wires in a session that writes no database (extraction in a session that
# writes one changed its wires' encoding: record "Rerouting ECO on the routed database"), writes the
# SPEF (ECO_SPEF) and reports timing, slew and capacitance on it at both corners. The flow's ECO stage
# runs it on its result; the rerouting trial before and after its session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc
set ::clock_tree_built 1
catch {unset_case_analysis [get_ports scan_en]}
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }
# The port budgets' reference register picked again on the routed wires (flow/eco.tcl, routed_parasitics)
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }
puts "\nExtracted: $::env(ECO_ODB)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "Setup endpoints failing: [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
puts "Hold endpoints failing: [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join [file dirname [info script]] scan_tree_check.tcl]
scan_tree_check routed $::env(SCAN_TREE_SLEW_ROUTED)
