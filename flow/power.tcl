# Power grid

source flow/common.tcl

read_db $results/scan.odb

# Join every supply pin to its net
foreach {net patterns} $SUPPLY_PINS {
    set kind [expr {$net eq "VDD" ? "-power" : "-ground"}]
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern $kind
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid of this level
set block [ord::get_db_block]
set die [$block getDieArea]
source flow/power_$level.tcl
pdngen
if {[info exists holds]} {
    foreach hold $holds {
        odb::dbObstruction_destroy $hold
    }
    source flow/power_${level}_pll.tcl
}

write_db $results/power.odb
