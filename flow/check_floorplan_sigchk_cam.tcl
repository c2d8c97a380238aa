# Partition floorplan targets

# Utilization: standard cells without fill and decap, over the rows and over the core less the
# memories and their halos. The higher figure is judged, so that rows left under a halo or cut
# beyond it cannot lower it.
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}

# Cover the core less the haloed memories on a grid of their edges
set rects {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend rects [list \
        [expr {max([$box xMin] - [dbu $MACRO_HALO_X], [$core xMin])}] [expr {max([$box yMin] - [dbu $MACRO_HALO_Y], [$core yMin])}] \
        [expr {min([$box xMax] + [dbu $MACRO_HALO_X], [$core xMax])}] [expr {min([$box yMax] + [dbu $MACRO_HALO_Y], [$core yMax])}]]
}
set xs [lsort -integer -unique [concat [$core xMin] [$core xMax] {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
set ys [lsort -integer -unique [concat [$core yMin] [$core yMax] {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
set free_area 0
foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
        set covered 0
        foreach rect $rects {
            lassign $rect a1 b1 a2 b2
            if {$a1 <= $x1 && $x2 <= $a2 && $b1 <= $y1 && $y2 <= $b2} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            set free_area [expr {$free_area + ($x2 - $x1) * double($y2 - $y1)}]
        }
    }
}
set by_rows [expr {100.0 * $cell_area / $row_area}]
set by_core [expr {100.0 * $cell_area / $free_area}]
set utilization [expr {max($by_rows, $by_core)}]
check utilization [expr {$utilization <= [dict get $target utilization_max]}] \
    [format "utilization %.1f%% (%.1f%% of %.4f mm2 of rows, %.1f%% of %.4f mm2 of core less haloed memories, at most %.1f%%)" \
        $utilization $by_rows [expr {$row_area / 1e6 / [dbu 1] / [dbu 1]}] $by_core [expr {$free_area / 1e6 / [dbu 1] / [dbu 1]}] \
        [dict get $target utilization_max]]

# Hold the routed partition, with its tree and repair buffers, to the specification's 62% from
# below too, so that the outline is no larger than its cells need
if {$choice ni {placed cts}} {
    set least [dict get $target utilization_routed_min]
    check utilization [expr {$utilization >= $least}] [format "routed utilization %.1f%% (at least %.1f%%)" $utilization $least]
}

# Memory stack: flush west, raw_mem0 on the south edge, out_mem back to back on raw_mem1
set raw_mem0 [[find_macro u_raw_mem0] getBBox]
set raw_mem1 [[find_macro u_raw_mem1] getBBox]
set out_mem [[find_macro u_out_mem] getBBox]
foreach box [list $raw_mem0 $raw_mem1 $out_mem] {
    check stack [expr {[$box xMin] == [$die xMin]}] "memory at [box_text $box] is flush with the west edge"
}
check stack [expr {[$raw_mem0 yMin] == [$die yMin]}] "u_raw_mem0 sits on the south edge"
check stack [expr {[$out_mem yMin] == [$raw_mem1 yMax]}] "u_out_mem sits back to back on u_raw_mem1"
set channel [microns [expr {[$raw_mem1 yMin] - [$raw_mem0 yMax]}]]
check stack [expr {$channel >= [dict get $target channel_min]}] "channel between the raw memories is $channel um"

# Column beside the stack, behind an empty halo
set column [microns [expr {[$die xMax] - [$out_mem xMax]}]]
check column [expr {$column >= [dict get $target column_min] + [dict get $target halo_east]}] "column beside the stack is $column um wide with its halo"
set intruders {}
foreach box [list $raw_mem0 $raw_mem1 $out_mem] {
    set halo [odb::Rect]
    $halo init [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu [dict get $target halo_east]]}] [$box yMax]
    lappend intruders {*}[cells_in $halo]
}
check column [expr {[llength $intruders] == 0}] "halo east of the stack holds no cell ([llength $intruders])"

# Scan chains of the settings
check scan_chains [expr {[list {*}$SCAN_CHAINS] eq [list {*}[dict get $target chains]]}] "settings give the scan chains [list {*}$SCAN_CHAINS] (target [dict get $target chains])"
