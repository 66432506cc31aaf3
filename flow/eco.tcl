# Timing ECO on the routed database, by threshold-voltage swaps only
# Detailed routing on this flow's databases routes every net again from its guides, whatever changed
# (a probe after buffering and sizing on the first routed pass: 1.65 million violations a third of the
# way through the first round, 45 GB), so an ECO that moves or resizes cells costs a whole routing run.
# In the kit the R, L and SL versions of a cell have the same size and the same pin shapes, so a swap
# between them leaves every routed wire on its pin and needs no routing at all. The stage:
#   1. extracts the routed wires and times the design on them at both corners;
#   2. setup: repair_timing with the threshold-voltage move alone;
#   3. hold: on each path that misses hold, the first SLVT cell back from the endpoint goes back to
#      LVT, if its setup slack stays above ECO_HOLD_SETUP_GUARD (the plan's cells are LVT and SLVT, so
#      LVT is the slowest version there is);
#   3b. slew: the driver of each pin over its slew limit goes from LVT to SLVT where hold allows (on
#      release 1.1's database: two drivers, three pins over 320 ps down to one, 343.4 to 324.8 ps);
#   4. checks that every changed cell kept its footprint (flow/eco_footprint.tcl) and stops if not;
#   5. reports on the same parasitics (the wires have not changed) and writes the swaps to
#      5_4_eco_swaps.txt. This session's database is not written: extraction and the global router's
#      incremental mode rewrite wires here (on the third pass, written as it was, 288 nets had lost
#      their wires and every other wire had changed its encoding, with 31,438 M2 minimum-area markers
#      at sign-off). flow/eco_apply.tcl then makes the swaps on the routed database in a session of its
#      own and writes 5_4_eco.odb, flow/eco_wires_check.tcl checks that no wire changed, and the
#      Makefile puts 5_4_eco.odb in place of 5_route.odb.
# Placement, fill and wires are not touched. Misses that need buffers or larger cells stay for the
# next routing run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] eco_footprint.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
catch {unset_case_analysis [get_ports scan_en]}
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# when they are read, so they are read again once the routed wires are in, and the wires annotated
# again after them (OpenSTA times a load set after the parasitics wrongly until they are read again).
# Read before the extraction, they counted from a register whose clock came 6.3 ps later at FF than
# the one sign-off counts from, and the ECO read +0.58 ps of hold where sign-off read -5.68 ps (record
# "Release 1.5").
proc routed_parasitics {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    uplevel #0 [list source $::env(FLOW_SDC)]
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

proc eco_report {title} {
    puts "\n$title"
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    puts "Setup endpoints failing: [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
    puts "Hold endpoints failing: [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
            incr cells
        }
    }
    puts "Threshold voltage: [dict get $counts R] R, [dict get $counts L] L, [dict get $counts SL] SL\
        (SL [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]% of $cells logic cells)"
}

proc vt_version {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt"
}

define_process_corner -ext_model_index 0 X
routed_parasitics 5_4_eco_before
eco_report "Routed, before the ECO"

# The global router follows every change of master (it marks the cell's nets dirty) and stops with a
# segmentation fault if it holds no routes, so it takes the database's routes first. Its routes are
# not written back: the stage ends without -end_incremental, and the detailed routes stay as they are.
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Setup
repair_timing -setup -sequence "vt_swap" -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) \
    -skip_last_gasp -verbose

# Hold. Clock gates and the cells of the clock network are left alone, so the tree keeps its skew.
# Each failing endpoint is traced back through the netlist, up to ECO_HOLD_DEPTH cells, always along
# the input with the least hold slack; expanding the timer's min paths themselves (the points property)
# aborted in OpenSTA's PathExpanded on the second routed pass. The kit's libraries time in
# picoseconds, and slack properties come in them.
proc eco_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
}
proc eco_number {value} {
    expr {$value eq "" || ![string is double $value] ? 1e6 : $value}
}
set guard $::env(ECO_HOLD_SETUP_GUARD)
set swaps 0
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    if {![llength $ends]} break
    set done [dict create]
    foreach end $ends {
        set pin $end
        for {set depth 0} {$depth < $::env(ECO_HOLD_DEPTH)} {incr depth} {
            set driver [eco_driver $pin]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} break
            if {[string match *_ASAP7_75t_SL $master] && ![dict exists $done $name]
                && [eco_number [get_property $driver slack_max]] > $guard} {
                dict set done $name [vt_version $master L]
                break
            }
            # on along the input with the least hold slack
            set next ""
            set next_slack 1e9
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                set slack [eco_number [get_property $input slack_min]]
                if {$slack < $next_slack} {
                    set next $input
                    set next_slack $slack
                }
            }
            if {$next eq "" || $next_slack > 0} break
            set pin $next
        }
    }
    set swapped 0
    dict for {name master} $done {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        incr swapped
    }
    puts "Hold pass $pass: [llength $ends] endpoints under 0, $swapped cells from SLVT to LVT"
    incr swaps $swapped
    if {!$swapped} break
}
puts "Hold: $swaps threshold-voltage swaps in all"

# Slew. A pin over its slew limit has its net's driver swapped from LVT to SLVT, whose stronger drive
# gives a faster edge on the same wire, if the hold slack of the driver's output stays above
# ECO_SLEW_HOLD_GUARD afterwards (the swap is taken back otherwise). Clock network cells are left alone.
proc eco_slew_pins {} {
    set pins {}
    sta::with_output_to_variable text { report_check_types -max_slew -violators }
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend pins $pin
        }
    }
    return $pins
}
set slew_swaps 0
set slew_pins [eco_slew_pins]
foreach pin_name $slew_pins {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        puts "Slew: $pin_name not found"
        continue
    }
    set driver [eco_driver $pin]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master]} {
        puts "Slew: $pin_name, driver [get_full_name $cell] ($master) has no faster version to take"
        continue
    }
    replace_cell $cell [lindex [get_lib_cells */[vt_version $master SL]] 0]
    set hold [eco_number [get_property $driver slack_min]]
    if {$hold < $::env(ECO_SLEW_HOLD_GUARD)} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts [format "Slew: %s, driver %s kept at LVT (hold %.1f ps with SLVT)" $pin_name [get_full_name $cell] $hold]
        continue
    }
    puts "Slew: $pin_name, driver [get_full_name $cell] from $master to SLVT"
    incr slew_swaps
}
puts "Slew: [llength $slew_pins] pins over the limit, $slew_swaps drivers to SLVT;\
    [llength [eco_slew_pins]] pins over the limit after them"

# Every changed cell must keep its footprint
set changed 0
set swap_file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "FAIL: ECO added $name"
        exit 1
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    set difference [eco_footprint_difference [$db findMaster $old] [$inst getMaster]]
    if {$difference ne ""} {
        puts "FAIL: $name $old -> $new changes the footprint: $difference"
        exit 1
    }
    puts $swap_file [list $name $new]
    incr changed
}
close $swap_file
if {[llength [$block getInsts]] != [dict size $before]} {
    puts "FAIL: ECO removed cells"
    exit 1
}
puts "ECO: $changed cells changed threshold voltage, every one with its footprint kept"

# The wires are those extracted before the swaps, so their parasitics still hold; the timer takes the new
# cells' pin capacitances from their libraries
eco_report "Routed, after the ECO"
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
