# Global routing

source flow/common.tcl
source flow/settings/closure.tcl
source tools/pnr_hooks.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

source flow/block_antennas.tcl

# Route on Metal2 and above, with room kept on the crowded lower layers
set_routing_layers -signal $ROUTE_MIN_LAYER-$MAX_ROUTING_LAYER
set top_level [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENT {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
# Give routes every track over the placement blockages
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach {layer adjustment} $ROUTE_LAYER_ADJUSTMENT {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 0.0
        }
    }
}
global_route -congestion_report_file $results/congestion.rpt

# Repair timing on the routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $DESIGN_MARGIN -cap_margin $DESIGN_MARGIN
if {$GROUTE_SETUP_REPAIR eq "failing"} {
    repair_failing_setup $SETUP_MARGIN
} else {
    repair_timing -setup -setup_margin $SETUP_MARGIN
}
repair_timing -hold -hold_margin $HOLD_MARGIN
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt

# Repair antennas with diodes on the routes
global_route -start_incremental
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
global_route -end_incremental

# Fill the rows, before detailed routing, so that the fillers are routed around
filler_placement $FILL_CELLS
check_placement -verbose

# Time the routes
estimate_parasitics -global_routing
source flow/report.tcl
report_checks -path_delay max -group_path_count 1 > $results/groute_paths.rpt
report_checks -path_delay min -group_path_count 1 >> $results/groute_paths.rpt
write_summary $results/groute_summary.rpt

write_db $results/groute.odb
