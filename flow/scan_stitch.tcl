# Scan chains by location: 16 chains on clk and one on mgmt_clk. Each chain runs out and back along a
# band of the strip, east along the band's south half and west along its north half, so that both of
# its ends lie near the scan ports on the west edge. SDFH has only QN, so every chain inverts at each
# flop.
set block [ord::get_db_block]

# The clock port behind a flop, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
        set next [[$driver getInst] findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

set core [$block getCoreArea]
set stretch_width [expr {([$core xMax] - [$core xMin]) / $::env(SCAN_STRETCHES)}]
set domains [dict create clk {} mgmt_clk {}]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        error "scan stitch: [$inst getName] is clocked from '$source'"
    }
    set box [$inst getBBox]
    dict lappend domains $source [list [$box xMin] [$box yMin] [$inst getName] [$inst getName] 0]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $source [$box xMin] [$box yMin] [$inst getName]]
}

# Once the clock tree stands, the chains are stitched again with the flops of each leaf net next to
# each other, and within each piece of a band the leaves go from the latest clock arrival to the
# earliest. A shift path then only goes to a flop clocked later than its source where one piece
# meets the next, and needs no hold repair for the tree's skew elsewhere.
if {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf} {
    set domains [dict create clk {} mgmt_clk {}]
    dict for {leaf flops} $leaves {
        set x 0
        set y 0
        foreach flop $flops {
            incr x [lindex $flop 1]
            incr y [lindex $flop 2]
        }
        set x [expr {$x / [llength $flops]}]
        set y [expr {$y / [llength $flops]}]
        set pin [get_pins -of_objects [get_cells [lindex $flops 0 3]] -filter "lib_pin_name==CLK"]
        set arrival [expr {round([get_property $pin arrival_max_rise])}]
        foreach flop $flops {
            lassign $flop source flop_x flop_y name
            dict lappend domains $source [list $x $y $name $leaf $arrival]
        }
    }

    # The chains stitched at placement come apart: scan inputs, output buffers, and the buffers that
    # repair put on their wires, which are left without loads
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        } elseif {[string match scan_out_buffer_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc remove_unloaded_buffers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
}

# A port on a net of its own
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# A core row site next to a west-edge port, for its buffer
proc beside_port {block name} {
    set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {[$core yMin] + (([$pin yMin] - [$core yMin]) / $row_height) * $row_height}]
    return [list [$core xMin] $y]
}

# One piece of a leg: its flops from the latest clock arrival to the earliest, each group (a leaf net,
# or a single flop before the tree) together, in the leg's direction within an arrival
proc leg_order {piece direction} {
    set piece [lsort -integer -index 0 -[expr {$direction > 0 ? "increasing" : "decreasing"}] $piece]
    set piece [lsort -dictionary -index 3 $piece]
    set piece [lsort -integer -decreasing -index 4 $piece]
    return [lmap flop $piece { lindex $flop 2 }]
}

# Each stretch of the strip is cut by y into two pieces for each chain, south half out, north half back.
# Flops are entries {x y name group arrival}, with the group's x and y once the tree stands.
# A chain must not end on a synchronizer's first stage, which would sample scan_out's load.
proc stitch {block flops first_chain chains stretch_width core_x} {
    set stretches [dict create]
    foreach flop $flops {
        dict lappend stretches [expr {([lindex $flop 0] - $core_x) / $stretch_width}] $flop
    }
    set legs [lrepeat [expr {2 * $chains}] {}]
    foreach stretch [lsort -integer [dict keys $stretches]] {
        set members [lsort -integer -index 1 [lsort -dictionary -index 3 [dict get $stretches $stretch]]]
        set total [llength $members]
        for {set piece 0} {$piece < 2 * $chains} {incr piece} {
            set start [expr {$piece * $total / (2 * $chains)}]
            set end [expr {($piece + 1) * $total / (2 * $chains) - 1}]
            lset legs $piece [concat [lindex $legs $piece] [list [lrange $members $start $end]]]
        }
    }

    # Clock arrival of each flop and their mean (all 0 before the tree)
    set arrival_of [dict create]
    foreach flop $flops {
        dict set arrival_of [lindex $flop 2] [lindex $flop 4]
    }
    set mean [expr {[tcl::mathop::+ 0 {*}[dict values $arrival_of]] / double(max(1, [dict size $arrival_of]))}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set names {}
        foreach piece [lindex $legs [expr {2 * $chain}]] {
            lappend names {*}[leg_order $piece 1]
        }
        foreach piece [lreverse [lindex $legs [expr {2 * $chain + 1}]]] {
            lappend names {*}[leg_order $piece -1]
        }
        # The first and the last flop are port registers (scan_in and scan_out have budgets in the
        # functional mode), held by sign-off within 5% of the period of the mean clock arrival. Ordered
        # from the latest arrival to the earliest, the first piece would start on its latest leaf: on
        # release 1.5 the chains began on ingress registers behind two late clock gates, up to 77.7 ps
        # after the mean at SS. So each end takes the flop of its own piece whose arrival lies nearest
        # the mean, and only the shift paths into and out of it go to a later clock.
        set by_leaf [expr {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf}]
        set first_count [expr {$by_leaf ? [llength [lindex $legs [expr {2 * $chain}] 0]] : 0}]
        set last_count [expr {$by_leaf ? [llength [lindex $legs [expr {2 * $chain + 1}] 0]] : 0}]
        if {$first_count > 1} {
            set best 0
            for {set i 1} {$i < $first_count} {incr i} {
                if {abs([dict get $arrival_of [lindex $names $i]] - $mean)
                    < abs([dict get $arrival_of [lindex $names $best]] - $mean)} { set best $i }
            }
            set names [linsert [lreplace $names $best $best] 0 [lindex $names $best]]
        }
        if {$last_count > 1} {
            set best ""
            for {set i [expr {[llength $names] - $last_count}]} {$i < [llength $names]} {incr i} {
                if {[string match *stage1* [lindex $names $i]]} continue
                if {$best eq "" || abs([dict get $arrival_of [lindex $names $i]] - $mean)
                    < abs([dict get $arrival_of [lindex $names $best]] - $mean)} { set best $i }
            }
            if {$best ne ""} {
                set names [concat [lreplace $names $best $best] [list [lindex $names $best]]]
            }
        }
        if {[string match *stage1* [lindex $names end]]} {
            set names [linsert [lrange $names 0 end-1] end-1 [lindex $names end]]
        }
        set index [expr {$first_chain + $chain}]

        set previous [port_net $block "scan_in\[$index\]"]
        foreach name $names {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The RTL drives scan_out low until here; the last flop takes the port over. Its buffer stands
        # beside the port, because repair leaves a net that drives an output port alone: beside the
        # last flop, it drove the whole wire to the west edge (111.8 fF on the third pass).
        set out_net [port_net $block "scan_out\[$index\]"]
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
        }

        set last [$block findInst [lindex $names end]]
        set last_net [[$last findITerm QN] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $last_net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[beside_port $block "scan_out\[$index\]"]
        $buffer setPlacementStatus PLACED
        set first [$block findInst [lindex $names 0]]
        puts [format "Scan chain %d: %d flops, first at x %.1f um (%+.0f ps against the mean), last at x %.1f um (%+.0f ps)" \
            $index [llength $names] [expr {[lindex [$first getLocation] 0] / 1000.0}] \
            [expr {[dict get $arrival_of [lindex $names 0]] - $mean}] [expr {[lindex [$last getLocation] 0] / 1000.0}] \
            [expr {[dict get $arrival_of [lindex $names end]] - $mean}]]
    }
}

stitch $block [dict get $domains clk] 0 16 $stretch_width [$core xMin]
stitch $block [dict get $domains mgmt_clk] 16 1 $stretch_width [$core xMin]
if {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf} {
    remove_unloaded_buffers $block
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
    }
}
