# Top grid

# Join the PLL to its own supply nets, apart from the core grid
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect

# Hold the core grid off the PLL and its keep-out while it is built
set pll_box [[find_macro $PLL] getBBox]
set keepout [list [$pll_box xMin] [$pll_box yMin] \
    [expr {[$pll_box xMax] + [dbu $PLL_KEEPOUT]}] [expr {[$pll_box yMax] + [dbu $PLL_KEEPOUT]}]]
set holds {}
foreach layer {TopMetal1 TopMetal2} {
    lappend holds [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout]
}

# Keep the top's TopMetal1 stripes to the south strip, the channels and the north margin
foreach name $PARTITIONS {
    set box [[find_macro $name] getBBox]
    lappend holds [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rails joined to TopMetal1 stripes, and TopMetal2 over the whole die as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
dict with PDN_TOP1_STRIPES {
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
}
dict with PDN_TOP2_STRIPES {
    add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 supply pins with Metal5
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_pg_pins
dict with PDN_MACRO_STRIPES {
    add_pdn_stripe -grid memories -layer Metal5 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells {sigchk_cam} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
