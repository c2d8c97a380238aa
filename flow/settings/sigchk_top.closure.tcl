# Checker top settings from the clock tree to the final layout

# Delay the bus clock tree toward the checker clock's mean latency, which is balanced to the
# partitions' sinks
set CLOCK_MATCH {hclk u_clock_reset.u_bus_mux.u_cell/X clk_chk}

# Early branch of the checker clock for the fault output registers. Their outputs are due 4.36 ns
# after the clock's edge at the PLL, and must hold past the mean arrival of the other registers
# (3.3 to 3.45 ns), which the port budget counts from. Their way to the pins took 1.17 ns on the
# first layout that timed it, so the branch arrives 0.85 ns ahead of the mean, near the plan's
# 2.6 ns, which puts the outputs inside that window without padding.
set EARLY_CLOCK_CELLS {u_fault_out.*}
set EARLY_CLOCK_PIN CLK
set EARLY_CLOCK clk_chk
set EARLY_CLOCK_ADVANCE 0.85
set EARLY_CLOCK_BUFFER sg13g2_buf_4
set EARLY_CLOCK_REACH 600.0

# Put the memory clocks ahead of the early arrival of the registers that capture the read data,
# which a setup check takes. From the late arrival, 5% of OCV higher (0.33 ns at 3.4 ns), one
# layout clocked u_log_mem 0.36 ns after its capture registers' early arrival, and its read path
# came to +0.081 ns at sign-off. The partition keeps the late arrival of its signed-off layout.
set MACRO_CLOCK_EARLY_CAPTURE 1

# Size every cell at global routing. With the failing paths alone, the checker reset's buffer
# chain to the log writer missed recovery by 7 ps at sign-off.
set GROUTE_SETUP_REPAIR all
