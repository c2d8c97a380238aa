# Scan chains by location

set block [ord::get_db_block]

# Return the net on a port, making one if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with the tie cells and buffers that drive only it
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set driver [[lindex $iterms 0] getInst]
        if {[regexp {tie|buf} [[$driver getMaster] getName]]} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            foreach input $inputs {
                remove_dead_net $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Hand an output port from the constant that the RTL gives it to a new driver net
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_net $old
    }
    $bterm connect $net
}

# Order flops as a snake over an even number of strips, so that a chain starts and ends in the south
proc snake_order {flops strip_width} {
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set points [lsort -integer -index 1 $points]
    set west [lindex $points 0 1]
    set span [expr {max(1, [lindex $points end 1] - $west + 1)}]
    set strips [expr {max(2, 2 * round($span / (2.0 * [dbu $strip_width])))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach point $points {
            if {($strip * $span) / $strips <= [lindex $point 1] - $west && [lindex $point 1] - $west < (($strip + 1) * $span) / $strips} {
                lappend members $point
            }
        }
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach point [lsort -integer $direction -index 2 $members] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# Split each clock's scan flops into bands by x and stitch each band as one chain
set chain $SCAN_FIRST_CHAIN
set stitched {}
foreach {clock count} $SCAN_CHAINS {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        error "clock $clock has no scan flops"
    }
    set flops [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $flops]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set order [snake_order [lrange $flops $first $last] $SCAN_STRIP_WIDTH]

        # Keep a synchronizer's first stage away from the chain's end
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $SYNC_FIRST_STAGE [[lindex $order $end] getName]]} {
            incr end -1
        }
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]

        set net [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                [$inst findITerm Q] connect $net
            }
            lappend stitched [$inst getName]
        }
        drive_port "scan_out\[$chain\]" $net
        puts "chain $chain on $clock: [llength $order] flops"
        incr chain
    }
}

# Every scan flop must be on exactly one chain
set missing 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
        puts "scan flop [$inst getName] is on no chain"
        incr missing
    }
}
if {$missing > 0 || [llength $stitched] != [llength [lsort -unique $stitched]]} {
    error "scan stitching left $missing flops out or took one twice"
}
