# Antenna diodes at the edges of hardened blocks

# Put a diode on the net of a pin, beside the pin, to be legalized later
proc add_edge_diode {iterm name} {
    global ANTENNA_CELL
    set master [[ord::get_db] findMaster $ANTENNA_CELL]
    set diode [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [pin_centre $iterm] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
}

# Give a diode to each input of the blocks and to each gate that they drive, since their
# abstracts carry no antenna figures and check_antennas cannot see the gates inside them
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $ANTENNA_BLOCKS} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [sta::is_clock [timing_pin $iterm]]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_edge_diode $iterm edge_diode_[incr count]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_edge_diode $load edge_diode_[incr count]
                }
            }
        }
    }
}
puts "placed $count diodes at the edges of the blocks"
global_connect
detailed_placement
