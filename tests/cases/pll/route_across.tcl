# Signal wire across the PLL below TopMetal2

source tests/cases/pll/layout_copy.tcl

set net_name [expr {[info exists ::env(PLL_TEST_NET)] ? $::env(PLL_TEST_NET) : "scan_mode"}]
set layer_name [expr {[info exists ::env(PLL_TEST_LAYER)] ? $::env(PLL_TEST_LAYER) : "Metal3"}]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $net_name"
}

# Append a wire from west of the body to east of the keep-out, at mid height of the body
set layer [$tech findLayer $layer_name]
set y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
set x1 [expr {[$pll_box xMin] + [dbu 5.0]}]
set x2 [expr {[$pll_box xMax] + [dbu $PLL_KEEPOUT] + [dbu 25.0]}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x1 $y
$encoder addPoint $x2 $y
$encoder end
puts [format "added a %s wire of %s from x = %.2f to %.2f um at y = %.2f um" $layer_name $net_name \
    [microns $x1] [microns $x2] [microns $y]]

write_copy
