# Repair on the global route's wires
# On the third pass the placement estimates read setup about 100 ps better per path than the extracted
# wires, mostly on long nets that the router takes around the macros, and the feedthrough gate's clock
# net at 8.3 fF against 14.3 fF from the global route and 15.2 fF routed (record "RC correlation:
# placement and global-route estimates against the routed SPEF"). Timing is repaired here on the
# global route's parasitics, with margins for the error left against the extracted wires.
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read: the tree step read them on placement estimates, before its last clock-pin moves.
# On the global route of release 1.6's first run that register's clock came 18.5 ps at FF after the
# one that sign-off's reading picks on the same wires (FF alone), so the input ports' hold read 18.5 ps
# better here than sign-off's reading of the same database (8.54 ps at ft_in_data[151], record
# "Release 1.6"). With GRT_REREAD_SDC = 1 they are read again on the global route, and the parasitics
# estimated again after them (OpenSTA times a load set after the parasitics wrongly until they are).
# Off by default: its only trial, at one thread from release 1.6's tree database, stopped with signal 11
# after 2 h, and release 1.6's routed slack met every hold item without it.
if {[info exists ::env(GRT_REREAD_SDC)] && $::env(GRT_REREAD_SDC) == 1} {
  set ::clock_tree_built 1
  catch {unset_case_analysis [get_ports scan_en]}
  source $::env(FLOW_SDC)
  estimate_parasitics -global_routing
}
puts "Global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Every change that a repair makes reroutes its nets at once (the resizer's incremental global route),
# and the router then runs its rip-up and reroute rounds over the whole grid for as long as any overflow
# is left, up to its congestion iterations, which every global_route call without that option sets to
# 50. On release 1.5 the first hold repair here took about 2 s an endpoint (2,916 endpoints, 1 h 40 min),
# where sessions on the stage's own final database took 0.09 to 0.2 s, and a profile of those showed
# the router's incremental run beside the timer. The repairs therefore run with GRT_REPAIR_CONGESTION_
# ITERATIONS rounds, and each incremental route that follows them (with the default rounds) reports
# the overflow left (-verbose).
proc grt_repair_iterations {} {
    grt::set_congestion_iterations $::env(GRT_REPAIR_CONGESTION_ITERATIONS)
}
# Repair buffer trees that take a failing path the long way round are reported (flow/chain_remove.tcl).
# They are taken out at the tree step; taken out here inside an incremental route, 59 buffers of two
# ordinary fanout trees (under the bars now in force) stopped the router with GRT-0703.
source [file join [file dirname [info script]] chain_remove.tcl]
chain_remove $::env(GRT_SETUP_MARGIN) 0

# Slew, capacitance, setup over every failing endpoint, then hold. The incremental routes may end with a
# little overflow, which detailed routing clears; mirroring here moved 43,248 cells and left the
# incremental route congested, so it is left out.
grt_repair_iterations
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup with its margin over every failing endpoint, then hold. Hold repair keeps the setup margin too:
# without it, in a trial from the fourth pass's tree database, two hold buffers on the ft_in_valid port
# net took the feedthrough gate's enable from +97 to -65 ps of setup on these parasitics, while the
# registers that needed them read +73 ps of hold.
proc grt_timing_repair {} {
    estimate_parasitics -global_routing
    grt_repair_iterations
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
        -max_iterations $::env(GRT_SETUP_ITERATIONS) -verbose
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    grt_branch_margin $::env(GRT_BRANCH_HOLD_MARGIN)
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
}
# Hold paths between clock branches take more margin in every hold repair below (flow/grt_branch.tcl)
source [file join [file dirname [info script]] grt_branch.tcl]
grt_timing_repair

# Slew and capacitance once more, since the timing repairs resize and buffer after the first slew
# repair (on the fourth pass 113 pins ended over the slew limit, the worst of them already over here),
# and setup and hold after it, since its buffers speed long wires up: in the same trial a wire buffer
# that it added left a hold path at -15.3 ps.
grt_repair_iterations
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_again.rpt
grt_timing_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Slew and hold twice more, since timing repair keeps only the slew limit and not the margin: in trial G
# of record "Release 1.2" a hold buffer (HB4xp67) that drove 27 um of scan input wire ended at 344 ps,
# and two write_word registers' D pins at 323 ps. The slew repair's 26 buffers then took hold from
# +15.0 to -9.1 ps, so hold is repaired after it.
proc grt_slew_hold {round} {
    estimate_parasitics -global_routing
    grt_repair_iterations
    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew_$round.rpt
    estimate_parasitics -global_routing
    grt_branch_margin $::env(GRT_BRANCH_HOLD_MARGIN)
    grt_repair_iterations
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN) -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold_$round.rpt
}
grt_slew_hold 1
grt_slew_hold 2
grt_branch_margin_end
puts "Placement violations: [check_placement -verbose]"
global_connect
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

# The clock gates are not balanced again here. On the fourth pass that balance gained 2 ps at the port
# registers and cost 60 ps of hold, and once clock pins had moved within an incremental route the
# resizer stopped with EST-0104, so no repair could follow it in the same session.
estimate_parasitics -global_routing
puts "Global route, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
source [file join [file dirname [info script]] scan_tree_check.tcl]
scan_tree_check "global route" $::env(SCAN_TREE_SLEW)
