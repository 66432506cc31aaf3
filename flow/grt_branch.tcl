# Hold margin between clock branches, for the hold repairs on the global route (flow/grt_post.tcl)
# On release 1.3 the clock pins came out earlier routed than on the global route, by amounts that
# differ from one branch of the tree to another: at FF the cbus station's and the ingress input gate's
# registers about 27 ps earlier, the queue slots' and the check gate's about 15 ps. A hold path from
# one branch to another lost up to 21.8 ps between the global route and the routed wires, and every
# path that missed hold once routed ran between two clock gates; paths whose two registers hang below
# the same gate, or both below no gate, lost at most 13.9 ps (record "Release 1.4", hold margin
# section). So a register that a hold path from another branch reaches within GRT_HOLD_MARGIN +
# GRT_BRANCH_HOLD_MARGIN ps takes GRT_BRANCH_HOLD_MARGIN ps more hold uncertainty on its clock pin
# while the hold repairs run, and loses it before the stage writes its constraints. A pin's
# uncertainty takes the place of its clock's (8 ps in the common constraints), so the pin gets the sum.
# The branch of a clock pin is its nearest clock gate up the tree, or the root.
# Paths from every input port take the same margin. An input delay counts from the register nearest the
# mean arrival, and sign-off picks that register again at each corner on the routed wires, while this
# stage counts from the one that the tree step picked with both corners loaded on placement estimates.
# On release 1.5 the routed register that sign-off picked at FF came 6.3 ps before the one that the ECO
# counted from, and eight input-port paths (drv_cpl_data, drv_cong_level) that this stage had repaired to
# its 15 ps missed hold at FF by up to 5.68 ps (record "Release 1.5"). The scan_en tree reaches scan
# flops in every branch: on release 1.4's routed database the flow's view, which leaves scan_en free,
# read -3.80 ps of hold at 14 of them.

proc grt_clock_branch {iterm} {
    for {set hops 0} {$hops < 100} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} { return root }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} { return root }
    }
    error "clock branch: no gate or root within 100 cells of [[$iterm getInst] getName]"
}
# The clock pin of the register that a path pin belongs to, as an OpenSTA pin, or "" for a port or a macro
proc grt_clock_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} { return "" }
    foreach candidate [get_pins -quiet -of_objects $cell] {
        if {[get_property $candidate lib_pin_name] eq "CLK"} { return $candidate }
    }
    return ""
}
# Called before every hold repair of the stage, since the repairs between them move hold slack (on trial
# B1 of record "Release 1.4", chosen once before the first repair, a path from the return gate to the
# skid gate read +31.2 ps then and +16.4 ps at the end, outside the margin). Registers chosen once keep
# the margin to the end of the stage.
set ::grt_branch_pins [dict create]
proc grt_branch_margin {margin} {
    set sdc [file join [file dirname $::env(FLOW_SDC)] common.sdc]
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $text -> base]} {
        error "branch hold margin: no hold uncertainty for all clocks in $sdc"
    }
    set window [expr {$::env(GRT_HOLD_MARGIN) + $margin}]
    set rows {}
    foreach path [find_timing_paths -path_delay min -slack_max $window -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        lappend rows [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    set new {}
    set branches [dict create]
    foreach row $rows {
        lassign $row start end
        set launch [grt_clock_pin $start]
        set capture [grt_clock_pin $end]
        if {$capture eq ""} continue
        set to [grt_clock_branch [sta::sta_to_db_pin $capture]]
        if {$launch ne ""} {
            set from [grt_clock_branch [sta::sta_to_db_pin $launch]]
            if {$from eq $to} continue
        } elseif {[llength [get_ports -quiet [get_full_name $start]]]} {
            set from "input ports"
        } else {
            continue
        }
        dict incr branches "$from -> $to"
        set name [get_full_name $capture]
        if {[dict exists $::grt_branch_pins $name]} continue
        dict set ::grt_branch_pins $name $capture
        lappend new $capture
    }
    puts "Branch hold margin: [llength $rows] hold endpoints within $window ps, [llength $new] more registers\
        reached from another clock branch or from an input port take [expr {$base + $margin}] ps of hold uncertainty\
        ([dict size $::grt_branch_pins] in all)"
    foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $branches] 0 39] {
        puts "  $count paths $pair"
    }
    if {[llength $new]} {
        set_clock_uncertainty -hold [expr {$base + $margin}] $new
    }
}
proc grt_branch_margin_end {} {
    set pins [dict values $::grt_branch_pins]
    puts "Hold with the branch margin on [llength $pins] clock pins:"
    report_worst_slack -min
    if {[llength $pins]} { unset_clock_uncertainty -hold $pins }
    puts "Branch hold margin taken off [llength $pins] clock pins"
}
