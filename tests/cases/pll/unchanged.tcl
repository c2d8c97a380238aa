# Routed top copied without a change

source tests/cases/pll/layout_copy.tcl

write_copy
