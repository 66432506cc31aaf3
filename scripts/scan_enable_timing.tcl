# Scan enable timing in shift mode: a setup and a hold check from scan_en at every scan flop's SE pin,
# each from the budget against the flop's own clock
set corners {WC BC}
if {![info exists ::env(REPORT_SDC)]} { set ::env(REPORT_SDC) constraints/shift.sdc }

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the registers
# behind the gates would have no check at all. The session takes the case analysis off scan_mode, and
# scan_en keeps what the shift constraints give it.
source [file join [file dirname [info script]] timing_session.tcl]
unset_case_analysis [get_ports scan_mode]

set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
if {![llength $enables]} {
    puts "FAIL scan_en: no scan flop in $::env(REPORT_ODB)"
    exit 1
}

set status 0
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $side \
                   -group_path_count [expr {2 * [llength $enables]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set foreign 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
            incr foreign
        }
    }
    set timed [llength $paths]
    if {$timed < [llength $enables]} {
        puts "FAIL scan_en: $check timed at $timed of [llength $enables] SE pins in $sdc"
        set status 1
    } elseif {$foreign} {
        puts "FAIL scan_en: $check at $foreign SE pins timed from the other clock's budget in $sdc"
        set status 1
    } else {
        puts [format "scan_en: %s timed at all %d SE pins, worst slack %.1f ps over corners %s" \
                  $check $timed $worst $corners]
    }
}
exit $status
