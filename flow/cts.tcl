# Clock trees

source flow/common.tcl
source flow/settings/closure.tcl

read_db $results/placed.odb
read_timing
source flow/macro_clocks.tcl

# Drop the fences, whose registers are placed at the memories' pins by now, because the tree
# builder places no buffer inside a fence and would drive those registers from outside it
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Build the trees from the clock ports, with the memories off them
set detached [detach_macro_clocks]
set early [detach_early_clocks]
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER -max_skew $CTS_MAX_SKEW
report_clock_skew > $results/cts_skew.rpt

# Read the constraints again, so that the port budgets follow the mean arrival of the trees
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
functional_arrivals 1
attach_macro_clocks $detached
attach_early_clocks $early
functional_arrivals 0

# Repair slew and load, then match the trees. Before the repair a run read the checker clock's
# registers at 10.2 ns, where they arrive at 3.4 ns after it, and gave the bus tree 13 delay cells.
estimate_parasitics -placement
repair_design -slew_margin $DESIGN_MARGIN -cap_margin $DESIGN_MARGIN
estimate_parasitics -placement
functional_arrivals 1
foreach {clock driver reference} $CLOCK_MATCH {
    match_clock_latency $clock $driver $reference
}
functional_arrivals 0

# Delay the reset ports of RESET_DELAY_PORTS by a delay cell, for removal. Keep the cell from
# the setup repair, which would take it out for the recovery side.
if {[info exists RESET_DELAY_PORTS]} {
    foreach port $RESET_DELAY_PORTS {
        set delay [insert_buffer -buffer_cell $CLOCK_DELAY_CELL -net [get_nets -of_objects [get_ports $port]] \
            -buffer_name ${port}_delay -net_name ${port}_delay]
        set_dont_touch $delay
        puts "reset port $port delayed by [get_full_name $delay]"
    }
}

# Repair setup and then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
join_fences
detailed_placement
check_placement -verbose

# Time the design with its trees
estimate_parasitics -placement
source flow/report.tcl
report_clock_skew >> $results/cts_skew.rpt
report_checks -path_delay max -group_path_count 1 > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 1 >> $results/cts_paths.rpt
write_summary $results/cts_summary.rpt

write_db $results/cts.odb
