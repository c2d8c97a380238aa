# Floorplan

source flow/common.tcl

read_verilog $results/synth.v
link_design $level
read_timing

# Make the outline, rows and tracks
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
foreach {layer x_pitch y_pitch x_offset y_offset} $TRACKS {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Place a list of ports along one edge, in order, between two coordinates
proc place_pin_row {patterns edge from to {pitch 0}} {
    global IO_PLACER_H IO_PLACER_V
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set matched {}
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [$block getBTerms] {
            if {[string match $glob [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
                lappend matched [$bterm getName]
            }
        }
        if {$matched eq {}} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    set count [llength $names]
    if {$pitch == 0} {
        set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    } else {
        set from [expr {($from + $to - $pitch * ($count - 1)) / 2.0}]
    }
    set die [$block getDieArea]
    set layer [expr {$edge in {north south} ? $IO_PLACER_V : $IO_PLACER_H}]
    set position $from
    foreach name $names {
        switch $edge {
            north { set location [list $position [microns [$die yMax]]] }
            south { set location [list $position [microns [$die yMin]]] }
            east  { set location [list [microns [$die xMax]] $position] }
            west  { set location [list [microns [$die xMin]] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $names
}

# Place the macros and pins of this level
source flow/floorplan_$level.tcl

# Report ports left without a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no pin"
    }
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

write_db $results/floorplan.odb
