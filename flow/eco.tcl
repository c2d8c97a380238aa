# Timing repair on the routed design

source flow/common.tcl
source flow/settings/closure.tcl
source tools/pnr_hooks.tcl

read_db $results/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Hold the test inputs at 1 again in shift mode, as its constraints and sign-off do. Left free,
# they make every data input live on the one test clock, and hold repair would pad paths between
# the functional clocks' trees that shift never captures.
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} {
    foreach name $FLOW_FREE_INPUTS {
        if {[llength [get_ports -quiet $name]]} {
            set_case_analysis 1 [get_ports $name]
        }
    }
}

# Repair the last setup and hold misses of the mode on extracted wires, routing each round again.
# The repair extracts one set of wires for both corners: it takes the slow corner's, on which
# setup is judged, so hold at the fast corner reads 27% more wire capacitance than sign-off's and
# is judged again on the fast corner's own wires in the final stage.
repair_on_routes $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN [corner_rules slow] $DESIGN_MARGIN
check_routes

write_db $results/$::env(ECO_TO).odb
