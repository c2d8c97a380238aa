# Final timing and layout files

source flow/common.tcl
source flow/settings/closure.tcl
source tools/pnr_hooks.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Extract the wires of each corner with its own capacitance, for the reports, flat timing and the
# hand-off views, and time each corner on its own
foreach kind {slow typ fast} {
    extract_parasitics -ext_model_file [corner_rules $kind]
    write_spef $results/final_$kind.spef
}
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $results/final_[corner_kind [$corner name]].spef
}
source flow/report.tcl
report_checks -path_delay max -group_path_count 1 > $results/final_paths.rpt
report_checks -path_delay min -group_path_count 1 >> $results/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/final_paths.rpt
write_summary $results/final_summary.rpt

# Write the layout
write_def $results/final.def
write_verilog $results/final.v
write_layout_gds $GDS_TECH $::env(GDS_FILES) $GDS_ALLOW_EMPTY $results/final.gds
