# Worst slew on each net of the scan_mode and scan_en trees, on the parasitics in force. The flow holds
# scan_mode by case analysis, so repair leaves its nets alone, and nothing else would see them over the
# limit before sign-off (release 1.1: a clock gate's SE at 343.4 ps at SS).
proc scan_tree_check {stage target} {
    set block [ord::get_db_block]
    set worst 0
    set worst_net ""
    set over 0
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp {^(scan_mode|scan_enable|scan_en$)} $name]} continue
        set net_worst 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {[get_property $pin slew_max] }]
            if {$slew > $net_worst} { set net_worst $slew }
        }
        incr count
        puts [format "Scan tree %s: %-32s %3d loads  %6.1f ps" $stage $name \
            [expr {[llength [$net getITerms]] - 1}] $net_worst]
        if {$net_worst > $target} { incr over }
        if {$net_worst > $worst} {
            set worst $net_worst
            set worst_net $name
        }
    }
    if {$count == 0} { error "Scan tree $stage: no scan_mode or scan_en net found" }
    puts [format "Scan tree %s: %d nets, worst %.1f ps on %s, target %s ps" $stage $count $worst $worst_net $target]
    if {$over} { error "Scan tree $stage: $over nets over the slew target of $target ps" }
}
