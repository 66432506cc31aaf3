# The scan enable reaches all 15,000 scan flops from one port. Joined before placement, that net cost
# repair_design some twenty minutes, and the timing-driven placer's trial repairs as much again. It is
# joined here instead, after global placement, by a two-level tree built by location: a buffer for
# each group of 32 flops, taken column by column, and one for each 24 of those.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {8 * $dbu}]

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Buffers of one level, each driving one group of the loads given, all fed from the source net
proc buffer_level {block source loads group_size master prefix} {
    set inputs {}
    for {set start 0} {$start < [llength $loads]} {incr start $group_size} {
        set group [lrange $loads $start [expr {$start + $group_size - 1}]]
        set index [expr {$start / $group_size}]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $source
        $buffer setLocation {*}[centre $group]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

set enables {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        set box [$inst getBBox]
        lappend enables [list [expr {[$box xMin] / $column_width}] [$box yMin] $iterm]
    }
}

# The port's own input buffer, where the placer added one, drives the tree
set source [[$block findBTerm scan_en] getNet]
foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set source [[$inst findITerm Y] getNet]
    }
}
set enables [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $enables]] { lindex $entry 2 }]

set leaves [buffer_level $block $source $enables 32 BUFx4_ASAP7_75t_L scan_enable_leaf]
buffer_level $block $source $leaves 24 BUFx12f_ASAP7_75t_L scan_enable_branch
puts "Scan enable tree: [llength $enables] flops under [llength $leaves] leaf buffers"

# scan_mode tree (flow/scan_mode_tree.tcl), built again at the tree step once the clock gates have moved
source [file join [file dirname [info script]] scan_mode_tree.tcl]
