# Abstract of a level

source flow/common.tcl

read_db $results/eco.odb

# Time from a copy of the SDC without driving cells, whose delay the model would carry into every arc
set in [open $::env(SDC_FILE)]
set out [open $results/abstract.sdc w]
foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} {
        puts $out $line
    }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $results/abstract.sdc
set_propagated_clock [all_clocks]
set_cut_resistances
# Return the pieces of a box outside a hole, both as {x0 y0 x1 y1}
proc subtract_box {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole left bottom right top
    if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$bottom > $y0} {
        lappend pieces [list $x0 $y0 $x1 $bottom]
    }
    if {$top < $y1} {
        lappend pieces [list $x0 $top $x1 $y1]
    }
    set low [expr {max($y0, $bottom)}]
    set high [expr {min($y1, $top)}]
    if {$left > $x0} {
        lappend pieces [list $x0 $low $left $high]
    }
    if {$right < $x1} {
        lappend pieces [list $right $low $x1 $high]
    }
    return $pieces
}

set corner $::env(CORNER)
extract_parasitics -for_timing -ext_model_file [corner_rules $corner]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef

    # Block the layers above the level's routing only where they hold supply wires that are no
    # pin (the top's VDDA and VSSA straps over the PLL). The parent reaches the supply pins on
    # these layers, the partition's TopMetal1 stripes from TopVia2 and the top's TopMetal2
    # stripes from the chip grid, and a bloated blockage would bar it from them.
    set block [ord::get_db_block]
    set highest [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
    set open_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} {
            lappend open_layers [$layer getName]
        }
    }
    set supply_obstructions ""
    foreach name $open_layers {
        set pins {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $name} {
                        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set rects {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $name} {
                        continue
                    }
                    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                    foreach pin $pins {
                        set pieces [concat {*}[lmap piece $pieces {subtract_box $piece $pin}]]
                    }
                    lappend rects {*}$pieces
                }
            }
        }
        if {[llength $rects]} {
            append supply_obstructions "    LAYER $name ;\n"
            foreach rect $rects {
                append supply_obstructions "     RECT  [join [lmap value $rect {microns $value}]] ;\n"
            }
        }
        puts "abstract: [llength $rects] supply obstructions on $name"
    }

    set in [open $results/$level.lef]
    set text [read $in]
    close $in
    set split [string first "\n  OBS" $text]
    set obstructions [string range $text $split end]
    foreach name $open_layers {
        regsub "\n\\s*LAYER $name ;(\n\\s*RECT\[^\n\]*)+" $obstructions "" obstructions
    }
    set end [string first "\n  END\n" $obstructions]
    set obstructions "[string range $obstructions 0 $end]$supply_obstructions[string range $obstructions $end+1 end]"
    set out [open $results/$level.lef w]
    puts -nonewline $out "[string range $text 0 [expr {$split - 1}]]$obstructions"
    close $out
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
