# Scan chains by location: 16 chains on clk and one on mgmt_clk. Flops are taken in columns from west
# to east, snaking north and south, and cut into chains of equal length, so each chain covers one
# stretch of the strip. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {5 * $dbu}]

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

set domains [dict create clk {} mgmt_clk {}]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        error "scan stitch: [$inst getName] is clocked from '$source'"
    }
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $column_width}]
    set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    dict lappend domains $source [list $column $y [$inst getName]]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $source [$box xMin] [$box yMin] [$inst getName]]
}

# Once the clock tree stands, the chains are stitched again with the flops of each leaf net next to
# each other, and within each stretch of the strip the leaves go from the latest clock arrival to the
# earliest. A shift path then never goes to a flop clocked later than its source, so it needs no hold
# repair for the tree's skew. A stretch is a sixteenth of the core, about one chain.
if {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf} {
    set core [$block getCoreArea]
    set stretch [expr {([$core xMax] - [$core xMin]) / 16}]
    set domains [dict create clk {} mgmt_clk {}]
    set ranked {}
    dict for {leaf flops} $leaves {
        set x 0
        foreach flop $flops {
            incr x [lindex $flop 1]
        }
        set group [expr {($x / [llength $flops] - [$core xMin]) / $stretch}]
        set pin [get_pins -of_objects [get_cells [lindex $flops 0 3]] -filter "lib_pin_name==CLK"]
        set arrival [expr {round([get_property $pin arrival_max_rise])}]
        lappend ranked [list $group [expr {-$arrival}] $leaf]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set ranked [lsort -integer -index 0 $ranked]
    set rank 0
    foreach entry $ranked {
        foreach flop [dict get $leaves [lindex $entry 2]] {
            lassign $flop source x y name
            dict lappend domains $source [list $rank $y $name]
        }
        incr rank
    }

    # The chains stitched at placement come apart: scan inputs, output buffers, and the buffers that
    # repair put on their wires, which are left without loads
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        } elseif {[string match scan_out_buffer_* [$inst getName]] || [string match scan_in_buffer_* [$inst getName]]} {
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

# A buffer beside a scan port, in the core next to the port's pin; legalisation finds its place. At the
# second pass the chains' output buffers sat at the chains' last flops and drove the wire to the west
# edge themselves, so the routed wire of chains 14 and 15 loaded them with 104 to 105 fF (at most
# 92.16), and the port wires of chains 4 and 5 were short enough that repair left them with no buffer.
proc port_buffer {block port name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A chain must not end on a synchronizer's first stage, which would sample scan_out's load
proc stitch {block flops first_chain chains} {
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$chain * $total / $chains}]
        set end [expr {($chain + 1) * $total / $chains - 1}]
        set names [lmap flop [lrange $flops $start $end] { lindex $flop 2 }]
        if {[string match *stage1* [lindex $names end]]} {
            set names [linsert [lrange $names 0 end-1] end-1 [lindex $names end]]
        }
        set index [expr {$first_chain + $chain}]

        set in_buffer [port_buffer $block "scan_in\[$index\]" "scan_in_buffer_$index"]
        [$in_buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
        set net_name "scan_in_buffer_${index}_net"
        set old_net [$block findNet $net_name]
        if {$old_net ne "NULL" && ![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        } elseif {$old_net ne "NULL"} {
            set net_name "${net_name}_restitched"
        }
        set previous [odb::dbNet_create $block $net_name]
        [$in_buffer findITerm Y] connect $previous
        foreach name $names {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The RTL drives scan_out low until here; the last flop takes the port over
        set out_net [port_net $block "scan_out\[$index\]"]
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
        }

        set last [$block findInst [lindex $names end]]
        set last_net [[$last findITerm QN] getNet]
        set buffer [port_buffer $block "scan_out\[$index\]" "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $last_net
        [$buffer findITerm Y] connect $out_net
        puts "Scan chain $index: [llength $names] flops"
    }
}

stitch $block [dict get $domains clk] 0 16
stitch $block [dict get $domains mgmt_clk] 16 1
if {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf} {
    remove_unloaded_buffers $block
    # and the old input buffers' nets, left with no pin
    foreach net [$block getNets] {
        if {[string match scan_in_buffer_* [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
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
