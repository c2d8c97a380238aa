# Checker top settings

# Floorplan: the outline, which is fixed at RTL freeze
set DIE_AREA  {0 0 3720 1880}
set CORE_AREA {0.96 3.78 3719.04 1874.88}

# Partitions abreast under the north margin, from the west
set PARTITIONS {u_cam0 u_cam1 u_cam2 u_cam3}
set PARTITION_X0 20.0
set PARTITION_CHANNEL 30.0
set NORTH_MARGIN 25.0

# Tone curve memories on the south edge, pins north. The first three are centred under their
# partitions. The last is put against the east end, under its partition's link pins, because the
# three memories under partition 3 need 1070 um of the edge, and the partition and the strip east
# of it give 917.
set LUT_MEMORIES {u_lut_mem0 u_cam0 u_lut_mem1 u_cam1 u_lut_mem2 u_cam2 u_lut_mem3 u_cam3}
set LUT_ORIENTATION MX
set LUT_EAST u_lut_mem3
set EAST_MARGIN 40.0

# Tolerance and log memories, which every predictor reads or writes, west of the last tone
# curve memory, pins north, the log nearer the AHB block
set SHARED_MEMORIES {u_tol_mem u_log_mem}
set MEMORY_GAP 30.0
set MEMORY_HALO 5.0

# PLL in the south-west corner of the core, with its keep-out on the free sides
set PLL u_pll
set PLL_KEEPOUT 15.0
set PLL_PIN_GAP 1.0

# Pins: taps of camera N over partition N's tap pins, the pixel clock in the middle of the north edge
set PINS_NORTH_MIDDLE {clk_pix rst_pix_n}
set PINS_NORTH_PITCH 4.8

# AHB-Lite, faults and their clocks and resets on the east edge, beside the south strip
set PINS_EAST {
    hclk hresetn rst_chk_n fault_any fault_cam[*]
    ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*]
    ahb_hwdata[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp
}
set PINS_EAST_SPAN {20.0 380.0}

# Fault output registers and their OR trees, fenced east of the last tone curve memory from the
# south edge to this far above their pins
set FAULT_PINS {fault_any fault_cam*}
set FAULT_OUT_CELLS {u_fault_out.*}
set FAULT_FENCE_REACH 40.0

# Reference clock beside the PLL, the scan ports of each partition under its column, the test
# clock, modes and the top's own chains west of the shared memories
set PINS_SOUTH_PLL {clk_ref}
set PINS_SOUTH_TEST {clk_test scan_mode scan_en}
set SCAN_PARTITION_CHAINS 5

set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER TopMetal1

# Power grid: rails and TopMetal1 in the south strip, TopMetal2 over the whole die
set PDN_RAIL_WIDTH 0.44
set PDN_TOP1_STRIPES {width 3.0 pitch 50.4 offset 12.0}
set PDN_TOP2_STRIPES {width 5.0 pitch 40.0 offset 10.0}
set PDN_MACRO_STRIPES {width 2.0 pitch 15.12 offset 4.0}
set PDN_PLL_STRAP_WIDTH 30.0

# Scan chains in order: clock, number of chains, after the partitions' pass-through chains
set SCAN_CHAINS {
    hclk    1
    clk_chk 8
}
set SCAN_FIRST_CHAIN 20

# Placement
set PLACE_DENSITY 0.80
set PLACE_REPAIR_TIMING 1

# Test clock to the clock multiplexers, bounded for the flow alone. In scan mode clk_test
# reaches each partition's clk_chk pin through the checker clock multiplexer beside the south
# strip, and its clk_pix pin through the pixel clock multiplexer at the north edge and the pixel
# clock's tree. The partition's shift constraints take the two pins as one clock, within the
# 0.4 ns of hold uncertainty on its synchronizers' first stages. Sign-off's bound on clk_test (one
# checker period) left the way to the multiplexers to the functional-mode repair, which built the
# 1.5 mm way north from small cells: 2.28 ns to the pixel multiplexer against 1.1 to 1.2 ns at the
# checker multiplexer, and the clk_pix pins 1.1 to 1.2 ns after the clk_chk pins in flat timing
# of the routed levels in shift mode (hold -0.129 ns from clk_chk into clk_pix). The bus
# multiplexer is held to the same bound, because the delay cells that match hclk to clk_chk in
# functional mode lie behind it, so in shift its registers already come last.
set FLOW_MAX_DELAYS {clk_test u_clock_reset.u_*_mux.u_cell/A1 0.6}

# Bound the lock's way into the partitions' pixel-side reset synchronizers 1.5 ns under the
# constraints' one pixel period in the flow. The partition's timing view takes its own pixel
# clock insertion off that bound, which flat timing of both levels does not, and the first
# routed top with sign-off's wire capacitance missed it there by 0.145 ns.
set FLOW_CLOCK_MAX_DELAYS {clk_ref clk_pix 8.5}

# Pad hold on the scan inputs against an arrival 0.3 ns before the test clock's mean in the
# flow. The mean that the constraints count from takes in the partitions' own registers in flat
# timing and sign-off, and only the top's in the flow, and the first routed top with sign-off's
# wire capacitance missed hold from scan_in[25] by 0.018 ns in flat timing at the fast corner.
set FLOW_EARLY_INPUTS {scan_in[*] clk_test 0.3}

# Delay hresetn by one delay cell at its port. It clears the AHB transfer state directly, the
# bus registers of a routed top were clocked up to 0.37 ns after the mean that its input delay
# counts from, and removal at u_ahb.address missed by 0.206 ns at the slow corner in flat timing.
# The flow's hold repair does not repair removal. The AHB input budget leaves the recovery side
# over 4 ns.
set RESET_DELAY_PORTS {hresetn}

# Time the fault outputs from the checker clock's edge at the PLL in the flow, as flat timing
# does, so that repair sees the deadline that the tree's insertion leaves them
set FLOW_SOURCE_OUTPUTS {{fault_any fault_cam[*]} clk_chk 3.1}

# Time scan_mode too, whose net runs 1.7 mm from the south edge to the pixel clock multiplexer
lappend FLOW_FREE_INPUTS scan_mode

# Leave hresetn's way through the bus reset synchronizer's scan bypass untimed in the flow. With
# scan_mode free it reached the AHB read data, whose hold repair against hresetn's zero minimum
# input delay padded it with 2.5 ns of delay cells, and setup then missed by 0.04 ns from the
# 4.5 ns input delay.
set FLOW_BYPASS_INPUTS {hresetn}
