# Stage summary

# Write cells, utilization and slack per clock of the loaded design
proc write_summary {file} {
    set block [ord::get_db_block]
    set cells 0
    set buffers 0
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        }
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set row_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set out [open $file w]
    puts $out [format "cells %d" $cells]
    puts $out [format "cells_without_buffers %d" [expr {$cells - $buffers}]]
    puts $out [format "cell_area_um2 %.0f" [expr {$cell_area / $units / $units}]]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
    set corners [sta::corners]
    foreach corner $corners {
        set suffix [expr {[llength $corners] > 1 ? " [$corner name]" : ""}]
        foreach check {setup hold} delay {max min} {
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set worst inf
                set total 0.0
                set failing 0
                foreach slack [report_checks_slacks $name $delay [$corner name]] {
                    if {$slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                if {$worst eq "inf"} {
                    puts $out [format "%s %s%s no paths" $check $name $suffix]
                } else {
                    puts $out [format "%s %s%s worst %.3f tns %.3f failing %d" $check $name $suffix $worst $total $failing]
                }
            }
        }
    }
    close $out
    puts [exec cat $file]
}

# Return the slack of every endpoint of one clock's path group, late (max) or early (min)
proc report_checks_slacks {group delay {corner ""}} {
    set file [file join $::results report_slacks.tmp]
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    report_checks -path_delay $delay -path_group $group {*}$scope -group_path_count 1000000 -format end > $file
    set slacks {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    close $in
    file delete $file
    return $slacks
}
