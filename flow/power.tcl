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
source flow/power_$level.tcl
pdngen

write_db $results/power.odb
