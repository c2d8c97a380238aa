# Placement

source flow/common.tcl

read_db $results/power.odb
read_timing

join_fences

# Spread the cells
source flow/fanout_trees.tcl
hold_tie_nets
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
release_tie_nets

# Stitch the scan chains on the rough placement
source flow/scan_stitch.tcl

# Buffer the ports, build trees on the high-fanout nets, repair slew, load and fanout, and legalize
buffer_ports -buffer_cell $BUFFER_CELL
build_fanout_trees

# Give every tied pin left its own tie cell
repair_tie_fanout -separation 1.0
join_fences
estimate_parasitics -placement
repair_design
if {$PLACE_REPAIR_TIMING} {
    repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN
}
join_fences
detailed_placement

# Repair setup again on the legal placement, since legalizing moves cells out of the memory stack
if {$PLACE_REPAIR_TIMING} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN
    join_fences
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# Time the placed design at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 > $results/place_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $results/place_paths.rpt
check_setup -verbose > $results/place_check_setup.rpt
source flow/report.tcl
write_summary $results/place_summary.rpt

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
