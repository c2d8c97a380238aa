# Level timing on a given extraction

set level  $::env(FILL_LEVEL)
set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set label  $::env(FILL_LABEL)
set out    $::env(FILL_OUT)
file mkdir $out
set_thread_count $::env(NUM_CORES)

# Read the views of this corner and link the final netlist
foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FILL_NETLIST)
link_design $level

# Read the wires before the constraints, which take the mean clock arrival at the port registers
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)

# Worst slack of each check, and the worst paths
proc worst_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $delay path"
    }
    return $worst
}
set setup [worst_slack max]
set hold [worst_slack min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap net} -digits 3 > $out/$label.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap net} -digits 3 > $out/$label.hold.rpt
puts [format "fill timing: %s %s %s %s setup %.3f hold %.3f" $level $mode $corner $label $setup $hold]
