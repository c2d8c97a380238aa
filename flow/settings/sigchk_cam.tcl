# Camera partition settings

# Floorplan. The height holds 378 rows, which the cells of the routed partition fill to 61.7%.
set DIE_AREA  {0 0 897.6 1436.22}
set CORE_AREA {0.96 3.78 896.64 1432.62}

# Memory stack against the west edge, from the south: instance, orientation, space below
set MACRO_STACK {
    u_raw_mem0 MX 0
    u_raw_mem1 R0 165
    u_out_mem  MX 0
}

# Memories beside which the column holds no cells
set COLUMN_FREE_BESIDE {u_raw_mem1 u_out_mem}

# Halo on the column side, and on the faces toward the logic
set MACRO_HALO_X 8.0
set MACRO_HALO_Y 1.89

# Registers at the raw memories' pins, and the tie cells that layout gives those pins,
# are fenced into the channel between the two memories
set CHANNEL_CELLS {raw0_read_q* raw1_read_q* u_raw_mem0.u_macro_* u_raw_mem1.u_macro_* raw0_write_data* raw1_write_data* raw0_address* raw1_address* u_raw_rmw.* u_pairing.*}

# Taps and the pixel clock on the north edge, west to east, at a fixed pitch
set PINS_NORTH {
    out_valid out_sof out_eol out_eof out_data[*]
    clk_pix rst_pix_n
    raw_valid raw_sof raw_eol raw_eof raw_data[*]
}
set PINS_NORTH_PITCH 8.64

# Everything else on the south edge, under the column beside the memories
set PINS_SOUTH {
    scan_mode scan_en scan_in[*] scan_out[*]
    cfg_enable cfg_bayer[*]
    clk_chk rst_chk_n
    rec_ready rec_valid rec_last rec_data[*]
    sts_overflow sts_format sts_overrun sts_raw_frame[*] sts_out_frame[*]
}
set PINS_SOUTH_SPAN {794.4 896.4}

set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER Metal5

# Power grid: TopMetal1 stripes, which are the supply pins, and Metal5 over the memories
set PDN_RAIL_WIDTH 0.44
set PDN_TOP_STRIPES {width 3.0 pitch 50.4 offset 12.0}
set PDN_MACRO_STRIPES {width 2.0 pitch 15.12 offset 4.0}

# Scan chains in order: clock, number of chains
set SCAN_CHAINS {
    clk_pix 1
    clk_chk 4
}
set SCAN_FIRST_CHAIN 0

# Placement
set PLACE_DENSITY 0.66
set PLACE_REPAIR_TIMING 1
