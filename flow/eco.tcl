# Timing repair on the routed design

source flow/common.tcl
source flow/settings/closure.tcl

read_db $results/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Repair the last setup and hold misses of the mode on extracted wires, routing each round again.
# The repair extracts one set of wires for both corners: it takes the slow corner's, on which
# setup is judged, so hold at the fast corner reads 27% more wire capacitance than sign-off's and
# is judged again on the fast corner's own wires in the final stage.
repair_routed_timing -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN \
    -extract_args [list -ext_model_file [corner_rules slow]] \
    -design_args [list -slew_margin $DESIGN_MARGIN -cap_margin $DESIGN_MARGIN]
check_wiring

write_db $results/$::env(ECO_TO).odb
