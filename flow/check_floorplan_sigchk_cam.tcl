# Partition floorplan targets

# Utilization over the core less the memories and their halos, which the cut rows leave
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
set utilization [expr {100.0 * $cell_area / $row_area}]
check utilization [expr {$utilization <= [dict get $target utilization_max]}] \
    [format "utilization %.1f%% (at most %.1f%%)" $utilization [dict get $target utilization_max]]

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
