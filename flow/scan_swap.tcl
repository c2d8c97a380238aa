# Scan flop swap

source flow/common.tcl

read_db $results/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en drives no net"
}

# Swap each flop for its scan twin, keeping its name, nets and fence
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![dict exists $SCAN_TWINS [$master getName]]} {
        if {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
            error "[$inst getName] is a [$master getName] with no scan twin"
        }
        continue
    }
    set twin [$db findMaster [dict get $SCAN_TWINS [$master getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

write_db $results/scan.odb
