# Routing check on a routed level with one wire taken off

source flow/common.tcl
source tools/pnr_hooks.tcl

read_db $results/route.odb

# Take off the wire of the first routed signal net with three pins or more
set victim ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 3} {
        set victim $net
        break
    }
}
if {$victim eq ""} {
    puts "FAIL: no routed signal net found"
    exit 1
}
odb::dbWire_destroy [$victim getWire]
puts "open_wire: wire of [$victim getName] taken off"

# Expect the check to stop
if {[catch check_routes message]} {
    puts "pass: the routing check failed as it must ($message)"
    exit 0
}
puts "FAIL: the routing check passed with the wire of [$victim getName] taken off"
exit 1
