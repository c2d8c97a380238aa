# Analog supply joined to a core cell's supply pin

source tests/cases/pll/layout_copy.tcl

set supply $::env(PLL_TEST_SUPPLY)
set core [dict get {VDDA VDD VSSA VSS} $supply]
set net [$block findNet $supply]

# Take the supply pin of the standard cell nearest the PLL's signal pins
set target_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
set target_y [$pll_box yMax]
set nearest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced] || [$inst findITerm $core] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}

# Move that pin from the core net to the analog one
set iterm [$nearest findITerm $core]
set old [$iterm getNet]
$iterm disconnect
$iterm connect $net
puts "joined [$nearest getName]/$core ([[$nearest getMaster] getName]) to $supply, from [expr {$old eq "NULL" ? "no net" : [$old getName]}]"

write_copy
