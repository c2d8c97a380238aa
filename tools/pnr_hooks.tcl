# Router commands under the layout scripts' own names

# Extract the wires and hand them to the timer, which needs -for_timing to see them
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair setup and hold on the routed design, routing and extracting each round again
proc repair_on_routes {setup_margin hold_margin rules design_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $design_margin -cap_margin $design_margin]
}

# Stop on opens, dead ends, rings or joints left in the routing, which check_wiring only counts
proc check_routes {} {
    set faults [check_wiring]
    if {$faults != 0} {
        error "check_routes: $faults wiring faults in the routed design"
    }
}

# Stream the layout with the cells' own layouts
proc write_layout_gds {tech cells allow_empty path} {
    write_gds -tech $tech -cells $cells -allow_empty $allow_empty $path
}

# Repair setup on the failing paths alone, since the router's repair otherwise sizes every cell
# for slack and area, which cost the partition 0.7% of area on paths that already met
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}
