# PLL supply straps

# Draw VDDA and VSSA as TopMetal2 straps from the south edge over the PLL body to its TopMetal1 pins
set pll [find_macro $PLL]
set tech [ord::get_db_tech]
set strap_layer [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set via_pitch [dbu 2.86]
foreach {name kind} {VDDA POWER VSSA GROUND} {
    set net [$block findNet $name]
    $net setSpecial
    $net setSigType $kind
    set pin [[$pll findITerm $name] getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x1 [expr {$centre - [dbu $PDN_PLL_STRAP_WIDTH] / 2}]
    set x2 [expr {$centre + [dbu $PDN_PLL_STRAP_WIDTH] / 2}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $strap_layer $x1 [$die yMin] $x2 [$pin yMax] STRIPE

    # Join the strap to the pin with an array of TopVia2 cuts
    for {set x [expr {$x1 + $via_pitch}]} {$x + $via_pitch <= $x2} {incr x $via_pitch} {
        for {set y [expr {[$pin yMin] + $via_pitch}]} {$y + $via_pitch <= [$pin yMax]} {incr y $via_pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }

    # Make the strap's south end the supply pin
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $kind
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $strap_layer $x1 [$die yMin] $x2 [expr {[$die yMin] + [dbu $PDN_PLL_STRAP_WIDTH]}]
    $bpin setPlacementStatus FIRM
    puts "drew the $name strap at [microns $x1] to [microns $x2] um"
}
