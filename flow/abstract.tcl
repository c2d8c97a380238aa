# Partition abstract

source flow/common.tcl

read_db $results/eco.odb

# Time from a copy of the SDC without driving cells, whose delay the model would carry into every arc
set in [open $::env(SDC_FILE)]
set out [open $results/abstract.sdc w]
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $out $line
    }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $results/abstract.sdc
set_propagated_clock [all_clocks]
set_cut_resistances
set corner $::env(CORNER)
extract_parasitics -for_timing -ext_model_file [corner_rules $corner]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef

    # Drop the TopMetal1 blockage, since that layer holds only the supply pins, which the top
    # reaches from TopMetal2, and the top may route between them
    set in [open $results/$level.lef]
    set text [read $in]
    close $in
    set split [string first "\n  OBS" $text]
    set obstructions [string range $text $split end]
    regsub {\n\s*LAYER TopMetal1 ;(\n\s*RECT[^\n]*)+} $obstructions "" obstructions
    set out [open $results/$level.lef w]
    puts -nonewline $out "[string range $text 0 [expr {$split - 1}]]$obstructions"
    close $out
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
