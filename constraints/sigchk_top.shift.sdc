# Checker top, scan shift

# Clocks
# The three clock multiplexers pass clk_test to every register while scan_mode is 1.
create_clock -name clk_test -period 40.0 [get_ports clk_test]
set_clock_uncertainty -setup 1.2 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# The tester may keep the PLL reference running. It reaches only the stopped PLL, whose LOCK is
# held low below, and is a clock here so that REF, from which LOCK is timed, has one.
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Hold scan mode high while shifting. The clock multiplexers select clk_test, every reset
# synchronizer is bypassed and the PLL enable is forced low.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan enable high, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Hold LOCK low. EN is forced low in scan mode, so the PLL is stopped and does not lock.
set_case_analysis 0 [get_pins u_pll/LOCK]

# Port drivers and loads
set taps [get_ports cam*]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set faults [get_ports {fault_cam[*] fault_any}]
set resets [get_ports {rst_pix_n rst_chk_n hresetn}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $taps
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_pix hclk clk_ref clk_test}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $resets
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_load 0.010 $taps
set_load 0.010 $ahb_inputs
set_load 0.010 $ahb_outputs
set_load 0.020 $faults
set_load 0.010 $scan_inputs
set_load 0.010 $scan_outputs

source /opt/signoff/sdc.tcl

# Scan chains on clk_test
set test [at_mean_arrival clk_test]
set_input_delay {*}$test -max 16.0 $scan_inputs
set_input_delay {*}$test -min 0.0 $scan_inputs
set_output_delay {*}$test -max 16.0 $scan_outputs
set_output_delay {*}$test -min 0.0 $scan_outputs

# Resets and functional inputs
set quiet_inputs [get_ports {rst_pix_n rst_chk_n hresetn cam* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready clk_pix hclk}]
set_input_delay -clock clk_test 0.0 $quiet_inputs
# Bound these to half the test period as asynchronous inputs. The tester holds the resets high
# while shifting, scan_en keeps the data inputs from being captured, and clk_pix and hclk reach
# only deselected multiplexer inputs, so a change comes only between shift sequences.
set_max_delay -ignore_clock_latency 20.0 -from $quiet_inputs
# Drop their hold check for the same reason.
set_false_path -hold -from $quiet_inputs

# Functional outputs
set functional_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp fault_cam[*] fault_any}]
set_output_delay -clock clk_test 0.0 $functional_outputs
# Cut the AHB and fault outputs, which carry only shifted data that nobody samples.
set_false_path -to $functional_outputs
