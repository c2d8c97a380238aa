# Top floorplan targets

# Outline
set area [expr {[microns [$die dx]] * [microns [$die dy]]}]
check outline [expr {$area <= [dict get $target die_area_max]}] [format "die of %.0f um2 (at most %.0f)" $area [dict get $target die_area_max]]

# Partitions abreast from the west, under the north margin, with narrow channels
set previous ""
foreach name [dict get $target partitions] {
    set box [[find_macro $name] getBBox]
    set margin [microns [expr {[$die yMax] - [$box yMax]}]]
    check partitions [expr {abs($margin - [dict get $target north_margin]) < 0.01}] "$name leaves a north margin of $margin um"
    if {$previous eq ""} {
        set x0 [microns [expr {[$box xMin] - [$die xMin]}]]
        check partitions [expr {abs($x0 - [dict get $target partition_x0]) < 0.01}] "$name starts $x0 um from the west edge"
    } else {
        set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
        set level_ok [expr {[$box yMin] == [$previous yMin]}]
        check partitions [expr {$level_ok && $channel >= 0 && $channel <= [dict get $target channel_max]}] "$name is abreast with a channel of $channel um"
    }
    set previous $box
}

# Each tone curve memory under its own partition
foreach index {0 1 2 3} {
    set memory [[find_macro u_lut_mem$index] getBBox]
    set partition [[find_macro u_cam$index] getBBox]
    set centre [expr {([$memory xMin] + [$memory xMax]) / 2}]
    check memories [expr {$centre >= [$partition xMin] && $centre <= [$partition xMax] && [$memory yMax] <= [$partition yMin]}] \
        "u_lut_mem$index at [box_text $memory] lies under u_cam$index"
}

# Memories on the south edge in the settled order, apart by their halos, the last against the east end
set previous ""
foreach name [dict get $target south_row] {
    set box [[find_macro $name] getBBox]
    check memories [expr {[$box yMin] == [$die yMin]}] "$name sits on the south edge"
    if {$previous ne ""} {
        set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
        check memories [expr {$gap >= [dict get $target south_row_gap_min]}] "$name lies $gap um east of the memory before it"
    }
    set previous $box
}
set margin [microns [expr {[$die xMax] - [$previous xMax]}]]
check memories [expr {$margin <= [dict get $target east_margin_max]}] "[lindex [dict get $target south_row] end] ends $margin um from the east edge"

# PLL in the south-west corner, its keep-out free of cells and closed to routes below TopMetal2
set pll [[find_macro [dict get $target pll]] getBBox]
check pll [expr {[$pll yMin] == [$die yMin] && [$pll xMin] <= [$core xMin]}] "PLL at [box_text $pll] sits in the south-west corner"
set keepout [odb::Rect]
$keepout init [$pll xMin] [$pll yMin] [expr {[$pll xMax] + [dbu [dict get $target pll_keepout]]}] [expr {[$pll yMax] + [dbu [dict get $target pll_keepout]]}]
set intruders [cells_in $keepout]
check pll [expr {[llength $intruders] == 0}] "PLL keep-out holds no cell[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set blocked 1
    }
}
check pll $blocked "a placement blockage covers the PLL keep-out"
foreach layer {Metal1 Metal3 Metal4 Metal5 TopMetal1} {
    set closed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
                && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            set closed 1
        }
    }
    check pll $closed "routes on $layer are blocked over the PLL and its keep-out"
}

# Taps of camera N over partition N
set strays {}
foreach bterm [$block getBTerms] {
    if {[regexp {^cam([0-9])_} [$bterm getName] -> index]} {
        set partition [[find_macro u_cam$index] getBBox]
        set box [$bterm getBBox]
        if {[$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax]} {
            lappend strays [$bterm getName]
        }
    }
}
check pins [expr {[llength $strays] == 0}] "every tap pin sits over its partition[expr {[llength $strays] ? ": [lrange $strays 0 4]" : ""}]"

# Scan chains passed through to the partitions
for {set chain 0} {$chain < [dict get $target chain_first]} {incr chain} {
    set found [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set partition [expr {$chain / [dict get $target partition_chains]}]
    set port [expr {$chain % [dict get $target partition_chains]}]
    check scan_chains [expr {$found eq [list "block u_cam$partition/scan_in\[$port\]"]}] "scan_in\[$chain\] reaches $found"
}
check scan_chains [expr {[list {*}$SCAN_CHAINS] eq [list {*}[dict get $target chains]]}] "settings give the top's scan chains [list {*}$SCAN_CHAINS]"
