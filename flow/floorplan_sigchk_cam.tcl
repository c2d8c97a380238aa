# Partition floorplan: memory stack and pins

# Stack the record memories against the west edge from the south
set x [microns [$die xMin]]
set y [microns [$die yMin]]
foreach {name orientation space} $MACRO_STACK {
    set inst [find_macro $name]
    set y [expr {$y + $space}]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts "placed [$inst getName] $orientation at [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
    set y [microns [[$inst getBBox] yMax]]
}

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

# Place the taps on the north edge and the rest under the column
place_pin_row $PINS_NORTH north [microns [$die xMin]] [microns [$die xMax]] $PINS_NORTH_PITCH
place_pin_row $PINS_SOUTH south {*}$PINS_SOUTH_SPAN
