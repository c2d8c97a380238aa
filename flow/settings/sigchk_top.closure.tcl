# Checker top settings from the clock tree to the final layout

# The bus clock tree arrives with the checker clock's, which is balanced to the partitions' sinks
set CLOCK_MATCH {hclk u_clock_reset.u_bus_mux.u_cell/X clk_chk}
