# Set-up shared by every stage

set level   $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl

set_thread_count $::env(NUM_CORES)

# Read the views, of the slow corner alone or of every corner that the stage names
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
}
set_dont_use $::env(DONT_USE_CELLS)

# Find the one macro whose path holds the given instance name
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && $name in [split [$inst getName] "./"]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Give every cut the resistance of the technology LEF, for estimates and extraction alike. The
# platform's estimate takes 2 ohm a cut where the LEF gives 20, which hid slews of up to 2.2 ns on
# the top's long reset and scan-enable nets.
proc set_cut_resistances {} {
    global CUT_RESISTANCE
    foreach {name ohms} $CUT_RESISTANCE {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
        if {$name ne "Cont"} {
            set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        }
    }
}

# Return the kind of a timing corner of the session (slow, typ or fast). A session with one
# corner holds the views that CORNER names, the slow ones by default.
proc corner_kind {corner} {
    if {$corner in {slow typ fast}} {
        return $corner
    }
    if {[info exists ::env(CORNER)]} {
        return $::env(CORNER)
    }
    return slow
}

# Give each corner's wire estimates the platform's values with that corner's capacitance
proc set_corner_wire_rc {} {
    global CORNER_CAPACITANCE
    source $::env(PLATFORM_DIR)/setRC.tcl
    set in [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $in] "\n"]
    close $in
    foreach corner [sta::corners] {
        set scale [dict get $CORNER_CAPACITANCE [corner_kind [$corner name]]]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || ![regexp -- {-capacitance\s+(\S+)} $line -> value]} {
                continue
            }
            regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$value * $scale}]" line
            eval $line -corner [$corner name]
        }
    }
}

# Write the extraction rules of a corner into the results, with every capacitance of the
# nominal rules scaled, and return the file. Rows of the resistance tables hold widths and
# spacings where the others hold capacitances, so only their resistances are kept.
proc corner_rules {kind} {
    global EXTRACTION_RULES CORNER_CAPACITANCE
    set scale [dict get $CORNER_CAPACITANCE $kind]
    set file [file join $::results rcx_$kind.rules]
    set in [open $EXTRACTION_RULES]
    set out [open $file.new w]
    set table ""
    set scaled 0
    foreach line [split [read $in] "\n"] {
        if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
            puts $out $line
            continue
        }
        if {$table ne "RESOVER" && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
            && [string is double -strict $distance] && [string is double -strict $resistance]} {
            set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
            incr scaled
        }
        puts $out $line
    }
    close $in
    close $out
    if {$scaled == 0} {
        error "no capacitance rows in $EXTRACTION_RULES"
    }
    file rename -force $file.new $file
    return $file
}

# Load the timing set-up of the session's corners
proc read_timing {} {
    global TIMING_DERATE
    read_sdc $::env(SDC_FILE)
    set_corner_wire_rc
    set_cut_resistances

    # Leave the test inputs of FLOW_FREE_INPUTS free in the flow, where their case analysis would
    # make them constants whose slew the timer ignores, and bound them loosely from the first
    # clock so that their loads stay constrained. Repair then keeps their nets to the slew limit,
    # which sign-off checks in both modes, and the tester changes them only between sequences.
    # Drop their hold check, which sign-off never makes, since its repair would only pad their
    # trees with delay cells.
    global FLOW_FREE_INPUTS
    foreach name $FLOW_FREE_INPUTS {
        if {[llength [get_ports -quiet $name]]} {
            unset_case_analysis [get_ports $name]
            set_input_delay 0.0 -clock [lindex [all_clocks] 0] [get_ports $name]
            set_max_delay -ignore_clock_latency 20.0 -from [get_ports $name]
            set_false_path -hold -from [get_ports $name]
        }
    }

    # Drop the paths from the inputs of FLOW_BYPASS_INPUTS to register data pins. They reach data
    # pins only through the scan bypass of the reset synchronizers, which scan_mode, free in the
    # flow, opens, and sign-off holds scan_mode at 0 in the functional mode.
    global FLOW_BYPASS_INPUTS
    if {[info exists FLOW_BYPASS_INPUTS]} {
        foreach name $FLOW_BYPASS_INPUTS {
            set_false_path -from [get_ports $name] -to [all_registers -data_pins]
        }
    }

    # Bounds that the flow adds to the level's constraints, each {from_port to_pin ns} with its
    # reason in the level's settings. They apply only while from_port is no clock, since they
    # shape the functional-mode repair of nets that carry a clock only in another mode.
    global FLOW_MAX_DELAYS
    if {[info exists FLOW_MAX_DELAYS]} {
        foreach {from to bound} $FLOW_MAX_DELAYS {
            if {![llength [get_ports -quiet $from]] || ![llength [get_pins -quiet $to]]} {
                error "flow bound from $from to $to: no such port or pin"
            }
            if {![llength [get_clocks -quiet $from]]} {
                set_max_delay -ignore_clock_latency $bound -from [get_ports $from] -to [get_pins $to]
            }
        }
    }
    # Tighter bounds between two clocks for the flow alone, each {from to ns} with its reason in
    # the level's settings. They apply in the modes that have both clocks.
    global FLOW_CLOCK_MAX_DELAYS
    if {[info exists FLOW_CLOCK_MAX_DELAYS]} {
        foreach {from to bound} $FLOW_CLOCK_MAX_DELAYS {
            if {[llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
                set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }
    # Give the inputs of FLOW_EARLY_INPUTS, each {ports clock ns}, an earliest arrival that many
    # ns before the clock's mean register arrival, in the modes that have the clock
    global FLOW_EARLY_INPUTS
    if {[info exists FLOW_EARLY_INPUTS]} {
        foreach {ports clock early} $FLOW_EARLY_INPUTS {
            if {[llength [get_clocks -quiet $clock]]} {
                set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$early}] [get_ports $ports]
            }
        }
    }

    # Time the outputs of FLOW_SOURCE_OUTPUTS, {ports clock ns}, from the clock's edge at its
    # source in the flow too, where the constraints count them from the registers' mean arrival
    global FLOW_SOURCE_OUTPUTS
    if {[info exists FLOW_SOURCE_OUTPUTS]} {
        lassign $FLOW_SOURCE_OUTPUTS ports clock delay
        if {[llength [get_clocks -quiet $clock]]} {
            set_output_delay -max -clock $clock $delay [get_ports $ports]
        }
    }
    set file [open $::env(SDC_FILE)]
    set sdc [read $file]
    close $file
    if {![regexp -line {^\s*set_timing_derate} $sdc]} {
        set_timing_derate -early [expr {1.0 - $TIMING_DERATE}]
        set_timing_derate -late [expr {1.0 + $TIMING_DERATE}]
    }
}

# Add the cells whose names match the patterns to the group of a fence
proc fence_cells {name patterns} {
    set block [ord::get_db_block]
    set group [lindex [[$block findRegion $name] getGroups] 0]
    set fenced 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr fenced
                break
            }
        }
    }
    puts "fenced $fenced cells into $name"
}

# Add to a fence the combinational cells of the fan-in cones of the fenced registers, up to
# registers, memories and ports, so that the logic between fenced registers stays with them
proc fence_cones {name} {
    set block [ord::get_db_block]
    set group [lindex [[$block findRegion $name] getGroups] 0]
    set front {}
    foreach inst [$group getInsts] {
        lappend front $inst
    }
    set fenced 0
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$source getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]} {
                    continue
                }
                $group addInst $source
                lappend next $source
                incr fenced
            }
        }
        set front $next
    }
    puts "fenced $fenced cells of the cones into $name"
}

# Add to a fence the combinational cells between the given output ports and the registers that
# drive them
proc fence_port_cones {name patterns} {
    set block [ord::get_db_block]
    set group [lindex [[$block findRegion $name] getGroups] 0]
    set nets {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set fenced 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$source getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]} {
                continue
            }
            $group addInst $source
            incr fenced
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    puts "fenced $fenced cells between the ports and their registers into $name"
}

# Add new cells to the fences: those named after fenced cells, and the unfenced ones that
# repairs put inside a fence, which legalizing would otherwise push out of it
proc join_fences {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        fence_cells [$region getName] [set ::[string toupper [$region getName]]_CELLS]
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {[$boundary xMin] <= $x && $x < [$boundary xMax] && [$boundary yMin] <= $y && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "joined $joined cells to fence [$region getName]"
    }
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Return the timing pin of an instance pin, whose name may hold brackets
proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Return the centre of an instance pin in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
