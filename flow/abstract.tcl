# Partition abstract

source flow/common.tcl

read_db $results/placed.odb

# Time from a copy of the SDC without driving cells, whose delay the model would carry into every arc
set in [open $::env(SDC_FILE)]
set out [open $results/abstract.sdc w]
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $out $line
    }
}
close $in
close $out
read_sdc $results/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNER)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
