# Checker top settings from the clock tree to the final layout

# The bus clock tree arrives with the checker clock's, which is balanced to the partitions' sinks
set CLOCK_MATCH {hclk u_clock_reset.u_bus_mux.u_cell/X clk_chk}

# Repair setup on the routed top with 0.5 ns in hand, since sign-off reads the slow corner with
# the extraction's maximum wire capacitance, which the flow's one extraction model leaves out:
# its first timing run read the register bridge 0.43 ns worse than the flow
set ECO_SETUP_MARGIN 0.5
