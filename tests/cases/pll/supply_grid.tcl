# Analog supply strap joined to the core grid

source tests/cases/pll/layout_copy.tcl

set supply $::env(PLL_TEST_SUPPLY)
set core [dict get {VDDA VDD VSSA VSS} $supply]
set net [$block findNet $supply]
set core_net [$block findNet $core]

# Find the analog strap on TopMetal2 and the nearest core stripe on the same layer
set strap ""
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
            set strap $box
        }
    }
}
if {$strap eq ""} {
    error "$supply has no TopMetal2 strap"
}
set stripe ""
foreach swire [$core_net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
            continue
        }
        set distance [expr {max(0, [$box xMin] - [$strap xMax]) + max(0, [$box yMin] - [$strap yMax])}]
        if {$stripe eq "" || $distance < $best} {
            set stripe $box
            set best $distance
        }
    }
}

# Draw a strap piece of the analog net from the strap into that stripe, as a mis-drawn extension
# would: north when the stripe lies above the strap, else east along the stripe
if {[$stripe yMin] >= [$strap yMax]} {
    set piece [list [$strap xMin] [$strap yMax] [$strap xMax] [$stripe yMax]]
} else {
    set piece [list [$strap xMax] [$stripe yMin] [expr {[$stripe xMin] + [dbu 2.0]}] [$stripe yMax]]
}
set layer [$tech findLayer TopMetal2]
set added [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $added $layer {*}$piece STRIPE
puts [format "drew %s on TopMetal2 (%.2f %.2f) (%.2f %.2f) um into the %s stripe at y = %.2f um" $supply \
    {*}[lmap value $piece {microns $value}] $core [microns [$stripe yMin]]]

write_copy
