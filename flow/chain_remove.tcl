# Repair buffer trees that take a failing path the long way round, taken out so that the next repair
# buffers their nets afresh
# On the fourth pass the worst setup path (drive 14's score_keep[5] to drive 15's commit_q) ran through a
# chain of repair buffers that the tree step's repairs had built one on another: from the driver at
# x = 410 um out to a far load at x = 114 um and back to its neighbour at x = 507 um. The repairs after
# global routing resized along the chain but never rebuilt it. A tree is taken out when a load that a
# failing path reaches through it lies along the chain at least CHAIN_DETOUR_MIN um (200) and
# CHAIN_DETOUR_RATIO (3) times further than straight from the driver. The trees found so far ran 620 to
# 822 um for loads 0.8 to 1.4 um from their drivers; an ordinary fanout tree of 24 to 35 buffers ran 98
# to 108 um for 30 to 40 um, under both bars. remove_buffers with an empty list strips every buffer, the
# clock tree's too, so it is called only with names.
#
# chain_remove slack_limit ?remove? ?scope?: trees on setup paths with slack below slack_limit (ps) at
# the slow corner, or with scope "all" every such tree whatever its slack, reported and, unless remove
# is 0, taken out. Every tree found so far hung a register's own load on the far end of the wire from a
# scan chain's last flop to its scan-out buffer at the west edge; on the release flow's global route one
# that had not been on a failing path at the tree step (chain 13's, 762 um for a load 1.0 um away)
# carried the worst path. Taken out inside an incremental global route,
# 59 buffers stopped the router with GRT-0703, so after global routing the trees are only reported.
proc chain_remove {slack_limit {remove 1} {scope paths}} {
    set block [ord::get_db_block]
    set detour_min [expr {[info exists ::env(CHAIN_DETOUR_MIN)] ? $::env(CHAIN_DETOUR_MIN) : 200.0}]
    set detour_ratio [expr {[info exists ::env(CHAIN_DETOUR_RATIO)] ? $::env(CHAIN_DETOUR_RATIO) : 3.0}]
    set dbu [$block getDbUnitsPerMicron]

    # A repair buffer: a buffer or hold buffer outside the clock tree
    proc ::chain_is_buffer {inst} {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} { return 0 }
        if {[string match clkbuf* [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} { return 0 }
        return 1
    }
    proc ::chain_center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    proc ::chain_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getInst] }
        }
        return ""
    }

    # The loads to check: the input pins of non-buffer cells on failing setup paths, or, with scope
    # "all", every input pin of a non-buffer cell whose net a repair buffer drives
    set loads {}
    set failing {}
    if {$scope eq "all"} {
        foreach inst [$block getInsts] {
            if {![chain_is_buffer $inst]} continue
            set net [[$inst findITerm Y] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![chain_is_buffer [$iterm getInst]]} { lappend loads $iterm }
            }
        }
    } else {
        set failing [find_timing_paths -path_delay max -corner WC -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $slack_limit]
        foreach path $failing {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "input"} continue
                set cells [get_cells -quiet -of_objects $pin]
                if {![llength $cells]} continue
                set load [sta::sta_to_db_inst $cells]
                if {[chain_is_buffer $load]} continue
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net]} continue
                set net [sta::sta_to_db_net $net]
                set driver [chain_driver $net]
                if {$driver eq "" || ![chain_is_buffer $driver]} continue
                lappend loads [$load findITerm [get_property $pin lib_pin_name]]
            }
        }
    }

    set roots {}
    set checked 0
    foreach iterm $loads {
        set load [$iterm getInst]
        set driver [chain_driver [$iterm getNet]]
        # Up the chain to the net's first driver that is not a repair buffer, summing the steps
        incr checked
        set along 0
        lassign [chain_center $load] x y
        set inst $driver
        set port 0
        while {1} {
            lassign [chain_center $inst] bx by
            set along [expr {$along + abs($bx - $x) + abs($by - $y)}]
            set x $bx
            set y $by
            set in_net [[$inst findITerm A] getNet]
            if {[llength [$in_net getBTerms]]} { set port 1 }
            set up [chain_driver $in_net]
            if {$up eq "" || ![chain_is_buffer $up]} break
            set inst $up
        }
        if {$up eq "" || $port} continue
        lassign [chain_center $up] rx ry
        lassign [chain_center $load] lx ly
        set along [expr {$along + abs($rx - $x) + abs($ry - $y)}]
        set direct [expr {abs($rx - $lx) + abs($ry - $ly)}]
        if {$along - $direct >= $detour_min * $dbu && $along >= $detour_ratio * $direct} {
            dict set roots [$in_net getName] [list [$up getName] [$load getName] \
                [expr {double($along) / $dbu}] [expr {double($direct) / $dbu}]]
        }
    }

    # Every repair buffer of each marked tree, down from its root net
    set names {}
    dict for {root info} $roots {
        lassign $info driver load along direct
        set nets [list [$block findNet $root]]
        set count 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [chain_is_buffer $inst] && [lsearch -exact $names [$inst getName]] < 0} {
                    if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} continue
                    lappend names [$inst getName]
                    lappend nets [[$inst findITerm Y] getNet]
                    incr count
                }
            }
        }
        puts [format "Detour tree from %s: load %s %.1f um along the buffers, %.1f um straight; %d buffers" \
            $driver $load $along $direct $count]
    }
    puts [format "Detour trees: %d (%s; %d buffered loads checked), %d buffers%s" [dict size $roots] \
        [expr {$scope eq "all" ? "every buffered net" : "[llength $failing] failing paths"}] $checked \
        [llength $names] [expr {$remove ? " to remove" : ", left in"}]]
    if {$remove && [llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
