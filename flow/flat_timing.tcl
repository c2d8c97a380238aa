# Flat timing of both levels

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out
set_thread_count $::env(FLAT_THREADS)

# Record one figure of the summary, with its verdict where it is judged
set figures {}
proc figure {name value {verdict ""}} {
    global figures mode corner
    set line [string trim "$mode $corner $name $value $verdict"]
    lappend figures $line
    puts "figure: $line"
}

# Judge a figure, and write a time
proc verdict {fails} {
    return [expr {$fails ? "FAIL" : "ok"}]
}

proc format_ns {time} {
    return [format %.3f $time]
}

# Read the views of this corner
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}

# Link the top with the partition's netlist in place of its timing views
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

set partition $::env(FLAT_PARTITION)
set copies [get_cells -filter "ref_name == $partition" *]
if {![llength $copies]} {
    error "$::env(FLAT_TOP) holds no instance of $partition"
}
set instances [lsort [lmap copy $copies {get_full_name $copy}]]
foreach copy $copies {
    if {![get_property $copy is_hierarchical]} {
        error "[get_full_name $copy] is linked to a library cell, not to the netlist of $partition"
    }
    if {![llength [get_cells [get_full_name $copy]/*]]} {
        error "[get_full_name $copy] holds no cells, so an empty module of $partition replaced its netlist"
    }
}
if {$::env(FLAT_INSTANCES) ne ""} {
    set instances $::env(FLAT_INSTANCES)
}
figure partition_copies [join $instances ,]

# Give the partition's own clock crossings their exceptions. The top's SDC times the partition
# through its views, which hide these paths, and the clocks keep their names across the levels.
proc read_crossings {file} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set taken 0
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*set_(max_delay|false_path)\s.*-from \[get_clocks (\S+)\] -to \[get_clocks (\S+)\]} $line -> kind from to]
            && $from in $clocks && $to in $clocks} {
            uplevel #0 $line
            incr taken
        }
    }
    close $in
    return $taken
}

# Find the net that clocks the most registers of a clock directly
proc largest_sink_net {clock} {
    set counts {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict incr counts [get_full_name [get_property $pin net]]
    }
    set largest {"" 0}
    dict for {net count} $counts {
        if {$count > [lindex $largest 1]} {
            set largest [list $net $count]
        }
    }
    return $largest
}

# Read the constraints with ideal clocks
puts "reading $::env(FLAT_TOP_SDC)"
read_sdc $::env(FLAT_TOP_SDC)

# Find the clocks that have a tree. A tree leaves no net that clocks more than 32 registers
# directly, while an unbuilt one has nets with thousands.
set tree_leaf_limit 32
set with_tree {}
set without_tree {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [largest_sink_net $clock] net count
    if {$count == 0} {
        figure "clock $name" "no registers"
    } elseif {$count <= $tree_leaf_limit} {
        lappend with_tree $name
        figure "clock $name" "tree, largest leaf net $count registers"
    } else {
        lappend without_tree $name
        figure "clock $name" "no tree, $net clocks $count registers"
    }
}

# Read the constraints again behind a full tree, so that port budgets take the mean arrival
if {[llength $with_tree] && ![llength $without_tree]} {
    puts "every clock has a tree, reading $::env(FLAT_TOP_SDC) with propagated clocks"
    link_design -hier $::env(FLAT_TOP)
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_TOP_SDC)
}
if {[llength $with_tree]} {
    set_propagated_clock [get_clocks $with_tree]
}
figure partition_crossing_exceptions [read_crossings $::env(FLAT_PARTITION_SDC)]

# Read the parasitics of the top and of each partition copy
if {$::env(FLAT_TOP_SPEF) eq ""} {
    figure parasitics "none, placed netlists" FAIL
} else {
    figure "parasitics top" $::env(FLAT_TOP_SPEF)
    figure "parasitics partition" $::env(FLAT_PARTITION_SPEF)
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
        read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    }
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set in [open $out/annotation.rpt]
    set text [read $in]
    close $in
    if {[regexp {Found (\d+) unannotated drivers} $text -> missing]
        && [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        figure unannotated_drivers $missing [verdict $missing]
        figure partly_annotated_drivers $partial [verdict $partial]
    } else {
        figure parasitic_annotation unread FAIL
    }
}

# Write the worst paths of every group
report_checks -path_delay max -group_path_count 3 -fields {slew cap net} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap net} -digits 3 > $out/hold_paths.rpt

# Record the worst slack of each clock, as the capturing clock
foreach check {setup hold} delay {max min} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst ""
        foreach end [find_timing_paths -path_delay $delay -to $clock -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            figure "$check clock $name" "no paths"
        } else {
            figure "$check clock $name" [format_ns $worst] [verdict [expr {$worst < 0}]]
        }
    }
}

# Record the worst slack of each path group from the endpoint report
foreach check {setup hold} delay {max min} {
    set file $out/$check.end.rpt
    report_checks -path_delay $delay -group_path_count 1 -format end -digits 3 > $file
    set in [open $file]
    set group ""
    set groups 0
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\S+ group (.+)$} $line -> next]} {
            if {$group ne ""} {
                figure "$check group [string map {" " _} $group]" unread FAIL
            }
            set group $next
            incr groups
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            figure "$check group [string map {" " _} $group]" [format_ns $slack] [verdict [expr {$slack < 0}]]
            set group ""
        }
    }
    close $in
    if {$group ne ""} {
        figure "$check group [string map {" " _} $group]" unread FAIL
    }
    if {!$groups} {
        figure "$check groups" none FAIL
    }
}

# Record the worst slack of the paths that the options pick, keeping those that end at a port
# of the top, or those that end elsewhere, and write the worst two
proc crossing {name check delay options ends} {
    global out
    set worst ""
    foreach end [find_timing_paths {*}$options -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        if {[get_property $endpoint is_port] != ($ends eq "ports")} {
            continue
        }
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set startpoint [get_property $end startpoint]
            set path [list [get_full_name $startpoint] [get_full_name $endpoint]]
        }
    }
    if {$worst eq ""} {
        figure "$check $name" "no paths"
        return
    }
    figure "$check $name" [format_ns $worst] [verdict [expr {$worst < 0}]]
    set file [open $out/crossing_paths.rpt a]
    puts $file "$check $name: worst [format_ns $worst], [lindex $path 0] to [lindex $path 1]"
    close $file
    report_checks -from [lindex $path 0] -to [lindex $path 1] -path_delay $delay -fields {slew cap net} -digits 3 >> $out/crossing_paths.rpt
}

# Time every link between the top's registers and each partition copy, both ways, and the
# paths between the top's ports and the copy
file delete $out/crossing_paths.rpt
set registers [all_registers]
set inputs [all_inputs]
foreach instance $instances {
    set pins_in {}
    set pins_out {}
    foreach pin [get_pins $instance/*] {
        if {[llength [get_property $pin clocks]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend pins_in $pin
        } else {
            lappend pins_out $pin
        }
    }
    foreach check {setup hold} delay {max min} {
        crossing "link into $instance" $check $delay [list -from $registers -through $pins_in] inside
        crossing "link out_of $instance" $check $delay [list -through $pins_out] inside
        crossing "port into $instance" $check $delay [list -from $inputs -through $pins_in] inside
        crossing "port out_of $instance" $check $delay [list -through $pins_out] ports
    }
}

# Measure the insertion of the checked clock at every sink of both levels
set clock_name $::env(FLAT_CLOCK)
set limit $::env(FLAT_INSERTION_LIMIT)
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
    figure "insertion $clock_name" "no such clock in this mode"
} elseif {![get_property $clock is_propagated]} {
    figure "insertion $clock_name" "not measured, ideal clock" FAIL
} else {
    figure "insertion $clock_name root" [join [lmap source [get_property $clock sources] {get_full_name $source}] ,]
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        lappend latencies [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set latencies [lsort -real -decreasing -index 0 $latencies]
    set above 0
    set levels {}
    foreach entry $latencies {
        lassign $entry latency name
        if {$latency > $limit} {
            incr above
        }
        set level [lindex [split $name /] 0]
        if {$level ni $instances} {
            set level top
        }
        dict lappend levels $level $latency
    }
    figure "insertion $clock_name sinks" [llength $latencies] [verdict [expr {![llength $latencies]}]]
    if {[llength $latencies]} {
        figure "insertion $clock_name min" [format_ns [lindex $latencies end 0]]
        figure "insertion $clock_name max" [format_ns [lindex $latencies 0 0]]
        figure "insertion $clock_name above_$limit" $above [verdict $above]
        foreach level [concat top $instances] {
            if {[dict exists $levels $level]} {
                set values [dict get $levels $level]
                figure "insertion $clock_name $level" "[format_ns [tcl::mathfunc::min {*}$values]] to [format_ns [tcl::mathfunc::max {*}$values]]"
            }
        }
    }

    # Write the latest sinks, and every one above the limit
    set file [open $out/insertion.rpt w]
    puts $file "Late arrival of $clock_name at its sinks, derates included, latest first"
    foreach entry [lrange $latencies 0 [expr {max($above, 50) - 1}]] {
        puts $file [format "%8.3f %s" {*}$entry]
    }
    close $file
}

# Time the listed outputs from the clock's edge at its source. The SDC counts their output delay
# from the mean arrival at the port registers, where the insertion cancels. Without a reference
# pin the capture edge is the ideal one at the source (u_pll/CLK for clk_chk), so the port must
# settle within the period, less the setup uncertainty and the budget, after that edge.
set source_ports [get_ports -quiet $::env(FLAT_SOURCE_PORTS)]
set source_budget $::env(FLAT_SOURCE_OUTPUT_DELAY)
if {![llength $source_ports]} {
    figure "outputs_from_source $clock_name" "no ports match $::env(FLAT_SOURCE_PORTS)" FAIL
} elseif {![llength $clock]} {
    figure "outputs_from_source $clock_name" "no such clock in this mode"
} elseif {![get_property $clock is_propagated]} {
    figure "outputs_from_source $clock_name" "not timed, ideal clock" FAIL
} else {
    figure "outputs_from_source $clock_name ports" [llength $source_ports]
    figure "outputs_from_source $clock_name budget" [format_ns $source_budget]
    set_output_delay -clock $clock -max $source_budget $source_ports
    set_output_delay -clock $clock -min 0.0 $source_ports

    set file [open $out/source_outputs.rpt w]
    puts $file "Outputs $::env(FLAT_SOURCE_PORTS) timed from the $clock_name edge at its source, budget $source_budget ns"
    close $file
    foreach check {setup hold} delay {max min} {
        set worst ""
        set lines {}
        foreach end [find_timing_paths -path_delay $delay -to $source_ports -group_path_count 1000 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
            lappend lines [format "%-6s %8.3f %s from %s" $check $slack $endpoint [get_full_name [get_property $end startpoint]]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_endpoint $endpoint
            }
        }
        if {$worst eq ""} {
            figure "$check outputs_from_source $clock_name" "no paths" FAIL
            continue
        }
        figure "$check outputs_from_source $clock_name" [format_ns $worst] [verdict [expr {$worst < 0}]]
        figure "$check outputs_from_source $clock_name timed_ports" [llength $lines] [verdict [expr {[llength $lines] != [llength $source_ports]}]]
        set file [open $out/source_outputs.rpt a]
        puts $file [join [lsort $lines] "\n"]
        close $file
        report_checks -to $worst_endpoint -path_delay $delay -format full_clock_expanded -fields {slew cap net} -digits 3 >> $out/source_outputs.rpt
    }
}

# Write the summary, ending with a line that shows that it is complete
set file [open $out/summary.txt w]
foreach line $figures {
    puts $file $line
}
puts $file "$mode $corner complete"
close $file
puts "wrote $out/summary.txt"
