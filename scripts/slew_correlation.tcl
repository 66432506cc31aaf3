# Worst input-pin slew of each net at the slow corner, on a global route or on a SPEF, written as CSV
# (net, slew in ps, loads, macro loads), for comparing the two sources net by net
foreach library $::env(WC_LIB_FILES) { read_liberty $library }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source flow/rc.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    if {![grt::have_routes]} {
        puts "FAIL: $::env(REPORT_ODB) holds no global route"
        exit 1
    }
    estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set channel [open $::env(SLEW_CSV) w]
puts $channel "net,slew_ps,loads,macro_loads"
set rows 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set worst 0
    set loads 0
    set macro_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[[[$iterm getInst] getMaster] isBlock]} { incr macro_loads }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst < $::env(SLEW_FLOOR)} continue
    puts $channel [format "%s,%.1f,%d,%d" [$net getName] $worst $loads $macro_loads]
    incr rows
}
close $channel
if {$rows == 0} {
    puts "FAIL: no net at or above $::env(SLEW_FLOOR) ps"
    exit 1
}
puts "Nets at or above $::env(SLEW_FLOOR) ps: $rows, written to $::env(SLEW_CSV)"
