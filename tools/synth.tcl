# Synthesis of one level

set level   $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

set_thread_count $::env(NUM_CORES)

# Read the slow corner, cells first so that they set the units
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Optimize across modules, but name every cell after its module, so that layout can fence it
set_keep_hierarchy -all -across

foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $level {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Keep the inner stages, which guide the equivalence check and leave the netlist as it is
synthesize -stages $results/stages
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt

# Summarize cells, registers and slack per clock
set cells [get_cells *]
set buffers [get_cells -quiet -filter {ref_name =~ sg13g2_buf_*}]
set report [open $results/synth_summary.rpt w]
puts $report "cells                 [llength $cells]"
puts $report "cells without buffers [expr {[llength $cells] - [llength $buffers]}]"
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    set count 0
    foreach cell [all_registers -clock $name -edge_triggered -cells] {
        if {[string match sg13g2_* [get_property $cell ref_name]]} {
            incr count
        }
    }
    puts $report "flops $name $count"
}
close $report
report_design_area >> $results/synth_summary.rpt
foreach clock [get_clocks *] {
    set name [get_property $clock name]
    set report [open $results/synth_summary.rpt a]
    puts $report "worst setup path of $name"
    close $report
    report_checks -to [get_clocks $name] -path_count 1 -format end >> $results/synth_summary.rpt
}
report_checks -path_count 5 > $results/synth_paths.rpt

write_netlist -flat -paths $results/synth.v.new
file rename -force $results/synth.v.new $results/synth.v
