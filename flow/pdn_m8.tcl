# Horizontal M8 straps, drawn after pdngen, which builds none (PDN-0179: it makes no rail stack through an
# M8 strap). Each strap lies over a row rail of its own net, across the core, and joins every M9 strap of
# its net through the M8 pad of the rail's stack beneath it; the rails of the other net, 0.27 um either
# side, keep their stacks, whose M8 pads stand 0.05 um clear of the strap's edge (M8 spacing 0.04 um).
# They tie the M9 straps together, so that a strap that no bump lands on draws from its neighbours over
# M8 rather than over the 18 nm rails. A strap whose path would come within spacing of a shape of the
# other net on M8 (the macros' M4 to M9 stacks) moves to the next rail of its net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m8 [$tech findLayer M8]
set width [expr {round($::env(M8_STRAP_WIDTH) * $dbu)}]
set pitch [expr {round($::env(M8_STRAP_PITCH) * $dbu)}]
set clearance [expr {round(0.045 * $dbu)}]

# Rails of each net by their middle, and the net's shapes on M8 by their extent in y
proc on_m8 {shape layer} {
    if {![$shape isVia]} { return [expr {[$shape getTechLayer] eq $layer}] }
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
    return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
}
foreach net_name {VDD VSS} {
    set rails {}
    set shapes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
                lappend rails [expr {([$shape yMin] + [$shape yMax]) / 2}]
            } elseif {[on_m8 $shape $m8]} {
                lappend shapes [list [$shape yMin] [$shape yMax]]
            }
        }
    }
    dict set rails_of $net_name [lsort -unique -integer $rails]
    dict set m8_of $net_name $shapes
}
foreach net_name {VDD VSS} other {VSS VDD} {
    if {![llength [dict get $rails_of $net_name]]} { error "pdn_m8: no M2 rails of $net_name" }
}

# Straps alternate between the nets every half pitch. Each takes the rail of its net nearest its place
# whose strap would stay clear of the other net's M8 shapes.
proc clear {y half shapes clearance} {
    foreach extent $shapes {
        lassign $extent low high
        if {$high + $clearance > $y - $half && $low - $clearance < $y + $half} { return 0 }
    }
    return 1
}
set half [expr {$width / 2}]
set counts {VDD 0 VSS 0}
set moved 0
set index 0
for {set place [expr {[$core yMin] + $pitch / 4}]} {$place < [$core yMax]} {incr place [expr {$pitch / 2}]} {
    set net_name [expr {$index % 2 ? "VSS" : "VDD"}]
    set other [expr {$index % 2 ? "VDD" : "VSS"}]
    incr index
    set rails [lsort -integer -index 0 [lmap rail [dict get $rails_of $net_name] {
        list [expr {abs($rail - $place)}] $rail
    }]]
    set chosen ""
    foreach entry [lrange $rails 0 2] {
        set y [lindex $entry 1]
        if {$y - $half < [$core yMin] || $y + $half > [$core yMax]} continue
        if {[clear $y $half [dict get $m8_of $other] $clearance]} { set chosen $y; break }
    }
    if {$chosen eq ""} {
        puts "pdn_m8: no clear rail of $net_name near [expr {$place / double($dbu)}] um"
        continue
    }
    if {$chosen ne [lindex $rails 0 1]} { incr moved }
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m8 [$core xMin] [expr {$chosen - $half}] [$core xMax] [expr {$chosen + $half}] STRIPE
    dict incr counts $net_name
    dict lappend m8_of $net_name [list [expr {$chosen - $half}] [expr {$chosen + $half}]]
}
puts [format "M8 straps: %d VDD, %d VSS, %.2f um wide, %d moved to a further rail" \
    [dict get $counts VDD] [dict get $counts VSS] [expr {$width / double($dbu)}] $moved]
if {[dict get $counts VDD] == 0 || [dict get $counts VSS] == 0} { error "pdn_m8: no M8 strap of a net" }
