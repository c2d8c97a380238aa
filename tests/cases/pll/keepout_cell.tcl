# Cell moved into the PLL keep-out

source tests/cases/pll/layout_copy.tcl

# Find the standard cell nearest the keep-out
set corner_x [expr {[$pll_box xMax] + [dbu $PLL_KEEPOUT]}]
set corner_y [expr {[$pll_box yMax] + [dbu $PLL_KEEPOUT]}]
set nearest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {max(0, [$box xMin] - $corner_x) + max(0, [$box yMin] - $corner_y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}

# Move it 5 um inside the keep-out's north-east corner
set box [$nearest getBBox]
set x [expr {$corner_x - [dbu 5.0] - ([$box xMax] - [$box xMin])}]
set y [expr {$corner_y - [dbu 5.0] - ([$box yMax] - [$box yMin])}]
puts [format "moving %s (%s) from (%.2f %.2f) to (%.2f %.2f) um" [$nearest getName] [[$nearest getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns $x] [microns $y]]
$nearest setLocation $x $y

write_copy
