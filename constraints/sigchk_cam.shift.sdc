# Camera partition, scan shift

# Clocks
# The top drives clk_test into both clock ports while scan_mode is 1.
create_clock -name clk_test -period 40.0 [get_ports {clk_chk clk_pix}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]
# Give the first stages of the tap FIFOs' synchronizers 0.35 ns more uncertainty than the clock
# in each check: 1.55 ns for setup and 0.4 ns for hold. The top brings clk_test to the two clock
# ports through separate trees, about 0.3 ns apart, and these are the only paths between the
# partition's two trees that have no logic to absorb it. Both checks are given, so that neither
# takes its uncertainty at these pins from the clock's setting.
set stage1_clocks [get_pins {u_raw_fifo.*stage1*/CLK u_out_fifo.*stage1*/CLK}]
set_clock_uncertainty -setup 1.55 $stage1_clocks
set_clock_uncertainty -hold 0.4 $stage1_clocks

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Hold scan mode high while shifting, which bypasses every reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan enable high, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# The top drives every pin from a buffer. The timing views are written without these lines,
# because a clock pin's driver would be carried into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains on clk_test
# The top's 16 ns at its scan ports plus 2 ns for its route from the south edge to the
# partition pins give 18 ns here, in and out. The minimum takes no credit for the route.
set test [at_mean_arrival clk_test]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$test -max 18.0 $scan_inputs
set_input_delay {*}$test -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$test -max 18.0 $scan_outputs
set_output_delay {*}$test -min 0.0 $scan_outputs

# Resets and functional inputs
set quiet_inputs [get_ports {rst_pix_n rst_chk_n raw_valid raw_sof raw_eol raw_eof raw_data[*] out_valid out_sof out_eol out_eof out_data[*] rec_ready cfg_enable cfg_bayer[*]}]
set_input_delay -clock clk_test 0.0 $quiet_inputs
# Bound these to half the test period as asynchronous inputs. The tester holds the resets high
# while shifting, and scan_en keeps every other one from being captured, so a change comes only
# between shift sequences.
set_max_delay -ignore_clock_latency 20.0 -from $quiet_inputs
# Drop their hold check for the same reason.
set_false_path -hold -from $quiet_inputs

# Functional outputs
set functional_outputs [get_ports {rec_valid rec_last rec_data[*] sts_overflow sts_format sts_overrun sts_raw_frame[*] sts_out_frame[*]}]
set_output_delay -clock clk_test 0.0 $functional_outputs
# Cut the link and status outputs, which carry only shifted data that the top does not sample.
set_false_path -to $functional_outputs
