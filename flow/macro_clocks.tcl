# Memory clocks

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
proc attach_macro_clocks {detached} {
    global MACRO_CLOCK_ADVANCE MACRO_CLOCK_BUFFER MACRO_CLOCK_REACH CTS_CLUSTER_SIZE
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
