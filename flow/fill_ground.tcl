# Fill as grounded metal, for a timing estimate

source flow/common.tcl
source flow/settings/closure.tcl

read_db $results/eco.odb
set out $::env(FILL_GROUND_DIR)
file mkdir $out

# Draw every fill rectangle as a wire of the ground net
set ground [[ord::get_db_block] findNet VSS]
if {$ground eq "NULL"} {
    error "no net VSS"
}
set wire [odb::dbSWire_create $ground ROUTED]
set count 0
set in [open $::env(FILL_RECTS)]
while {[gets $in line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "fill rectangle on unknown layer $name"
    }
    # A DEF wire needs an even width, so an odd rectangle loses 1 nm on its upper side
    set x2 [expr {$x2 - ($x2 - $x1) % 2}]
    set y2 [expr {$y2 - ($y2 - $y1) % 2}]
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 NONE
    incr count
}
close $in
if {$count == 0} {
    error "no fill rectangle in $::env(FILL_RECTS)"
}
puts "fill ground: $count rectangles on VSS"

# Keep the copy for a sign-off timing run on it
write_def $out/ground.def

# Extract each corner as the final stage does, keeping its rules with the estimate
set results $out
foreach kind $::env(FILL_CORNERS) {
    extract_parasitics -ext_model_file [corner_rules $kind]
    write_spef $out/$kind.spef
}
