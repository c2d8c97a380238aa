# Routed top for a bad-input copy

source flow/common.tcl

set source_layout [expr {[info exists ::env(PLL_TEST_SOURCE)] ? $::env(PLL_TEST_SOURCE) : "$results/final.def"}]
set copy_layout $::env(PLL_TEST_COPY)
puts "reading $source_layout"
if {[string match *.def $source_layout]} {
    read_def $source_layout
} else {
    read_db $source_layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pll [find_macro $PLL]
set pll_box [$pll getBBox]

# Write the edited copy, never the source
proc write_copy {} {
    global copy_layout source_layout
    if {[file normalize $copy_layout] eq [file normalize $source_layout]} {
        error "the copy would overwrite $source_layout"
    }
    file mkdir [file dirname $copy_layout]
    write_db $copy_layout
    puts "wrote $copy_layout"
}
