# scan_mode reaches every clock gate's test enable and the reset bypasses. The flow holds it by case
# analysis, so repair_design leaves its nets alone, and the tree is sized here. Leaves cover at most
# SCAN_MODE_LEAF_LOADS loads within SCAN_MODE_LEAF_WIDTH um of x: in release 1.1, 16 loads along 119 um
# on one BUFx4 read 343.4 ps at SS routed, against the limit of 320. The tree step moves clock gates by
# up to 100 um, so it builds the tree again from its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [[$block findBTerm scan_mode] getNet]

proc scan_mode_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A tree built before: its loads back on the source net, its buffers and nets removed
set old_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_mode_(leaf|chain)_[0-9]+$} [$inst getName]]} { lappend old_buffers $inst }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^scan_mode_(leaf|chain)_[0-9]+$} [$load getName]]} continue
        $iterm disconnect
        $iterm connect $source
    }
}
foreach inst $old_buffers {
    set nets [list [[$inst findITerm Y] getNet] [[$inst findITerm A] getNet]]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne $source && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
}
set leaf_width [expr {$::env(SCAN_MODE_LEAF_WIDTH) * $dbu}]
set leaf_loads $::env(SCAN_MODE_LEAF_LOADS)
set windows [dict create]
foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    dict lappend windows [expr {[$box xMin] / $leaf_width}] [list [$box yMin] $iterm]
}

# Each window's loads from south to north, cut into groups of equal size
set groups {}
foreach window [lsort -integer [dict keys $windows]] {
    set loads [lmap entry [lsort -integer -index 0 [dict get $windows $window]] { lindex $entry 1 }]
    set count [expr {([llength $loads] + $leaf_loads - 1) / $leaf_loads}]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $loads] / $count}]
        set last [expr {($index + 1) * [llength $loads] / $count - 1}]
        lappend groups [lrange $loads $first $last]
    }
}

set leaves {}
set index 0
foreach group $groups {
    set net [odb::dbNet_create $block scan_mode_leaf_net_$index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_mode_leaf_$index]
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    $buffer setLocation {*}[scan_mode_centre $group]
    $buffer setPlacementStatus PLACED
    lappend leaves [$buffer findITerm A]
    incr index
}

# The port is at the west end of the strip. Fed from it on one net, the leaves' inputs had slews up to
# 1.7 ns at a routed pass, so the leaves hang on a chain of repeaters, one for each SCAN_MODE_CHAIN_STEP
# um of the strip.
set chain_step [expr {$::env(SCAN_MODE_CHAIN_STEP) * $dbu}]
set steps [dict create]
foreach iterm $leaves {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend steps [expr {$x / $chain_step}] $iterm
}
set previous $source
set repeaters 0
foreach step [lsort -integer [dict keys $steps]] {
    set group [dict get $steps $step]
    set net [odb::dbNet_create $block scan_mode_chain_net_$repeaters]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_mode_chain_$repeaters]
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
    [$repeater findITerm Y] connect $net
    [$repeater findITerm A] connect $previous
    $repeater setLocation {*}[scan_mode_centre $group]
    $repeater setPlacementStatus PLACED
    set previous $net
    incr repeaters
}
puts "Scan mode tree: [llength [join $groups]] loads under [llength $leaves] leaf buffers on a chain of $repeaters repeaters"
