# Port registers' clock arrival on the routed wires, for the routed-database ECO (flow/eco_route.tcl)
# Sign-off holds every register on a port path within 5% of the period (58.8 ps) of the registers' mean
# clock arrival, at every corner. Here the registers on a path from or to a functional port of the clock
# are timed on the extracted wires (late arrival at the slow corner, which has the widest spread), and
# each one further than the window from the mean moves its clock pin to the leaf net, within reach and
# buffered from the same clock gate (or from the clock port, for ungated registers), whose arrival brings
# it nearest the mean. The move keeps the register's wire delay from its present net as the estimate.
# Only buffers stand between a leaf net and its gate, so the register keeps its clock's polarity and its
# gating. Nothing moves where no net within reach comes closer by at least 5 ps.

proc eco_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock gate a clock net is buffered from, "root" for the clock port, "" for anything else
proc eco_gate_above {net port} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $port ? "root" : ""}]
        }
        set driver [eco_driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

# Macros, flip-flops, latches and clock gates end a combinational trace
proc eco_sequential {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]}
}

proc eco_late_arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} { return "" }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e20} { return "" }
    return $time
}

# Registers of the clock with their clock pin and late arrival, and the mean of the arrivals
proc eco_register_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set time [eco_late_arrival $iterm]
        if {$time ne ""} { dict set arrivals [$inst getName] [list $iterm $time] }
    }
    if {![dict size $arrivals]} {
        puts "FAIL: no register of $clock has a clock arrival"
        exit 1
    }
    return $arrivals
}

proc eco_mean {arrivals} {
    expr {[tcl::mathop::+ {*}[lmap {name entry} $arrivals { lindex $entry 1 }]] / double([dict size $arrivals])}
}

# Registers on port paths: reached from a functional input or a scan input, or reaching a functional
# output or a scan output, through combinational cells only (traced in the netlist), among the registers
# in arrivals. The scan ports carry budgets in the functional mode too, so sign-off counts each chain's
# first and last flop among the port registers: on release 1.5 the five registers over its port skew
# limit were chain ends behind two late ingress clock gates (record "Release 1.5").
proc eco_port_registers {block arrivals} {
    set port_registers [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(cmd|hcpl|drv|ft)_|^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend forward [$bterm getNet] } else { lappend backward [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $forward]} {
        set forward [lassign $forward net]
        if {$net eq "NULL" || [dict exists $seen f[$net getName]]} continue
        dict set seen f[$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $arrivals [$inst getName]]} {
                dict set port_registers [$inst getName] 1
            } elseif {![eco_sequential $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend forward [$out getNet] }
                }
            }
        }
    }
    while {[llength $backward]} {
        set backward [lassign $backward net]
        if {$net eq "NULL" || [dict exists $seen b[$net getName]]} continue
        dict set seen b[$net getName] 1
        set driver [eco_driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $arrivals [$inst getName]]} {
            dict set port_registers [$inst getName] 1
        } elseif {![eco_sequential $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal]} { lappend backward [$in getNet] }
            }
        }
    }
    return $port_registers
}

proc eco_port_clocks {clock window} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]

    set arrivals [eco_register_arrivals $clock]
    set mean [eco_mean $arrivals]

    set port_registers [eco_port_registers $block $arrivals]

    # Leaf nets of the clock: nets that drive register clock pins, by the gate above them
    set leaves [dict create]
    dict for {name entry} $arrivals {
        set net [[lindex $entry 0] getNet]
        if {[dict exists $leaves [$net getName]]} continue
        set driver [eco_driver_of $net]
        if {$driver eq ""} continue
        set time [eco_late_arrival $driver]
        if {$time eq ""} continue
        lassign [$driver getAvgXY] found x y
        dict set leaves [$net getName] [list $net [eco_gate_above $net $clock] $time $x $y]
    }

    # Clock pins already moved onto each leaf net. The estimate takes each leaf's arrival from before
    # the moves, so a leaf takes at most ECO_CLOCK_LEAF_ADD of them and no move makes a leaf drive more
    # than ECO_CLOCK_LEAF_LOADS pins: on trial G of record "Release 1.2" 177 moves at the tree step put
    # 43, 32, 29 and 26 registers on four of the feedthrough's leaf nets, which then drove 26 to 50
    # pins, read 72 to 99 ps of clock slew at SS and came 30 ps after their estimate.
    set added [dict create]
    set offsets {}
    set moves 0
    dict for {name dummy} $port_registers {
        if {![dict exists $arrivals $name]} continue
        lassign [dict get $arrivals $name] iterm time
        lappend offsets [expr {$time - $mean}]
        if {abs($time - $mean) <= $window} continue
        set net [$iterm getNet]
        set driver [eco_driver_of $net]
        if {$driver eq "" || ![dict exists $leaves [$net getName]]} continue
        lassign [dict get $leaves [$net getName]] - gate driver_time
        if {$gate eq ""} continue
        set wire [expr {$time - $driver_time}]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance [expr {abs($time - $mean)}]
        dict for {leaf entry} $leaves {
            lassign $entry leaf_net leaf_gate leaf_time leaf_x leaf_y
            if {$leaf_gate ne $gate || $leaf_net eq $net} continue
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
            if {[dict exists $added $leaf] && [dict get $added $leaf] >= $::env(ECO_CLOCK_LEAF_ADD)} continue
            if {[llength [$leaf_net getITerms]] > $::env(ECO_CLOCK_LEAF_LOADS)} continue
            set distance [expr {abs($leaf_time + $wire - $mean)}]
            if {$distance < $best_distance - 5.0} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "Port register %s at %+.1f ps against the mean: no leaf net within reach comes closer" \
                $name [expr {$time - $mean}]]
            continue
        }
        puts [format "Port register %s at %+.1f ps against the mean: clock pin from %s to %s (estimate %+.1f ps)" \
            $name [expr {$time - $mean}] [$net getName] [$best getName] \
            [expr {[lindex [dict get $leaves [$best getName]] 2] + $wire - $mean}]]
        $iterm disconnect
        $iterm connect $best
        dict incr added [$best getName]
        incr moves
    }
    if {![llength $offsets]} {
        puts "FAIL: no port register of $clock found"
        exit 1
    }
    puts [format "Port registers of %s: %d, from %+.1f to %+.1f ps against the mean of %d registers (%.1f ps);\
        %d clock pins moved" $clock [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets] [dict size $arrivals] $mean $moves]
}

# A clock gate whose port registers span more than the window about the mean moves its clock input to
# the ungated tree net, within ECO_GATE_REACH um, that centres them best. Moving single registers cannot
# help where every leaf of the gate within reach is late: the feedthrough's out_data registers sat
# +36 to +86 ps after the mean on trial G's global route, their leaves 574 to 591 ps on the south edge.
# The nets within reach give coarse steps: on trial J the best of them moved that gate from +48.8 to
# +98.8 ps onto -68.5 to -18.1 ps. With pads > 0 the move may also put up to that many tree buffers
# (ECO_PAD_CELL, named clkbuf_pad_*) in series ahead of the gate's clock input, each taken at
# ECO_PAD_DELAY ps, and once moved, each gate is timed again and takes one pad more or fewer where that
# centres it better on the measured pad delay. retime is the command that times the design again (the
# placement estimate, or a global route). A move is judged from the arrival at the gate's clock pin,
# so a gate that hangs on a long wire gains its wire delay: trial J judged from the driver's output and
# missed the out gate's 54 ps wire from a driver 120 um away.
proc eco_port_gate_offsets {clock} {
    set block [ord::get_db_block]
    set arrivals [eco_register_arrivals $clock]
    set mean [eco_mean $arrivals]
    set gates [dict create]
    dict for {name dummy} [eco_port_registers $block $arrivals] {
        lassign [dict get $arrivals $name] iterm time
        set gate [eco_gate_above [$iterm getNet] $clock]
        if {$gate eq "" || $gate eq "root"} continue
        dict lappend gates $gate [expr {$time - $mean}]
    }
    return [list $mean $gates]
}

# Buffers in series from net to the clock pin, placed at the pin's instance; returns them
proc eco_pad_chain {net clock_pin count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ECO_PAD_CELL)]
    set gate [$clock_pin getInst]
    lassign [$gate getLocation] x y
    set pads {}
    set from $net
    $clock_pin disconnect
    for {set i 0} {$i < $count} {incr i} {
        set index [incr ::eco_pad_index]
        set pad [odb::dbInst_create $block $master clkbuf_pad_$index]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set to [odb::dbNet_create $block clknet_pad_$index]
        $to setSigType CLOCK
        [$pad findITerm A] connect $from
        [$pad findITerm Y] connect $to
        lappend pads $pad
        set from $to
    }
    $clock_pin connect $from
    return $pads
}

# The pads ahead of a clock pin and the net above them
proc eco_pads_above {clock_pin} {
    set pads {}
    set net [$clock_pin getNet]
    while 1 {
        set driver [eco_driver_of $net]
        if {$driver eq "" || ![string match clkbuf_pad_* [[$driver getInst] getName]]} break
        lappend pads [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $pads]
}

# The pads ahead of a clock pin taken out, the pin back on the net above them
proc eco_remove_pads {clock_pin} {
    lassign [eco_pads_above $clock_pin] net chain
    if {![llength $chain]} return
    $clock_pin disconnect
    foreach pad $chain {
        set out [[$pad findITerm Y] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $out
    }
    $clock_pin connect $net
}

proc eco_port_gates {clock window {pads 0} {retime {estimate_parasitics -placement}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_GATE_REACH) * $dbu}]
    lassign [eco_port_gate_offsets $clock] mean gates
    set pad_delay [expr {$pads > 0 ? $::env(ECO_PAD_DELAY) : 0.0}]
    if {![info exists ::eco_pad_index]} { set ::eco_pad_index 0 }

    # Ungated tree nets with their arrival and driver location
    set tree_nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || [string match clkbuf_pad_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [eco_gate_above $net $clock] ne "root"} continue
        set time [eco_late_arrival $output]
        if {$time eq ""} continue
        lassign [$output getAvgXY] found x y
        lappend tree_nets [list $net $time $x $y]
    }

    set moves 0
    set padded {}
    dict for {name offsets} $gates {
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        if {$high <= $window && $low >= -$window} continue
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        if {[eco_gate_above [$clock_pin getNet] $clock] ne "root"} continue
        set now [eco_late_arrival $clock_pin]
        if {$now eq ""} continue
        lassign [$clock_pin getAvgXY] found x y
        set best ""
        set best_count 0
        set best_worst [expr {max($high, -$low)}]
        foreach entry $tree_nets {
            lassign $entry net time net_x net_y
            if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
            for {set count 0} {$count <= $pads} {incr count} {
                if {$net eq [$clock_pin getNet] && $count == 0} continue
                set shift [expr {$time - $now + $count * $pad_delay}]
                set worst [expr {max($high + $shift, -($low + $shift))}]
                if {$worst < $best_worst - 5.0} {
                    set best $net
                    set best_count $count
                    set best_worst $worst
                }
            }
        }
        if {$best eq ""} {
            puts [format "Clock gate %s: port registers %+.1f to %+.1f ps against the mean; no tree net within reach centres them" \
                $name $low $high]
            continue
        }
        puts [format "Clock gate %s: port registers %+.1f to %+.1f ps against the mean; clock input from %s to %s\
            through %d pads (estimate worst %.1f ps)" $name $low $high [[$clock_pin getNet] getName] [$best getName] \
            $best_count $best_worst]
        eco_remove_pads $clock_pin
        eco_pad_chain $best $clock_pin $best_count
        lappend padded $name
        incr moves
    }
    puts [format "Clock gates of port registers moved: %d (mean %.1f ps, window %.1f ps)" $moves $mean $window]

    # Moved gates timed again: one pad more or fewer where the measured pad delay (ECO_PAD_DELAY where
    # the gate has none) centres them better
    if {$pads > 0 && [llength $padded]} {
        uplevel #0 $retime
        lassign [eco_port_gate_offsets $clock] mean gates
        foreach name $padded {
            set offsets [dict get $gates $name]
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            set clock_pin [[$block findInst $name] findITerm CLK]
            lassign [eco_pads_above $clock_pin] net chain
            if {[llength $chain]} {
                set measured [expr {[eco_late_arrival $clock_pin] - [eco_late_arrival [eco_driver_of $net]]}]
                set step [expr {$measured / [llength $chain]}]
            } else {
                set step $pad_delay
            }
            set worst [expr {max($high, -$low)}]
            set change 0
            foreach delta {-1 1} {
                set count [expr {[llength $chain] + $delta}]
                if {$count < 0 || $count > $pads} continue
                set shift [expr {$delta * $step}]
                if {max($high + $shift, -($low + $shift)) < $worst - 3.0} {
                    set change $delta
                    set worst [expr {max($high + $shift, -($low + $shift))}]
                }
            }
            puts [format "Clock gate %s with %d pads (%.1f ps each): port registers %+.1f to %+.1f ps against the mean;\
                pads %+d" $name [llength $chain] $step $low $high $change]
            if {$change} {
                eco_remove_pads $clock_pin
                eco_pad_chain $net $clock_pin [expr {[llength $chain] + $change}]
            }
        }
    }
    return $moves
}
