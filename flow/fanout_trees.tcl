# Buffer trees on high-fanout nets

# Split {iterm x y} entries into full groups of at most size, across the longer side each time
proc split_loads {loads size} {
    set count [llength $loads]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [split_loads [lrange $sorted $first end] $size]]
}

# Return the input pins on a net with their centres
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_centre $iterm] x y
            lappend loads [list $iterm $x $y]
        }
    }
    return $loads
}

# Build a tree of buffers under a net, level by level from the loads up, until its driver sees
# at most FANOUT_TREE_SIZE loads. Each group of nearby loads gets a buffer at its centre.
proc build_fanout_tree {net buffer} {
    global FANOUT_TREE_SIZE
    set name [$net getName]
    set stem [regsub -all {[^A-Za-z0-9_]} $name _]_tree
    set added 0
    while {[llength [set loads [net_loads $net]]] > $FANOUT_TREE_SIZE} {
        foreach group [split_loads $loads $FANOUT_TREE_SIZE] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            set pins [lmap load $group {timing_pin [lindex $load 0]}]
            insert_buffer -buffer_cell $buffer -load_pins $pins \
                -location [list [microns $x] [microns $y]] -buffer_name $stem -net_name $stem
            incr added
        }
    }
    puts "net $name: $added buffers in its tree"
}

# Split a tie net into groups of nearby loads, each with a tie cell of its own at its centre. A
# constant has no edge for the timer, so repair would leave a buffer tree under a tie with
# whatever slew its long wires give, which sign-off still measures.
proc split_tie_net {net} {
    global FANOUT_TREE_SIZE
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set master [[$driver getInst] getMaster]
    set output [[$driver getMTerm] getName]
    set stem [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tie
    set count 0
    foreach group [split_loads [net_loads $net] $FANOUT_TREE_SIZE] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set tie [odb::dbInst_create $block $master ${stem}_[incr count]]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block ${stem}_[set count]_net]
        [$tie findITerm $output] connect $group_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $group_net
        }
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    puts "net $stem: $count tie cells"
}

# Keep the tie nets out of the buffering of timing-driven placement, for split_tie_net
proc hold_tie_nets {} {
    set ::held_tie_nets {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
            set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
            lappend ::held_tie_nets $net
        }
    }
}

# Free the tie nets again once placement is done
proc release_tie_nets {} {
    foreach net $::held_tie_nets {
        unset_dont_touch [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
    }
    set ::held_tie_nets {}
}

# Give a tree to every net that is no clock and has more loads than FANOUT_TREE_MIN, such as the
# synchronized resets and scan_en, which repair would otherwise buffer as one long chain. A tie
# net, such as the reset pins of registers without a reset, is split among tie cells instead.
proc build_fanout_trees {} {
    global FANOUT_TREE_MIN FANOUT_TREE_BUFFER
    set ties {}
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $FANOUT_TREE_MIN} {
            continue
        }
        set load [lindex [net_loads $net] 0 0]
        if {$load eq "" || [sta::is_clock [timing_pin $load]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
            lappend ties $net
        } else {
            lappend nets $net
        }
    }
    foreach net $ties {
        split_tie_net $net
    }
    foreach net $nets {
        build_fanout_tree $net $FANOUT_TREE_BUFFER
    }
}
