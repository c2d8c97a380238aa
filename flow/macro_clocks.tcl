# Memory clocks

# Hold the free test inputs at their functional value (1) or free them again (0) around a reading
# of clock arrivals. Free, scan_mode lets the test clock's way through the clock multiplexers set
# the latest arrival: one run read the registers of u_log_mem's read data at 7.65 ns, where the
# checker clock reaches them at 3.31 ns, and clocked that memory 0.36 ns after them.
proc functional_arrivals {held} {
    global FLOW_FREE_INPUTS
    foreach name $FLOW_FREE_INPUTS {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            continue
        }
        if {$held} {
            set_case_analysis 0 $port
        } else {
            unset_case_analysis $port
        }
    }
}

# Return {iterm net} of every memory clock pin, taken off its net so that the tree builder leaves
# the memories out of its balance
proc detach_macro_clocks {} {
    global MACRO_CLOCK_PINS
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $MACRO_CLOCK_PINS && [$iterm getNet] ne "NULL"} {
                lappend detached [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
    }
    puts "detached [llength $detached] memory clock pins"
    return $detached
}

# Return the mean late arrival of the clock pins of the registers that a memory's outputs feed
proc capture_latency {inst} {
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst || ![$load isInputSignal]} {
                continue
            }
            foreach pin [$cell getITerms] {
                if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
                    continue
                }
                set clock_pin [timing_pin $pin]
                if {[sta::is_clock $clock_pin]} {
                    set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
                    incr count
                }
            }
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$total / $count}]
}

# Hang each memory clock pin on a buffer of its own beside the pin, fed from the tree net whose
# arrival puts the pin MACRO_CLOCK_ADVANCE ahead of the registers that capture the read data.
# The memories' read paths take most of the period, while their inputs have time to spare.
# With MACRO_CLOCK_EARLY_CAPTURE the advance counts from the registers' early arrival, which a
# setup check takes, in place of their late one.
proc attach_macro_clocks {detached} {
    global MACRO_CLOCK_ADVANCE MACRO_CLOCK_BUFFER MACRO_CLOCK_REACH CTS_CLUSTER_SIZE
    global MACRO_CLOCK_EARLY_CAPTURE TIMING_DERATE
    set block [ord::get_db_block]
    set buffer_delay 0.15
    foreach entry $detached {
        lassign $entry iterm root
        set inst [$iterm getInst]
        lassign [pin_centre $iterm] x y
        set latency [capture_latency $inst]
        if {$latency eq ""} {
            error "no capture registers found behind [$inst getName]"
        }
        if {$MACRO_CLOCK_EARLY_CAPTURE} {
            set latency [expr {$latency * (1.0 - $TIMING_DERATE) / (1.0 + $TIMING_DERATE)}]
        }
        set target [expr {$latency - $MACRO_CLOCK_ADVANCE - $buffer_delay}]

        # Pick the tree net nearest the target among drivers within reach
        set best $root
        set best_gap inf
        foreach net [concat [list $root] [$block getNets]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" && $net ne $root} {
                continue
            }
            if {$net ne $root} {
                set driver_name [[$driver getInst] getName]
                if {![string match clkbuf_* $driver_name] || [llength [$net getITerms]] > $CTS_CLUSTER_SIZE} {
                    continue
                }
                lassign [pin_centre $driver] dx dy
                if {abs($dx - $x) + abs($dy - $y) > [dbu $MACRO_CLOCK_REACH]} {
                    continue
                }
                set pin [timing_pin $driver]
                if {![sta::is_clock $pin]} {
                    continue
                }
                set arrival [get_property $pin arrival_max_rise]
            } else {
                set arrival 0.0
            }
            set gap [expr {abs($arrival - $target)}]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }

        $iterm connect $best
        set name [string map {. _ / _} [$inst getName]]_clock
        set buffer [insert_buffer -buffer_cell $MACRO_CLOCK_BUFFER \
            -load_pins [timing_pin $iterm] \
            -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]
        set_dont_touch $buffer
        puts [format "memory %s clocked from %s, target %.3f ns at the buffer input" \
            [$inst getName] [$best getName] $target]
    }
}

# Return the mean late arrival at the clock pins of a clock's registers, memories left out
proc mean_register_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Delay the tree behind a driver pin with delay cells at its root, until the mean latency of its
# clock's registers reaches that of a reference clock. In shift mode every tree carries the test
# clock, and the crossings between the trees then become timed paths whose hold needs trees
# that arrive together.
proc match_clock_latency {clock driver reference} {
    global CLOCK_DELAY_CELL
    set net [get_nets -of_objects [get_pins $driver]]
    set target [expr {[mean_register_latency $reference] - 0.05}]
    set added 0
    while {[set mean [mean_register_latency $clock]] < $target && $added < 20} {
        insert_buffer -buffer_cell $CLOCK_DELAY_CELL -net $net -buffer_name ${clock}_delay -net_name ${clock}_delay
        incr added
    }
    puts [format "clock %s: %d delay cells, mean latency %.3f ns against %.3f ns of %s" \
        $clock $added $mean [expr {$target + 0.05}] $reference]
}

# Return {iterm net} of the clock pin of every register that EARLY_CLOCK_CELLS names, taken off
# its net so that the tree builder leaves the registers out of its balance
proc detach_early_clocks {} {
    global EARLY_CLOCK_CELLS EARLY_CLOCK_PIN
    if {![info exists EARLY_CLOCK_CELLS]} {
        return {}
    }
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $EARLY_CLOCK_CELLS {
            if {[string match $pattern [$inst getName]]} {
                set iterm [$inst findITerm $EARLY_CLOCK_PIN]
                lappend detached [list $iterm [$iterm getNet]]
                $iterm disconnect
                break
            }
        }
    }
    if {![llength $detached]} {
        error "no register matches $EARLY_CLOCK_CELLS"
    }
    puts "detached [llength $detached] register clock pins for the early branch"
    return $detached
}

# Hang the detached register clock pins on one buffer at their centre, fed from the tree net
# within reach whose arrival puts the pins nearest EARLY_CLOCK_ADVANCE ahead of the mean arrival
# of the clock's other registers
proc attach_early_clocks {detached} {
    global EARLY_CLOCK EARLY_CLOCK_ADVANCE EARLY_CLOCK_BUFFER EARLY_CLOCK_REACH
    if {![llength $detached]} {
        return
    }
    set block [ord::get_db_block]
    set buffer_delay 0.15
    set x 0
    set y 0
    set roots {}
    foreach entry $detached {
        lassign $entry iterm root
        lassign [pin_centre $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        if {$root ni $roots} {
            lappend roots $root
        }
    }
    if {[llength $roots] != 1} {
        error "the early branch's registers hang on [llength $roots] clock nets"
    }
    set x [expr {$x / [llength $detached]}]
    set y [expr {$y / [llength $detached]}]
    set mean [mean_register_latency $EARLY_CLOCK]
    set target [expr {$mean - $EARLY_CLOCK_ADVANCE - $buffer_delay}]

    # Collect the nets of the tree below the registers' own clock net
    set tree {}
    set front [list [lindex $roots 0]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            lappend tree $net
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }

    # Pick the tree net nearest the target among drivers within reach
    set best ""
    set best_gap inf
    set best_arrival 0.0
    foreach net $tree {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        lassign [pin_centre $driver] dx dy
        if {abs($dx - $x) + abs($dy - $y) > [dbu $EARLY_CLOCK_REACH]} {
            continue
        }
        set pin [timing_pin $driver]
        if {![sta::is_clock $pin]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set gap [expr {abs($arrival - $target)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "no clock tree net within $EARLY_CLOCK_REACH um of the early branch's registers"
    }

    set pins {}
    foreach entry $detached {
        set iterm [lindex $entry 0]
        $iterm connect $best
        lappend pins [timing_pin $iterm]
    }
    set buffer [insert_buffer -buffer_cell $EARLY_CLOCK_BUFFER -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name early_clock -net_name early_clock]
    set_dont_touch $buffer
    puts [format "early branch of %d registers clocked from %s at %.3f ns, target %.3f ns at the buffer input, registers of %s at %.3f ns" \
        [llength $detached] [$best getName] $best_arrival $target $EARLY_CLOCK $mean]
}
