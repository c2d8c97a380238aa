# Write pins of the bridged memories

# Every register behind a memory's write enable, read enable and write data must be free of an
# asynchronous set or reset, so that no reset or loss of lock can change these pins between two
# clock edges. A register without a reset has its reset pin tied high in this kit.

set netlist  [lindex $argv 0]
set memories [lrange $argv 1 end]
set pins     {A_WEN A_REN A_DIN*}
set async    {RESET_B SET_B}
set tie      sg13g2_tiehi

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

set failed 0
foreach memory $memories {
    set macro [get_cells -quiet $memory.u_macro]
    if {[llength $macro] != 1} {
        puts "FAIL $memory: no macro $memory.u_macro in $netlist"
        incr failed
        continue
    }

    # Collect the start points of each pin's fan-in
    set targets {}
    foreach pattern $pins {
        set targets [concat $targets [get_pins -quiet -of_objects $macro -filter "name =~ $pattern"]]
    }
    if {[llength $targets] == 0} {
        puts "FAIL $memory: none of the pins $pins found"
        incr failed
        continue
    }
    set registers {}
    set bad {}
    foreach target $targets {
        foreach start [get_fanin -to $target -startpoints_only] {
            set name [get_full_name $start]
            if {[get_property $start is_port]} {
                lappend bad "$name (port)"
                continue
            }
            set cell [get_cells -of_objects $start]
            if {![get_property $start is_register_clock]} {
                lappend bad "$name (not a register clock)"
                continue
            }
            dict set registers [get_full_name $cell] $cell
        }
    }

    # Judge each register by what drives its asynchronous pins
    set clean 0
    dict for {name cell} $registers {
        set held 1
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[lsearch -exact $async [get_name $pin]] < 0} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            set refs {}
            foreach driver $drivers {
                lappend refs [get_property [get_cells -of_objects $driver] ref_name]
            }
            if {[llength $refs] != 1 || [lindex $refs 0] ne $tie} {
                set held 0
                lappend bad "$name ([get_name $pin] from [join $refs ,])"
            }
        }
        incr clean $held
    }
    set total [dict size $registers]
    if {[llength $bad] > 0} {
        puts "FAIL $memory: [llength $bad] of the start points behind $pins can change between clock edges"
        foreach item [lsort -unique $bad] {
            puts "    $item"
        }
        incr failed
    } elseif {$total == 0} {
        puts "FAIL $memory: no register found behind $pins"
        incr failed
    } else {
        puts "PASS $memory: $total registers behind $pins, none with an asynchronous set or reset"
    }
}

if {$failed > 0} {
    puts "memory write pins: $failed of [llength $memories] memories FAILED"
    exit 1
}
puts "memory write pins: all [llength $memories] memories passed"
exit 0
