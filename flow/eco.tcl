# Timing repair on the routed design

source flow/common.tcl
source flow/settings/closure.tcl

read_db $results/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Repair the last setup and hold misses of the mode on extracted wires, routing each round again
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin $ECO_SETUP_MARGIN -hold_margin $ECO_HOLD_MARGIN \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $DESIGN_MARGIN -cap_margin $DESIGN_MARGIN]
check_wiring

write_db $results/$::env(ECO_TO).odb
