# Checker top, functional mode

# Clocks
# Create clk_chk on the PLL output pin, the root of the checker clock tree. The PLL's timing
# view has no arc from REF to CLK, so clk_ref ends at the REF pin and launches only LOCK.
create_clock -name clk_chk -period 7.692 [get_pins u_pll/CLK]
set_clock_uncertainty -setup 0.231 [get_clocks clk_chk]
set_clock_uncertainty -hold 0.05 [get_clocks clk_chk]

create_clock -name clk_pix -period 10.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.3 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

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

# Hold scan mode low, as in operation. The three clock multiplexers then pass clk_chk, clk_pix
# and hclk, and the reset synchronizers and the lock term of the checker reset are in use.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan enable low, so every flop takes its functional input and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Taps on clk_pix
# clk_pix has no register at the top, so its mean arrival is that of an ideal clock. The taps are
# captured inside the partitions, whose timing views count from each partition's clk_pix pin, so
# each camera's taps count from the clk_pix pin of its own partition. The partition's own budget
# counts from the mean arrival of its registers behind that pin. Flat timing, which reads each
# partition as its netlist, sees those registers and counts from their mean arrival.
set pixel [at_mean_arrival clk_pix]
foreach index {0 1 2 3} {
    set camera_taps [get_ports cam${index}_*]
    if {[get_property [get_cells u_cam${index}] is_hierarchical]} {
        set reference $pixel
    } else {
        set reference [list -clock clk_pix -reference_pin [get_pins u_cam${index}/clk_pix]]
    }
    set_input_delay {*}$reference -max 6.5 $camera_taps
    set_input_delay {*}$reference -min 0.0 $camera_taps
}

# AHB-Lite on hclk
set bus [at_mean_arrival hclk]
set_input_delay {*}$bus -max 4.5 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 4.5 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# Fault outputs on clk_chk
set checker [at_mean_arrival clk_chk]
set_output_delay {*}$checker -max 3.1 $faults
set_output_delay {*}$checker -min 0.0 $faults

# Resets
set_input_delay -clock clk_pix 0.0 [get_ports rst_pix_n]
set_input_delay -clock clk_chk 0.0 [get_ports rst_chk_n]
set async_resets [get_ports {rst_pix_n rst_chk_n}]
# Bound rst_pix_n and rst_chk_n to one checker period, since they are asynchronous. Their
# release is synchronized in every clock that they reach, and hclk and the bridge's checker half
# take rst_chk_n as data into two-flop synchronizers.
set_max_delay -ignore_clock_latency 7.692 -from $async_resets
# Drop their hold check, which the synchronizers make meaningless.
set_false_path -hold -from $async_resets

# hresetn is released on an hclk edge, as AHB-Lite requires, and the AHB transfer state takes
# that release directly, so it has the AHB input budget.
set_input_delay {*}$bus -max 4.5 [get_ports hresetn]
set_input_delay {*}$bus -min 0.0 [get_ports hresetn]

# Scan ports and test clock
set test_inputs [get_ports {scan_in[*] clk_test}]
set_input_delay -clock clk_chk 0.0 $test_inputs
# Bound the scan inputs and clk_test like asynchronous inputs. scan_en deselects every scan
# input pin here, scan data is timed in shift, and clk_test reaches only deselected
# multiplexer inputs.
set_max_delay -ignore_clock_latency 7.692 -from $test_inputs
# Drop their hold check for the same reason.
set_false_path -hold -from $test_inputs

# Give each chain end its chain's clock: chain 0 of each partition is on clk_pix, chain 20 on
# hclk and the others on clk_chk.
set pixel_chains [get_ports {scan_out[0] scan_out[5] scan_out[10] scan_out[15]}]
set bus_chain [get_ports {scan_out[20]}]
set checker_chains [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28]}]
set_output_delay -clock clk_pix 0.0 $pixel_chains
set_output_delay -clock hclk 0.0 $bus_chain
set_output_delay -clock clk_chk 0.0 $checker_chains
# Cut the scan outputs, which carry nothing that is sampled outside shift.
set_false_path -to $scan_outputs

# PLL control
# Bound the enable and divider pins to one hclk period. The register block writes NDIV and MDIV
# only while EN is 0, EN changes only from its hclk register and is forced to 0 in scan mode,
# and the PLL takes them asynchronously, so no setup or hold relation to any clock exists.
set_max_delay -ignore_clock_latency 10.0 -to [get_pins {u_pll/EN u_pll/NDIV[*] u_pll/MDIV[*]}]

# PLL lock on clk_ref
# LOCK leaves the PLL's lock detector on a REF edge. It reaches the lock synchronizer in hclk, the
# reset synchronizers of the checker datapath and of the fault outputs, and the partitions'
# checker reset, each of which synchronizes its release. Bound its paths into clk_chk to two
# checker periods. The net runs 3.6 mm from the PLL to the fourth partition, and each
# synchronizer releases on its own edges in any case, so the destinations may leave reset up to
# two cycles apart. Every destination waits for its own start after reset (a raw start of frame,
# a link header or a bridge request), so the order of release carries no meaning.
set_max_delay -ignore_clock_latency 15.384 -from [get_clocks clk_ref] -to [get_clocks clk_chk]
# Drop their hold and removal checks, which the synchronizers make meaningless.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_chk]

# Bound the path into the hclk lock synchronizer to one hclk period.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ref] -to [get_clocks hclk]
# Drop its hold check for the same reason.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks hclk]

# Bound the path into the partitions' pixel-side reset synchronizers, which their checker reset
# also asserts, to one pixel period.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ref] -to [get_clocks clk_pix]
# Drop its hold and removal checks for the same reason.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_pix]

# Crossings between hclk and clk_chk
# They are the request and acknowledge toggles of the register bridge, its bus reset request and
# answer, the checker half's reset state and the lock-lost flag, each into a two-flop
# synchronizer, and the bridge's address, data and error words, which are held until the toggle
# has crossed. Bound each to one checker period, the faster clock.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks hclk] -to [get_clocks clk_chk]
# Drop the hold check of the same crossings, which the synchronizers make meaningless.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_chk]

# Bound the acknowledge, its read data and the checker half's answers back into hclk in the same
# way.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_chk] -to [get_clocks hclk]
# Drop their hold check for the same reason.
set_false_path -hold -from [get_clocks clk_chk] -to [get_clocks hclk]
