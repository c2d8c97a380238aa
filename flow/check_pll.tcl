# PLL keep-out and supply check

source flow/common.tcl

# Targets of the specification
set keepout_width 15.0
set lane_width 2.0
set open_layer TopMetal2
set supply_volts 1.2
set supply_drop_pct 2.0
set supply_ma 6.0

# Misses that stand in the pending list under this script's keys are reported, not failed
set pending {}
if {[file exists signoff/pending]} {
    set in [open signoff/pending]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*(pll/\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $in
}

set failures 0
proc check {key ok message} {
    global level pending failures
    if {$ok} {
        puts "pass: $message"
    } elseif {"pll/$level/$key" in $pending} {
        puts "pending: $message (pll/$level/$key)"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc box_text {layer x1 y1 x2 y2} {
    return [format "%s (%.2f %.2f) (%.2f %.2f)" $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

# Shapes are lists of layer, four corners in database units and a kind (wire, via, pin)
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
            continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
        }
    }
    return $shapes
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
                continue
            }
            foreach part [$box getViaBoxes] {
                lappend shapes [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax] via]
            }
        }
    }
    return $shapes
}

proc port_shapes {net} {
    set shapes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
            }
        }
    }
    return $shapes
}

proc net_shapes {net} {
    return [concat [wire_shapes $net] [special_shapes $net] [port_shapes $net]]
}

# True when the shape and the box share area, or with touch set, also an edge or a corner
proc meets {shape x1 y1 x2 y2 {touch 0}} {
    lassign $shape layer a1 b1 a2 b2
    if {$touch} {
        return [expr {$a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2}]
    }
    return [expr {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2}]
}

proc within {shape x1 y1 x2 y2} {
    lassign $shape layer a1 b1 a2 b2
    return [expr {$a1 >= $x1 && $b1 >= $y1 && $a2 <= $x2 && $b2 <= $y2}]
}

# Read the layout named by CHECK_DB: a stage (placed, route, final), its database or else its
# DEF, or a path to either, placed by default
set choice [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "placed"}]
set database $choice
if {![regexp {\.(odb|def)$} $choice]} {
    set database $results/$choice.odb
    if {![file exists $database] && [file exists $results/$choice.def]} {
        set database $results/$choice.def
    }
}
puts "checking the PLL keep-out and supplies of $level on $database"
if {![file readable $database]} {
    puts "FAIL: database $database does not exist, so nothing is checked"
    exit 1
}

set stopped [catch {
    if {[string match *.def $database]} {
        read_def $database
    } else {
        read_db $database
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {$level ne "sigchk_top"} {
        error "$level holds no PLL"
    }
    set pll [find_macro $PLL]
    set pll_box [$pll getBBox]

    # Order the layers, to find those below the one that may cross the PLL
    set order {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend order [$layer getName]
            dict set layer_type [$layer getName] [$layer getType]
        }
    }
    if {$open_layer ni $order} {
        error "the technology has no layer $open_layer"
    }
    set closed_layers [lrange $order 0 [expr {[lsearch $order $open_layer] - 1}]]

    # Keep-out: the body and the free north and east sides
    set kx1 [$pll_box xMin]
    set ky1 [$pll_box yMin]
    set kx2 [expr {[$pll_box xMax] + [dbu $keepout_width]}]
    set ky2 [expr {[$pll_box yMax] + [dbu $keepout_width]}]
    puts "keep-out of [$pll getName]: [box_text {} $kx1 $ky1 $kx2 $ky2]"

    # Find every cell and macro in the keep-out, fill included
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst eq $pll || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[meets [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kx1 $ky1 $kx2 $ky2]} {
            lappend intruders [$inst getName]
        }
    }
    check keepout_cells [expr {[llength $intruders] == 0}] \
        "PLL keep-out holds no cell ([llength $intruders] found[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"

    # Count the signal nets that have routing
    set signal_nets 0
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        check routed 0 "no routing exists: none of the $signal_nets signal nets has wires"
    } else {
        check routed [expr {$routed == $signal_nets}] "$routed of $signal_nets signal nets are routed"
    }

    # Lanes: a strip of the north keep-out above each PLL signal pin, open to that pin's net on Metal2
    set lanes {}
    foreach iterm [$pll getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        dict set lanes [[$iterm getNet] getName] [list [[$iterm getMTerm] getName] \
            [expr {$centre - [dbu [expr {$lane_width / 2}]]}] [$pin yMin] [expr {$centre + [dbu [expr {$lane_width / 2}]]}] $ky2]
    }

    # Measure the gaps that the Metal2 obstructions leave across the north keep-out
    set covers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "Metal2" && [$box yMin] <= [$pll_box yMax] && [$box yMax] >= $ky2} {
            lappend covers [list [$box xMin] [$box xMax]]
        }
    }
    set gaps {}
    set x $kx1
    foreach cover [lsort -integer -index 0 $covers] {
        lassign $cover x1 x2
        if {$x1 > $x} {
            lappend gaps [list $x $x1]
        }
        set x [expr {max($x, $x2)}]
    }
    if {$x < $kx2} {
        lappend gaps [list $x $kx2]
    }
    set stray_gaps {}
    foreach gap $gaps {
        lassign $gap x1 x2
        set on_pin 0
        dict for {name lane} $lanes {
            lassign $lane pin lx1 - lx2
            if {$x1 <= ($lx1 + $lx2) / 2 && ($lx1 + $lx2) / 2 <= $x2} {
                set on_pin 1
            }
        }
        if {!$on_pin || $x2 - $x1 > [dbu $lane_width]} {
            lappend stray_gaps [format "%.2f to %.2f um" [microns $x1] [microns $x2]]
        }
    }
    set widths [lmap gap $gaps {expr {[lindex $gap 1] - [lindex $gap 0]}}]
    set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0}]
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
    check lanes [expr {[llength $gaps] == [dict size $lanes] && [llength $stray_gaps] == 0}] \
        [format "Metal2 obstructions leave %d lanes across the north keep-out for %d PLL signal pins, %.2f to %.2f um wide (at most %.1f um)%s" \
            [llength $gaps] [dict size $lanes] [microns $narrowest] [microns $widest] \
            $lane_width [expr {[llength $stray_gaps] ? ", off a pin or too wide: [lrange $stray_gaps 0 4]" : ""}]]

    # Own supply pins, which the supply straps reach through the body from above
    set supply_pins {}
    foreach iterm [$pll getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            set pin [$iterm getBBox]
            dict set supply_pins [[$iterm getNet] getName] [list [[$iterm getMTerm] getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        }
    }

    # Judge every shape below the open layer that enters the body or the keep-out
    puts "tracing routes over the PLL"
    set crossings {}
    set lane_shapes {}
    set lane_widest 0
    set supply_cuts {}
    foreach net [$block getNets] {
        set name [$net getName]
        set shapes [port_shapes $net]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            if {[meets [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kx1 $ky1 $kx2 $ky2]} {
                lappend shapes {*}[wire_shapes $net]
            }
        }
        if {[llength [$net getSWires]] > 0} {
            lappend shapes {*}[special_shapes $net]
        }
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2 kind
            if {$layer ni $closed_layers || ![meets $shape $kx1 $ky1 $kx2 $ky2]} {
                continue
            }

            # Take the part inside the keep-out, since a lane wire runs on beyond it
            set part [list $layer [expr {max($x1, $kx1)}] [expr {max($y1, $ky1)}] [expr {min($x2, $kx2)}] [expr {min($y2, $ky2)}]]
            if {$layer eq "Metal2" && [dict exists $lanes $name]} {
                lassign [dict get $lanes $name] pin lx1 ly1 lx2 ly2
                if {[within $part $lx1 $ly1 $lx2 $ly2]} {
                    dict set lane_shapes $pin 1
                    set lane_widest [expr {max($lane_widest, min($x2 - $x1, $y2 - $y1))}]
                    continue
                }
            }
            if {[dict exists $supply_pins $name]} {
                lassign [dict get $supply_pins $name] pin px1 py1 px2 py2
                if {[within $part $px1 $py1 $px2 $py2]} {
                    dict incr supply_cuts $name [expr {[dict get $layer_type $layer] eq "CUT"}]
                    continue
                }
            }
            lappend crossings "$name [box_text {*}[lrange $shape 0 4]]"
        }
    }
    if {$routed == 0} {
        check crossings 0 "no route over the PLL can be judged, because no routing exists ([llength $crossings] other shapes cross)"
    } else {
        check crossings [expr {[llength $crossings] == 0}] \
            "no route crosses the PLL body or keep-out below $open_layer ([llength $crossings] shapes[expr {[llength $crossings] ? ": [lrange $crossings 0 4]" : ""}])"
    }
    puts [format "allowed: %d Metal2 lanes of %.1f um carry the PLL's own nets across the north keep-out, widest wire %.2f um%s" \
        [dict size $lane_shapes] $lane_width [microns $lane_widest] [expr {[dict size $lane_shapes] ? " ([dict keys $lane_shapes])" : ""}]]
    dict for {name cuts} $supply_cuts {
        puts "allowed: $name lands on its own PLL pin through $cuts cuts inside the pin"
    }

    source flow/check_vdda.tcl
} message]

if {$stopped} {
    puts "FAIL: the check stopped: $message"
    exit 1
}
if {$failures > 0} {
    puts "FAIL: $failures PLL checks of $level failed"
    exit 1
}
puts "PASS: $level keeps its PLL clear and its analog supplies apart"
