# Routed top copied without a change

source tests/pll/layout_copy.tcl

write_copy
