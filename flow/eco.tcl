# Timing repair on the routed design

source flow/common.tcl
source flow/settings/closure.tcl
source tools/pnr_hooks.tcl

read_db $results/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Repair the last setup and hold misses of the mode on extracted wires, routing each round again.
# The repair extracts one set of wires for both corners: it takes the slow corner's, on which
# setup is judged, so hold at the fast corner reads 27% more wire capacitance than sign-off's and
# is judged again on the fast corner's own wires in the final stage.
repair_on_routes $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN [corner_rules slow] $DESIGN_MARGIN
check_routes

write_db $results/$::env(ECO_TO).odb
