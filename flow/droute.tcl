# Detailed routing

source flow/common.tcl
source flow/settings/closure.tcl
source tools/pnr_hooks.tcl

read_db $results/groute.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

detailed_route -output_drc $results/route_drc.rpt -verbose 1
check_routes

write_db $results/route.odb
