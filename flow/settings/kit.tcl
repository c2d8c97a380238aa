# IHP SG13G2 settings of both levels

# Rows
set PLACE_SITE CoreSite

# Tracks on the cells' grid, per layer: x pitch, y pitch, x offset, y offset
set TRACKS {
    Metal1    0.48 0.42 0.0  0.0
    Metal2    0.48 0.42 0.0  0.0
    Metal3    0.48 0.42 0.0  0.0
    Metal4    0.48 0.42 0.0  0.0
    Metal5    0.48 0.42 0.0  0.0
    TopMetal1 2.28 2.28 1.46 1.46
    TopMetal2 4.0  4.0  2.0  2.0
}

# Pin layers by the direction of their edge
set IO_PLACER_H Metal3
set IO_PLACER_V Metal4

# Scan twin of each flop that synthesis may use
set SCAN_TWINS {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Supply pins of cells and SRAMs
set SUPPLY_PINS {
    VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
    VSS {^VSS$ ^VSS!$}
}

# Buffer trees on nets with more loads than the minimum, such as resets and scan_en
set FANOUT_TREE_MIN 64
set FANOUT_TREE_SIZE 8
set FANOUT_TREE_BUFFER sg13g2_buf_4

# Test inputs that the flow times without their case analysis
set FLOW_FREE_INPUTS {scan_en}

# Resistance of one cut of each cut layer, in ohms, as the technology LEF gives it
set CUT_RESISTANCE {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1 4.0
    TopVia2 2.2
}

# Repair and timing
set BUFFER_CELL sg13g2_buf_4
set TIMING_DERATE 0.05

# Setup margin of the repair on the placed design, which legalizing and scan stitching take back
set PLACE_SETUP_MARGIN 0.1

# Wire capacitance of each corner against the extraction rules' nominal values, as sign-off
# extracts it: maximum RC at the slow corner, minimum at the fast one
set EXTRACTION_RULES $::env(PLATFORM_DIR)/rcx_patterns.rules
set CORNER_CAPACITANCE {slow 1.12 typ 1.0 fast 0.88}

# Width of the strips that a scan chain snakes through
set SCAN_STRIP_WIDTH 20.0

# First stage of a synchronizer, which must not end a scan chain
set SYNC_FIRST_STAGE {*stage1*}
