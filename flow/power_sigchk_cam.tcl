# Partition grid

# Rails joined to TopMetal1 stripes, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
dict with PDN_TOP_STRIPES {
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the memories' Metal4 supply pins with Metal5
set memories {}
foreach {name orientation space} $MACRO_STACK {
    lappend memories [[find_macro $name] getName]
}
define_pdn_grid -name memories -macro -instances $memories -voltage_domains CORE -grid_over_pg_pins
dict with PDN_MACRO_STRIPES {
    add_pdn_stripe -grid memories -layer Metal5 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
