# Camera partition, functional mode

# Clocks
create_clock -name clk_chk -period 7.692 [get_ports clk_chk]
set_clock_uncertainty -setup 0.231 [get_clocks clk_chk]
set_clock_uncertainty -hold 0.05 [get_clocks clk_chk]

create_clock -name clk_pix -period 10.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.3 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Hold scan mode low, as the top does in operation, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan enable low, so every flop takes its functional input and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The top drives every pin from a buffer. The timing views are written without these lines,
# because a clock pin's driver would be carried into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Taps on clk_pix
# The top's 6.5 ns at its ports plus the 0.3 ns that the top keeps for its input buffer and
# route give 6.8 ns here. The minimum takes no credit for the top's part.
set pixel [at_mean_arrival clk_pix]
set taps [get_ports {raw_valid raw_sof raw_eol raw_eof raw_data[*] out_valid out_sof out_eol out_eof out_data[*]}]
set_input_delay {*}$pixel -max 6.8 $taps
set_input_delay {*}$pixel -min 0.0 $taps

# Link, status and configuration on clk_chk
# Registered on both sides, each side takes half of 7.692 ns. The top's launching flop sits at
# the mean arrival of this partition's sinks, so the minimum input delay is its clock-to-output
# at the fast corner (0.118 ns for sg13g2_sdfrbpq_1 at its least load), rounded down to 0.1 ns.
set checker [at_mean_arrival clk_chk]
set link_inputs [get_ports {rec_ready cfg_enable cfg_bayer[*]}]
set_input_delay {*}$checker -max 3.846 $link_inputs
set_input_delay {*}$checker -min 0.1 $link_inputs

set link_outputs [get_ports {rec_valid rec_last rec_data[*] sts_overflow sts_format sts_overrun sts_raw_frame[*] sts_out_frame[*]}]
set_output_delay {*}$checker -max 3.846 $link_outputs
set_output_delay {*}$checker -min 0.0 $link_outputs

# Resets
set_input_delay -clock clk_pix 0.0 [get_ports rst_pix_n]
set_input_delay -clock clk_chk 0.0 [get_ports rst_chk_n]
set resets [get_ports {rst_pix_n rst_chk_n}]
# Bound the resets to one checker period, since they are asynchronous and their release is
# synchronized in every clock that they reach.
set_max_delay -ignore_clock_latency 7.692 -from $resets
# Drop their hold check, which the reset synchronizers make meaningless.
set_false_path -hold -from $resets

# Scan ports
# scan_en deselects the scan inputs here, but the chain ends are timed like link ports, with
# half a checker period on their chain's clock, so that the partition's timing views carry the
# arcs that the top needs in shift. Chain 0 is on clk_pix and chains 1 to 4 on clk_chk.
set checker_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set checker_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$pixel -max 3.846 [get_ports {scan_in[0]}]
set_input_delay {*}$pixel -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$pixel -max 3.846 [get_ports {scan_out[0]}]
set_output_delay {*}$pixel -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$checker -max 3.846 $checker_chain_inputs
set_input_delay {*}$checker -min 0.0 $checker_chain_inputs
set_output_delay {*}$checker -max 3.846 $checker_chain_outputs
set_output_delay {*}$checker -min 0.0 $checker_chain_outputs

# Crossings between clk_pix and clk_chk
# They are the Gray pointers and the overflow toggle of the tap FIFOs, each into a two-flop
# synchronizer, and the FIFO words, which are read only after the write pointer has crossed.
# Bound each to one period of the faster clock, so that the bits of a pointer always arrive
# within one cycle of each other.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_pix] -to [get_clocks clk_chk]
# Drop the hold check of the same crossings, which the synchronizers make meaningless.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_chk]

# Bound the read pointer back into clk_pix in the same way.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_chk] -to [get_clocks clk_pix]
# Drop its hold check for the same reason.
set_false_path -hold -from [get_clocks clk_chk] -to [get_clocks clk_pix]
