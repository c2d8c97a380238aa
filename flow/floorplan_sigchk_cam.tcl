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

# Fence the raw memories' pin registers, the raw record update and the pairing, with the logic
# ahead of their registers, into the channel between the raw memories
set raw_mem0 [[find_macro u_raw_mem0] getBBox]
set raw_mem1 [[find_macro u_raw_mem1] getBBox]
set region [odb::dbRegion_create $block channel]
odb::dbBox_create $region [$die xMin] [$raw_mem0 yMax] [$die xMax] [$raw_mem1 yMin]
$region setRegionType INCLUSIVE
odb::dbGroup_create $region channel
fence_cells channel $CHANNEL_CELLS
fence_cones channel

# Keep the column beside the upper memories free of cells, so that every track there carries
# the buses between the channel and the statistics engines
set lowest [[find_macro [lindex $COLUMN_FREE_BESIDE 0]] getBBox]
set highest [[find_macro [lindex $COLUMN_FREE_BESIDE end]] getBBox]
odb::dbBlockage_create $block [$lowest xMax] [$lowest yMin] [$die xMax] [$highest yMax]

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

# Place the taps on the north edge and the rest under the column
place_pin_row $PINS_NORTH north [microns [$die xMin]] [microns [$die xMax]] $PINS_NORTH_PITCH
place_pin_row $PINS_SOUTH south {*}$PINS_SOUTH_SPAN
