# Top floorplan: partitions, memories, PLL and pins

# Place one macro with its lower-left corner at x y, fixed
proc put_macro {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %s %s at (%.2f %.2f) (%.2f %.2f)" [$inst getName] $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Set the partitions abreast under the north margin
set x $PARTITION_X0
foreach name $PARTITIONS {
    set inst [find_macro $name]
    set master [$inst getMaster]
    set y [expr {[microns [$die yMax]] - $NORTH_MARGIN - [microns [$master getHeight]]}]
    put_macro $inst $x $y R0
    set x [expr {$x + [microns [$master getWidth]] + $PARTITION_CHANNEL}]
}

# Keep cells out of the channels and side margins beside the partitions, whose nets could only
# leave them along the channel
set first [[find_macro [lindex $PARTITIONS 0]] getBBox]
odb::dbBlockage_create $block [$core xMin] [$first yMin] [$core xMax] [$first yMax]

# Put the last tone curve memory against the east end of the south edge
set inst [find_macro $LUT_EAST]
set x [expr {round(([microns [$die xMax]] - $EAST_MARGIN - [microns [[$inst getMaster] getWidth]]) / 0.48) * 0.48}]
put_macro $inst $x [microns [$die yMin]] $LUT_ORIENTATION

# Line up the shared memories west of it
foreach name [lreverse $SHARED_MEMORIES] {
    set inst [find_macro $name]
    set x [expr {round(($x - $MEMORY_GAP - [microns [[$inst getMaster] getWidth]]) / 0.48) * 0.48}]
    put_macro $inst $x [microns [$die yMin]] $LUT_ORIENTATION
}
set shared_west $x

# Centre the other tone curve memories under their partitions, clear of the shared memories
foreach {name partition} $LUT_MEMORIES {
    if {$name eq $LUT_EAST} {
        continue
    }
    set inst [find_macro $name]
    set above [[find_macro $partition] getBBox]
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {round(([microns [$above xMin]] + [microns [$above xMax]] - $width) / 2.0 / 0.48) * 0.48}]
    if {$x + $width + $MEMORY_GAP > $shared_west} {
        error "$name at $x um runs into the shared memories at $shared_west um"
    }
    put_macro $inst $x [microns [$die yMin]] $LUT_ORIENTATION
}

# Put the PLL in the south-west corner of the core, against the south edge
set pll [find_macro $PLL]
put_macro $pll [microns [$core xMin]] [microns [$die yMin]] R0
set pll_box [$pll getBBox]
set keepout [odb::Rect]
$keepout init [$pll_box xMin] [$pll_box yMin] \
    [expr {[$pll_box xMax] + [dbu $PLL_KEEPOUT]}] [expr {[$pll_box yMax] + [dbu $PLL_KEEPOUT]}]

# Cut the rows under the macros, the memories' halos and the PLL keep-out
cut_rows
foreach name [concat [dict keys $LUT_MEMORIES] $SHARED_MEMORIES] {
    set box [[find_macro $name] getBBox]
    create_blockage -region [list [microns [expr {[$box xMin] - [dbu $MEMORY_HALO]}]] [microns [$box yMin]] \
        [microns [expr {[$box xMax] + [dbu $MEMORY_HALO]}]] [microns [expr {[$box yMax] + [dbu $MEMORY_HALO]}]]]
}
create_blockage -region [list [microns [$keepout xMin]] [microns [$keepout yMin]] [microns [$keepout xMax]] [microns [$keepout yMax]]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$keepout yMax] && [$box xMin] < [$keepout xMax]} {
        set site [$row getSite]
        set first [expr {int(ceil(double([$keepout xMax] - [$box xMin]) / [$site getWidth]))}]
        set sites [expr {[$row getSiteCount] - $first}]
        set origin [expr {[$box xMin] + $first * [$site getWidth]}]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $origin [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
        }
    }
}

# Keep every route below TopMetal2 off the PLL and its keep-out, but for a Metal2 lane down to each signal pin
set lanes {}
foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$mterm getBBox]
    set centre [expr {[$pll_box xMin] + ([$pin xMin] + [$pin xMax]) / 2}]
    lappend lanes [list [expr {$centre - [dbu $PLL_PIN_GAP]}] [expr {$centre + [dbu $PLL_PIN_GAP]}]]
}
set lanes [lsort -integer -index 0 $lanes]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$layer ne "Metal2"} {
        odb::dbObstruction_create $block $tech_layer [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
        continue
    }
    odb::dbObstruction_create $block $tech_layer [$pll_box xMax] [$keepout yMin] [$keepout xMax] [$keepout yMax]
    odb::dbObstruction_create $block $tech_layer [$keepout xMin] [$keepout yMin] [$pll_box xMax] [$pll_box yMax]
    set x [$keepout xMin]
    foreach lane $lanes {
        if {[lindex $lane 0] > $x} {
            odb::dbObstruction_create $block $tech_layer $x [$pll_box yMax] [lindex $lane 0] [$keepout yMax]
        }
        set x [lindex $lane 1]
    }
    odb::dbObstruction_create $block $tech_layer $x [$pll_box yMax] [$pll_box xMax] [$keepout yMax]
}

# Place each camera's taps over its partition's tap pins
foreach bterm [$block getBTerms] {
    if {![regexp {^cam([0-9])_} [$bterm getName]]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "port [$bterm getName] reaches no partition pin"
    }
    set box [$target getBBox]
    place_pin -pin_name [$bterm getName] -layer $IO_PLACER_V -force_to_die_boundary \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$die yMax]]]
}
set middle [expr {[microns [$die xMax]] / 2.0}]
place_pin_row $PINS_NORTH_MIDDLE north [expr {$middle - 10}] [expr {$middle + 10}] $PINS_NORTH_PITCH

# Place the AHB-Lite, fault, clock and reset pins on the east edge
place_pin_row $PINS_EAST east {*}$PINS_EAST_SPAN

# Place the reference clock beside the PLL and each partition's scan ports under its column
set x [expr {[microns [$keepout xMax]] + 10}]
place_pin_row $PINS_SOUTH_PLL south $x [expr {$x + 10}]
set chain 0
foreach name $PARTITIONS {
    set ports {}
    set xs {}
    for {set k 0} {$k < $SCAN_PARTITION_CHAINS} {incr k} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
        incr chain
    }
    foreach iterm [[find_macro $name] getITerms] {
        if {[string match scan_* [[$iterm getMTerm] getName]]} {
            lappend xs [microns [[$iterm getBBox] xMin]]
        }
    }
    place_pin_row $ports south [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Place the test clock, modes and the top's own chains in the gap west of the shared memories
set ports $PINS_SOUTH_TEST
foreach {clock count} $SCAN_CHAINS {
    for {set k 0} {$k < $count} {incr k} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
        incr chain
    }
}
set west [[find_macro [lindex $LUT_MEMORIES end-3]] getBBox]
set east [[find_macro [lindex $SHARED_MEMORIES 0]] getBBox]
place_pin_row $ports south [expr {[microns [$west xMax]] + 10}] [expr {[microns [$east xMin]] - 10}]

# Fence the fault output registers and the OR trees ahead of them between the last tone curve
# memory and the east edge, beside their pins. Their outputs are due 4.36 ns after the checker
# clock's edge at the PLL, and the tree reaches them after about 3.3 ns, so the way to the pins
# must stay short.
set ys {}
foreach name $FAULT_PINS {
    foreach bterm [$block getBTerms] {
        if {[string match $name [$bterm getName]]} {
            lappend ys [[$bterm getBBox] yMax]
        }
    }
}
if {![llength $ys]} {
    error "no port matches $FAULT_PINS"
}
set east_memory [[find_macro $LUT_EAST] getBBox]
set region [odb::dbRegion_create $block fault_out]
odb::dbBox_create $region [expr {[$east_memory xMax] + [dbu $MEMORY_HALO]}] [$core yMin] \
    [$core xMax] [expr {[tcl::mathfunc::max {*}$ys] + [dbu $FAULT_FENCE_REACH]}]
$region setRegionType INCLUSIVE
odb::dbGroup_create $region fault_out
fence_cells fault_out $FAULT_OUT_CELLS
fence_cones fault_out
fence_port_cones fault_out $FAULT_PINS
