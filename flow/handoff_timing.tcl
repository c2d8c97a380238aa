# Top's hand-off views read back

set views  $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_CHECK_DIR)/$corner
set top    sigchk_top
file mkdir $out
set_thread_count $::env(NUM_CORES)

set check_faults {}
proc fail {text} {
    global check_faults
    lappend check_faults $text
    puts "FAIL $text"
}

# Read the technology, the block's LEF and its Liberty of this corner, and the kit's cells that
# the SDC names as drivers
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$top.lef
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $views/${top}_$corner.lib

# Write a wrapper that holds one instance of the block, with a port for each of its signal pins
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "no macro $top in $views/$top.lef"
}
set lef_pins {}
set supply_pins {}
set buses {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
        continue
    }
    lappend lef_pins $name
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        if {![dict exists $buses $base]} {
            dict set buses $base [list $direction $index]
        } else {
            lassign [dict get $buses $base] direction highest
            dict set buses $base [list $direction [expr {max($highest, $index)}]]
        }
    } else {
        dict set buses $name [list $direction ""]
    }
}
puts "handoff timing: $top has [llength $lef_pins] signal pins and the supply pins [lsort $supply_pins] in the LEF"

set wrapper [open $out/${top}_wrapper.v w]
puts $wrapper "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
    lassign $shape direction highest
    set range [expr {$highest eq "" ? "" : " \[$highest:0\]"}]
    puts $wrapper "  $direction$range $name;"
}
set connections [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}]
puts $wrapper "  $top u_top ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/${top}_wrapper.v
link_design ${top}_wrapper

# Compare the Liberty cell's pins with the LEF's
set liberty_pins [lmap pin [get_pins u_top/*] {string range [get_full_name $pin] 6 end}]
foreach name [lsort $lef_pins] {
    if {$name ni $liberty_pins} {
        fail "pin $name is in the LEF and not in the Liberty"
    }
}
foreach name [lsort $liberty_pins] {
    if {$name ni $lef_pins} {
        fail "pin $name is in the Liberty and not in the LEF"
    }
}
puts "handoff timing: [llength $liberty_pins] pins in the Liberty"

# Take the top's committed constraints, but for the objects inside the block, which the model
# hides. clk_chk, created on the PLL's output pin, becomes a virtual clock, the taps count from
# the clk_pix port since the wrapper holds no partition, and the bounds into the PLL's pins go.
# The plain SDC cannot serve here, since its budgets count from pins inside the block.
set in [open constraints/$top.func.sdc]
set text [read $in]
close $in
set virtual [regsub -all {(create_clock [^\n\[]*)\[get_pins [^\]]+\]} $text {\1} text]
set partitions [regsub -all {\[get_property \[get_cells [^\]]+\] is_hierarchical\]} $text 1 text]
puts "handoff timing: $virtual clock made virtual, $partitions partition test taken as hierarchical"
set commands {}
set command ""
foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
        lappend commands $command
        set command ""
    }
}
set dropped 0
foreach command $commands {
    if {[regexp {get_pins} $command] && ![regexp {^\s*(foreach|if)\s} $command]} {
        puts "handoff timing: left out [string trim $command]"
        incr dropped
        continue
    }
    uplevel #0 $command
}
puts "handoff timing: [llength $commands] commands of the SDC, $dropped left out"

# Ports that the model must leave without an arc, with the reason
set no_arc {
    {^fault_(any|cam\[[0-9]+\])$} "clk_chk comes from the PLL inside the block, so no clock pin of the model launches it"
    {^ahb_htrans\[0\]$}            "the subordinate reads only ahb_htrans[1], so the port reaches no register"
}
proc expected_no_arc {name} {
    global no_arc
    foreach {pattern reason} $no_arc {
        if {[regexp $pattern $name]} {
            return $reason
        }
    }
    return ""
}

# Time each port group of the SDC against the model, and judge it if asked
proc time_groups {mode judge} {
    global groups corner out
    set report [open $out/handoff_timing.rpt a]
    foreach {group ports} $groups {
        set timed 0
        set untimed {}
        set worst(max) ""
        set worst(min) ""
        set arrivals {}
        foreach port $ports {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            set found 0
            foreach delay {max min} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
                } else {
                    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
                }
                if {![llength $paths]} {
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                if {$slack eq "INF" || $slack eq "-INF"} {
                    continue
                }
                set found 1
                if {$worst($delay) eq "" || $slack < [lindex $worst($delay) 0]} {
                    set worst($delay) [list $slack $name]
                }
                if {$direction eq "output" && $delay eq "max"} {
                    lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
                }
            }
            if {$found} {
                incr timed
            } else {
                lappend untimed $name
            }
        }

        set line "handoff timing: $corner $mode $group: [llength $ports] ports, $timed timed"
        foreach delay {max min} kind {setup hold} {
            if {$worst($delay) ne ""} {
                lassign $worst($delay) slack name
                append line ", $kind [format %.3f $slack] ns at $name"
                if {$slack < 0 && $judge} {
                    fail "$mode $group $kind slack [format %.3f $slack] ns at $name"
                }
            }
        }
        if {[llength $arrivals]} {
            set arrivals [lsort -real $arrivals]
            append line ", clock to output [format %.3f [lindex $arrivals 0]] to [format %.3f [lindex $arrivals end]] ns"
        }
        puts $line
        puts $report $line
        foreach name $untimed {
            set reason [expected_no_arc $name]
            if {$reason eq ""} {
                fail "$mode $group port $name has no arc in the model"
            } else {
                puts "handoff timing: $corner $mode $group: $name untimed, $reason"
                puts $report "$mode $group $name untimed: $reason"
            }
        }
    }
    close $report

    # Keep the worst paths of each group
    foreach {group ports} $groups {
        set paths $out/handoff_paths_$mode.rpt
        if {[get_property [lindex $ports 0] direction] eq "input"} {
            report_checks -from $ports -path_delay min_max -format full_clock_expanded >> $paths
        } else {
            report_checks -to $ports -path_delay min_max -format full_clock_expanded >> $paths
        }
    }
}

set groups [list taps $taps ahb_inputs $ahb_inputs hresetn [get_ports hresetn] ahb_outputs $ahb_outputs faults $faults]
file delete $out/handoff_timing.rpt $out/handoff_paths_budget.rpt $out/handoff_paths_pin.rpt

# Judge the budgets with ideal clocks. The timer then takes each clock's insertion, which the
# model's clock-tree arcs give, off the block's clock pin, so its registers are clocked at the
# port's edge and the port delays count from them, as the SDC counts them from their mean arrival.
time_groups budget 1

# Show what the chip sees at the pins with propagated clocks, where the insertion stays in every
# arc. This is not judged, because the chip's tree decides how much of it the chip balances.
set_propagated_clock [all_clocks]
time_groups pin 0

if {[llength $check_faults]} {
    puts "handoff timing: $corner FAIL, [llength $check_faults] faults"
    exit 1
}
puts "handoff timing: $corner PASS"
