# Hand-off netlist, SPEF and SDC read back

set views  $::env(HANDOFF_DIR)
set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set out    $::env(HANDOFF_CHECK_DIR)/$level/$mode/$corner
file mkdir $out
set_thread_count $::env(NUM_CORES)

set check_faults {}
proc fail {text} {
    global check_faults
    lappend check_faults $text
    puts "FAIL $text"
}

# Read the kit's views of this corner, then the blocks' views from the hand-off folder
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach block $::env(HANDOFF_BLOCKS) {
    read_lef $views/$block.lef
    if {[[ord::get_db] findMaster $block] eq "NULL"} {
        fail "$views/$block.lef holds no macro $block"
    }
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
foreach block $::env(HANDOFF_BLOCKS) {
    read_liberty $views/${block}_$corner.lib
}

# Link the routed netlist, with each block as its Liberty cell
read_verilog $views/$level.v
link_design $level
puts "handoff read: $level linked, [llength [get_cells *]] instances at the top of its hierarchy"
foreach block $::env(HANDOFF_BLOCKS) {
    set copies [get_cells -quiet -filter "ref_name == $block" *]
    foreach copy $copies {
        if {[get_property $copy is_hierarchical]} {
            fail "[get_full_name $copy] is not linked to the Liberty cell $block"
        }
    }
    puts "handoff read: [llength $copies] instances of $block"
    if {![llength $copies]} {
        fail "$level holds no instance of $block"
    }
}

# Read the extracted wires of this corner, and count the drivers left without them
read_spef $views/${level}_$corner.spef
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set in [open $out/annotation.rpt]
set text [read $in]
close $in
if {[regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> missing names partial]} {
    # Leave out drivers whose net has no load, such as the partitions' rec_last, which the top
    # leaves open, since the extraction writes no wire for them
    set unloaded 0
    foreach name [split [string trim $names] "\n"] {
        set pin [get_pins [string map {[ \\[ ] \\]} [string trim $name]]]
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {[llength $net]} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
        }
        if {[llength $loads]} {
            fail "driver [string trim $name] has loads and no parasitics"
        } else {
            incr unloaded
        }
    }
    puts "handoff read: $missing drivers without parasitics ($unloaded of them without a load), $partial partly annotated"
    if {$partial} {
        fail "$partial drivers partly annotated"
    }
} else {
    fail "the parasitic annotation report could not be read"
}

# Read the constraints behind the built tree, after the wires, so that the budgets count from
# this corner's extracted clock arrival. A session on the plain SDC runs where the sign-off
# command's files are hidden, and makes sure of it.
set sdc $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_HIDDEN)] && [file exists $::env(HANDOFF_HIDDEN)]} {
    fail "$::env(HANDOFF_HIDDEN) can be read in a session that must not see it"
}
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        set_propagated_clock $clock
    }
}
puts "handoff read: $sdc read, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Time every path group
foreach delay {max min} kind {setup hold} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $kind path"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts "handoff read: $level $mode $corner $kind [format %.3f $slack] ns at [get_full_name [get_property $path endpoint]]"
    if {$slack < 0} {
        fail "$kind slack [format %.3f $slack] ns"
    }
}
report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded > $out/paths.rpt

# Write the worst setup and hold slack through each port that is not a clock source
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $::env(HANDOFF_BUDGETS) w]
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set paths [find_timing_paths $side $port -path_delay $delay]
        set slack none
        if {[llength $paths]} {
            set slack [format %.4f [get_property [lindex $paths 0] slack]]
            incr timed
        }
        puts $table "$name $delay $slack"
    }
}
close $table
puts "handoff read: $level $mode $corner $timed port checks timed, table in $::env(HANDOFF_BUDGETS)"

if {[llength $check_faults]} {
    puts "handoff read: $level $mode $corner FAIL, [llength $check_faults] faults"
    exit 1
}
puts "handoff read: $level $mode $corner PASS"
