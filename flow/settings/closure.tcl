# IHP SG13G2 settings from the clock tree to the final layout

# Clock trees under the library's fanout limit of 8
set CTS_BUFFERS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUFFER sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.15
set CTS_CLUSTER_DIAMETER 100

# Repair margins
# Hold is padded by 0.1 ns, because the memories' input hold times at the fast corner vary
# with slew by more than the 0.05 ns hold uncertainty covers.
set SETUP_MARGIN 0.05
set HOLD_MARGIN 0.1

# Setup repair at global routing on the failing paths alone, which keeps the partition within its
# area budget, or on every cell (all)
set GROUTE_SETUP_REPAIR failing

# Slew and load kept 20% under their limits, since sign-off reads the slow corner with the
# extraction's largest wire capacitance
set DESIGN_MARGIN 20

# Routing
# Metal1 carries only the rails and the cells' own pins.
set ROUTE_MIN_LAYER Metal2
set ROUTE_LAYER_ADJUSTMENT {
    Metal2    0.3
    Metal3    0.3
    Metal4    0.1
    Metal5    0.1
    TopMetal1 0.1
}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10
set ANTENNA_BLOCKS {sigchk_cam pll130}

# Fill without decoupling cells, which break the Metal1 spacing rule beside some cells
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Layouts of the cells and memories for the GDS
set GDS_TECH $::env(PLATFORM_DIR)/sg13g2.lyt
set GDS_ALLOW_EMPTY {RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|pll130}

# Trees delayed at their root to arrive with another tree: clock, root driver, reference clock
set CLOCK_MATCH {}
set CLOCK_DELAY_CELL sg13g2_dlygate4sd3_1

# Memory clocks, on buffers of their own, ahead of the registers that capture the read data
set MACRO_CLOCK_PINS {A_CLK}
set MACRO_CLOCK_BUFFER sg13g2_buf_16
set MACRO_CLOCK_ADVANCE 0.3
set MACRO_CLOCK_REACH 400.0
set MACRO_CLOCK_EARLY_CAPTURE 0

# Margins of the repair on the routed design, against the extraction that sign-off makes again.
# Setup is aimed 0.2 ns above sign-off's, of which 0.15 ns (2% of the checker period) is the
# margin that the block keeps for the chip. Hold is aimed 0.05 ns high. The repair reads the fast
# corner with the slow corner's wires (see the ECO stage), but that reading came within 3 ps of
# the final stage's own fast-corner extraction at both levels, and at 0.1 ns the repair added
# 360 to 1,190 delay cells to gain a few picoseconds. That took the partition over its 62% and
# put two delay cells on each data bit of the top's bridge, whose setup then failed.
set ECO_SETUP_MARGIN 0.2
set ECO_HOLD_MARGIN 0.05

# Settings of the level for these stages
if {[file exists flow/settings/$level.closure.tcl]} {
    source flow/settings/$level.closure.tcl
}
