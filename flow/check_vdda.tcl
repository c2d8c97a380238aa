# PLL supply checks

# Read resistance and DC current density per layer from the technology LEF. A rule in a form
# other than a single average figure is kept as unparsed, so that a layer that needs it fails.
proc lef_rules {file} {
    set rules {}
    set layer ""
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        regsub {#.*} $line {} line
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
        } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
            set layer ""
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;$} $line -> value]} {
            dict set rules $layer rpersq $value
        } elseif {[regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;$} $line -> value]} {
            dict set rules $layer resistance $value
        } elseif {[regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$} $line -> value]} {
            dict set rules $layer density $value
        } elseif {[regexp {^DCCURRENTDENSITY} $line]} {
            dict set rules $layer unparsed $line
        }
    }
    close $in
    return $rules
}

proc lef_rule {rules layer key} {
    if {[dict exists $rules $layer unparsed]} {
        error "unparsed current density of $layer: [dict get $rules $layer unparsed]"
    }
    if {![dict exists $rules $layer $key]} {
        error "the technology LEF gives no $key for $layer"
    }
    return [dict get $rules $layer $key]
}

# Supply current of a macro from each Liberty view of it: leakage power over the supply voltage
proc liberty_current {files cell supply} {
    set found {}
    foreach file $files {
        set in [open $file]
        set text [read $in]
        close $in
        if {![regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)(.*)" $text -> body]} {
            continue
        }
        if {![regexp {leakage_power_unit\s*:\s*"?1\s*([pnum]?W)"?\s*;} $text -> unit]} {
            error "$file gives no leakage power unit"
        }
        if {![regexp "voltage_map\\s*\\(\\s*$supply\\s*,\\s*(\[0-9.\]+)\\s*\\)" $text -> volts]} {
            error "$file gives no voltage for $supply"
        }
        if {![regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $body -> power]} {
            error "$file gives no leakage power for $cell"
        }
        set scale [dict get {pW 1e-9 nW 1e-6 uW 1e-3 mW 1.0 W 1e3} $unit]
        lappend found [file tail $file] [expr {$power * $scale / $volts}]
    }
    return $found
}

# Take the current from every Liberty view of the PLL, or the stated figure where it is higher
set master [[$pll getMaster] getName]
set views {}
foreach file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    lappend views {*}[glob -nocomplain [file join [file dirname $file] ${master}_*.lib]]
}
set currents [liberty_current [lsort -unique $views] $master VDDA]
if {[llength $currents] == 0} {
    error "no Liberty view of $master gives its supply current"
}
set current [expr {double($supply_ma)}]
dict for {file amps} $currents {
    puts [format "%s draws %.2f mA from VDDA in %s" $master $amps $file]
    set current [expr {max($current, $amps)}]
}
if {[info exists ::env(PLL_SUPPLY_MA)]} {
    set current [expr {max($current, double($::env(PLL_SUPPLY_MA)))}]
}
puts [format "judging the supplies at %.2f mA" $current]

set rules [lef_rules $::env(TECH_LEF)]
set drops {}
foreach name {VDDA VSSA} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        check supply_pins 0 "$name has no net"
        continue
    }

    # Connections: the PLL's own pin and the port of the same name, nothing else
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $pll || [[$iterm getMTerm] getName] ne $name} {
            lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne $name} {
            lappend others "port [$bterm getName]"
        }
    }
    set own [$pll findITerm $name]
    set joined [expr {$own ne "NULL" && [$own getNet] eq $net}]
    check supply_pins [expr {$joined && [llength $others] == 0}] \
        "$name reaches [expr {$joined ? "[$pll getName]/$name" : "no PLL pin"}] and [llength $others] other pins[expr {[llength $others] ? ": [lrange $others 0 4]" : ""}]"

    # Shapes of the net, and the box around them
    set shapes [net_shapes $net]
    if {[llength $shapes] == 0} {
        check supply_apart 0 "$name has no shapes"
        continue
    }
    set rx1 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set ry1 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set rx2 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set ry2 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]

    # Gather every other shape near it: other nets, pins of instances and their obstructions
    set near {}
    foreach other [$block getNets] {
        if {$other eq $net} {
            continue
        }
        set candidates [concat [special_shapes $other] [port_shapes $other]]
        set wire [$other getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            if {[meets [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rx1 $ry1 $rx2 $ry2 1]} {
                lappend candidates {*}[wire_shapes $other]
            }
        }
        foreach shape $candidates {
            if {[meets $shape $rx1 $ry1 $rx2 $ry2 1]} {
                lappend near [linsert $shape end [$other getName]]
            }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![$inst isPlaced] || ![meets [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rx1 $ry1 $rx2 $ry2 1]} {
            continue
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set rect [$geometry getBox]
                    $transform apply $rect
                    lappend near [list [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin \
                        "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq "NULL"} {
                continue
            }
            set rect [$obstruction getBox]
            $transform apply $rect
            lappend near [list [[$obstruction getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] obstruction \
                "[$inst getName] obstruction"]
        }
    }

    # No shape of the net may touch another net's shape on its layer
    set touches {}
    foreach shape $shapes {
        foreach other $near {
            if {[lindex $other 0] eq [lindex $shape 0] && [meets $shape {*}[lrange $other 1 4] 1]} {
                lappend touches "[lindex $other 6] ([lindex $other 5]) on [box_text {*}[lrange $other 0 4]]"
            }
        }
    }
    set touches [lsort -unique $touches]
    check supply_apart [expr {[llength $touches] == 0}] \
        "$name's [llength $shapes] shapes touch no other net, pin or obstruction ([llength $near] shapes near, [llength $touches] touching[expr {[llength $touches] ? ": [lrange $touches 0 4]" : ""}])"

    # Path: one strap on the open layer from the port to the cuts that land on the PLL pin
    set straps [lsearch -all -inline -index 5 [lsearch -all -inline -index 0 $shapes $open_layer] wire]
    set ports [lsearch -all -inline -index 5 $shapes pin]
    if {![dict exists $supply_pins $name]} {
        check supply_path 0 "$name reaches no supply pin of [$pll getName], so its drop is not judged"
        continue
    }
    lassign [dict get $supply_pins $name] pin px1 py1 px2 py2
    set cuts {}
    foreach shape $shapes {
        if {[dict get $layer_type [lindex $shape 0]] eq "CUT" && [within $shape $px1 $py1 $px2 $py2]} {
            lappend cuts $shape
        }
    }
    if {[llength $straps] != 1 || [llength $ports] != 1 || [llength $cuts] == 0} {
        check supply_path 0 "$name is not one strap from its port to cuts on the PLL pin ([llength $straps] straps, [llength $ports] ports, [llength $cuts] cuts), so its drop is not judged"
        continue
    }
    lassign [lindex $straps 0] layer sx1 sy1 sx2 sy2
    set port [lindex $ports 0]
    set cut_layers [lsort -unique [lmap cut $cuts {lindex $cut 0}]]
    if {[llength $cut_layers] != 1} {
        check supply_path 0 "$name lands on its pin through cuts on [join $cut_layers {, }], so its drop is not judged"
        continue
    }
    set cut_layer [lindex $cut_layers 0]
    set inside [expr {[within $port $sx1 $sy1 $sx2 $sy2] && [llength [lmap cut $cuts {expr {[within $cut $sx1 $sy1 $sx2 $sy2] ? [continue] : 1}}]] == 0}]
    check supply_path $inside "$name runs on one [box_text $layer $sx1 $sy1 $sx2 $sy2] strap from its port to [llength $cuts] $cut_layer cuts on [$pll getName]/$pin"

    # Length from the strap's end at the port to the far edge of the farthest cut, so every cut
    # is charged the whole current
    if {$sy2 - $sy1 >= $sx2 - $sx1} {
        set width [microns [expr {$sx2 - $sx1}]]
        set from_south [expr {abs([lindex $port 2] - $sy1) <= abs([lindex $port 4] - $sy2)}]
        set far [expr {$from_south ? [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 4}]] - $sy1 : $sy2 - [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 2}]]}]
    } else {
        set width [microns [expr {$sy2 - $sy1}]]
        set from_west [expr {abs([lindex $port 1] - $sx1) <= abs([lindex $port 3] - $sx2)}]
        set far [expr {$from_west ? [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]] - $sx1 : $sx2 - [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]}]
    }
    set length [microns $far]
    set strap_ohms [expr {[lef_rule $rules $layer rpersq] * $length / $width}]
    set cut_ohms [expr {[lef_rule $rules $cut_layer resistance] / [llength $cuts]}]
    set drop [expr {$current * ($strap_ohms + $cut_ohms)}]
    dict set drops $name $drop
    puts [format "%s: %.1f um of %.2f um strap (%.4f ohm) and %d cuts (%.4f ohm) drop %.2f mV" \
        $name $length $width $strap_ohms [llength $cuts] $cut_ohms $drop]

    # Current density of the strap per um of width, and of the cuts per um2 of cut area
    set strap_limit [lef_rule $rules $layer density]
    set strap_density [expr {$current / $width}]
    check supply_density [expr {$strap_density <= $strap_limit}] \
        [format "%s strap carries %.3f mA/um (%s allows %.1f mA/um)" $name $strap_density $layer $strap_limit]
    lassign [lindex $cuts 0] - cx1 cy1 cx2 cy2
    set cut_area [expr {[microns [expr {$cx2 - $cx1}]] * [microns [expr {$cy2 - $cy1}]]}]
    set cut_limit [expr {[lef_rule $rules $cut_layer density] * $cut_area}]
    set cut_current [expr {$current / [llength $cuts]}]
    check supply_density [expr {$cut_current <= $cut_limit}] \
        [format "%s via stack carries %.3f mA per cut (%s allows %.1f mA/um2, %.2f mA per %.2f um2 cut)" \
            $name $cut_current $cut_layer [lef_rule $rules $cut_layer density] $cut_limit $cut_area]
}

# Static drop of the supply loop, VDDA down and VSSA up
if {[dict size $drops] == 2} {
    set total [expr {[dict get $drops VDDA] + [dict get $drops VSSA]}]
    set limit [expr {$supply_volts * 1000 * $supply_drop_pct / 100}]
    check supply_drop [expr {$total <= $limit}] [format "VDDA and VSSA drop %.2f mV together, %.3f%% of %.1f V (at most %.1f%%, %.1f mV)" \
        $total [expr {100 * $total / ($supply_volts * 1000)}] $supply_volts $supply_drop_pct $limit]
} else {
    check supply_drop 0 "the drop of VDDA and VSSA is not judged, because a path is missing"
}
