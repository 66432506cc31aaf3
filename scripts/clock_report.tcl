# Clock insertion delay and skew, and the port registers' arrival against the mean, at one corner
set corners [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "WC"}]
source [file join [file dirname [info script]] timing_session.tcl]

# A clock pin's arrival is taken midway between its early and late arrival, as the port budgets take it.
proc arrival {pin} {
    set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    foreach time $times {
        if {![string is double -strict $time] || abs($time) > 1e20} { return "" }
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Port registers
# The flops that a functional or scan input reaches, or that reach a functional or scan output, through
# combinational cells only (macros, flops, latches and clock gates end the trace), as sign-off counts
# registers on port paths: the scan ports have budgets in the functional mode too, so each chain's first
# and last flop count (without them this report counted 1,158 port registers on release 1.5, sign-off
# 1,173)
proc sequential {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} [[$inst getMaster] getName]]}
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^(cmd|hcpl|drv|ft|reg)_|^scan_(in|out)\[} $port] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                if {![sequential $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    dict set port_registers [$inst getName] $port
                }
            } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {![sequential $inst]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend nets [$input getNet] }
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    dict set port_registers [$inst getName] $port
                }
            }
        }
    }
}

set failures {}
foreach clock {clk mgmt_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        lappend failures "$clock: the constraints define no such clock"
        continue
    }
    lassign [clock_network $block $clock] buffers gates
    puts ""
    puts "Clock $clock at $corners: $buffers buffers and inverters, $gates clock gates"
    if {$buffers == 0 || ![get_property [get_clocks $clock] is_propagated]} {
        lappend failures "$clock: no clock tree (ideal clock, or no buffer between the port and its sinks)"
        continue
    }

    # Sinks and their arrivals
    # The register query gives one clock pin for each macro, so the macros' pins are found on their own.
    set registers {}
    set macros {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set time [arrival $pin]
        if {$time eq ""} { incr unclocked } else { dict set registers [$inst getName] $time }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin] || $clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
            set time [arrival $pin]
            if {$time eq ""} { incr unclocked } else { lappend macros $time }
        }
    }
    if {![dict size $registers]} {
        lappend failures "$clock: no register is clocked"
        continue
    }

    puts [format "  %-18s %6s %8s %8s %8s %8s" Sinks Count "Min ps" "Mean ps" "Max ps" "Skew ps"]
    set mean 0
    foreach {name times} [list registers [dict values $registers] "SRAM clock pins" $macros] {
        if {![llength $times]} {
            puts [format "  %-18s %6d" $name 0]
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set average [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        if {$name eq "registers"} { set mean $average }
        puts [format "  %-18s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $low $average $high [expr {$high - $low}]]
    }
    if {$unclocked} { puts "  $unclocked clock pins have no arrival" }

    # Port registers against the mean of the registers
    set offsets {}
    dict for {name port} $port_registers {
        if {[dict exists $registers $name]} {
            lappend offsets [list [expr {[dict get $registers $name] - $mean}] $name $port]
        }
    }
    if {![llength $offsets]} {
        puts "  Port registers: none"
        continue
    }
    set offsets [lsort -real -index 0 $offsets]
    puts [format "  Port registers %d, from %+.1f to %+.1f ps against the mean; farthest:" [llength $offsets] \
        [lindex $offsets 0 0] [lindex $offsets end 0]]
    foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $offsets {
        linsert $entry 0 [expr {abs([lindex $entry 0])}]
    }]] 0 4] {
        lassign $entry distance offset name port
        puts [format "    %+7.1f ps  %-18s %s" $offset $port [string map {\\ ""} $name]]
    }
}

puts ""
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "Clock report complete"
