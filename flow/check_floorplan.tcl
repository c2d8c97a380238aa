# Floorplan and scan check

source flow/common.tcl
source tools/pnr_hooks.tcl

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
puts "checking $database against the floorplan and scan targets of $level"
if {![file readable $database]} {
    puts "FAIL: database $database does not exist, so nothing is checked"
    exit 1
}
if {[string match *.def $database]} {
    read_def $database
} else {
    read_db $database
}
if {$choice ni {placed cts}} {
    set ::clock_tree_built 1
}
read_timing
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of the plan, per level
set targets [dict create \
    sigchk_cam {
        utilization_max 62.0
        utilization_routed_min 61.5
        signal_layer Metal5
        supply_layer TopMetal1
        orientations {u_raw_mem0 MX u_raw_mem1 R0 u_out_mem MX}
        channel_min 70.0
        column_min 100.0
        halo_east 8.0
        pins {north {raw_* out_* clk_pix rst_pix_n} south {*}}
        chains {clk_pix 1 clk_chk 4}
        chain_first 0
        chain_length_max 1100
    } \
    sigchk_top {
        die_area_max 7.0e6
        signal_layer TopMetal1
        supply_layer TopMetal2
        partitions {u_cam0 u_cam1 u_cam2 u_cam3}
        partition_x0 20.0
        channel_max 30.0
        north_margin 25.0
        orientations {u_cam0 R0 u_cam1 R0 u_cam2 R0 u_cam3 R0 u_lut_mem0 MX u_lut_mem1 MX u_lut_mem2 MX u_lut_mem3 MX u_tol_mem MX u_log_mem MX}
        south_row {u_lut_mem0 u_lut_mem1 u_lut_mem2 u_tol_mem u_log_mem u_lut_mem3}
        south_row_gap_min 10.0
        east_margin_max 40.5
        pll u_pll
        pll_keepout 15.0
        pins {
            north {cam* clk_pix rst_pix_n}
            east {hclk hresetn ahb_* fault_* rst_chk_n}
            south {clk_ref clk_test scan_* VDDA VSSA}
        }
        partition_chains 5
        chains {hclk 1 clk_chk 8}
        chain_first 20
        chain_length_max 1100
    }]
set target [dict get $targets $level]

# Misses that stand in the pending list under this script's keys are reported, not failed
set pending {}
if {[file exists signoff/pending]} {
    set in [open signoff/pending]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*(floorplan/\S+)} $line -> key]} {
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
    } elseif {"floorplan/$level/$key" in $pending} {
        puts "pending: $message (floorplan/$level/$key)"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc box_text {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Routing layers of the settings and of every pin
set order {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend order [$layer getName]
    }
}
set signal_limit [lsearch $order [dict get $target signal_layer]]
check layers [expr {$MAX_ROUTING_LAYER eq [dict get $target signal_layer]}] \
    "signals are routed up to $MAX_ROUTING_LAYER (target [dict get $target signal_layer])"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set ok [expr {$layer eq [dict get $target supply_layer] || [$bterm getName] in {VDDA VSSA}}]
            } else {
                set ok [expr {[lsearch $order $layer] <= $signal_limit}]
            }
            if {!$ok} {
                check layers 0 "pin [$bterm getName] is on $layer"
            }
        }
    }
}

# Pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}
set misplaced {}
set sides [dict get $target pins]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$pattern ne "*" && [string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected ne ""} {
            break
        }
    }
    if {$expected eq "" && $supply} {
        continue
    }
    if {$expected eq ""} {
        dict for {side patterns} $sides {
            if {"*" in $patterns} {
                set expected $side
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name (no pin)"
    } elseif {[pin_side $bterm] ne $expected} {
        lappend misplaced "$name ([pin_side $bterm], not $expected)"
    }
}
check pins [expr {[llength $misplaced] == 0}] "every port sits on its edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# Macros: inside the die, on the manufacturing grid, apart, fixed and in their orientation
set grid [dbu 0.005]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    check macros [expr {$inside && $on_grid && $fixed}] "macro [$inst getName] at [box_text $box] lies in the die, on the grid, fixed"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] < [$second getId]} {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                check macros 0 "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
}
dict for {name orientation} [dict get $target orientations] {
    set inst [find_macro $name]
    check orientation [expr {[$inst getOrient] eq $orientation}] "$name is in [$inst getOrient] (target $orientation)"
}

# Placement of the standard cells
check placement [expr {![catch {check_placement} message]}] "every cell is placed legally"

# Return the standard cells that overlap a box
proc cells_in {box} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Supplies: every supply pin on its net, and each core net joined in one piece
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check supply [expr {[llength $loose] == 0}] "every supply pin is connected[expr {[llength $loose] ? ": [lrange $loose 0 9]" : ""}]"
foreach net {VDD VSS} {
    check supply [expr {![catch {check_power_grid -net $net} message]}] "grid of $net is connected"
}

# Constraints: every endpoint is constrained. An input port that nothing reads counts as an
# endpoint of its own, so it is reported apart; the sign-off configuration lists each such port
# as an unread input with its reason.
set file $results/check_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $file
set in [open $file]
set unconstrained {}
foreach line [split [read $in] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        puts "allowed: input $name is read by nothing"
        continue
    }
    lappend unconstrained $name
}
close $in
check constraints [expr {[llength $unconstrained] == 0}] "no endpoint is unconstrained[expr {[llength $unconstrained] ? ": [lrange $unconstrained 0 9]" : ""}]"

# Slack of every clock, with placement parasitics and ideal clocks before the tree, and with
# extracted wires and propagated clocks on a routed layout
source flow/report.tcl
if {$choice in {placed cts}} {
    estimate_parasitics -placement
} else {
    extract_for_timing [corner_rules slow]
}
foreach check {setup hold} delay {max min} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set slacks [report_checks_slacks $name $delay]
        if {[llength $slacks] == 0} {
            continue
        }
        set worst [tcl::mathfunc::min {*}$slacks]
        set failing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
        set message [format "%s of %s: worst %.3f ns, %d ends failing" $check $name $worst $failing]

        # Report hold before the tree without judging it, since ideal clocks and the hold repair
        # that the tree stage makes decide nothing here
        if {$check eq "hold" && $choice in {placed cts}} {
            puts "report: $message, with ideal clocks"
            continue
        }
        check $check [expr {$worst >= 0}] $message
    }
}

# Scan chains, traced from each scan input through buffers, inverters and delay cells
proc scan_successor {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[$iterm getMTerm] ne "NULL" && [[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found "block [$inst getName]/$pin"
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chain [dict get $target chain_first]
set chained {}
dict for {clock count} [dict get $target chains] {
    set domain {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [$block findInst [get_full_name $cell]] 1
    }
    for {set k 0} {$k < $count} {incr k} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            check scan_chains 0 "chain $chain has no scan input"
            incr chain
            continue
        }
        set net [$bterm getNet]
        set length 0
        set foreign 0
        set last ""
        set end ""
        while {1} {
            set next [scan_successor $net]
            if {[llength $next] != 1} {
                set end "a fork or break after $length flops, at $last: $next"
                break
            }
            set next [lindex $next 0]
            if {[string match "port *" $next]} {
                set end [lindex $next 1]
                break
            }
            if {$next in $chained} {
                set end "a loop"
                break
            }
            lappend chained $next
            incr length
            if {![dict exists $domain $next]} {
                incr foreign
            }
            set last [$next getName]
            set net [[$next findITerm Q] getNet]
        }
        check scan_chains [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to $end"
        check scan_domains [expr {$foreign == 0}] "chain $chain holds only $clock flops ($foreign others)"
        check scan_length [expr {$length <= [dict get $target chain_length_max]}] \
            "chain $chain holds $length flops (at most [dict get $target chain_length_max])"
        check scan_ends [expr {![string match $SYNC_FIRST_STAGE $last]}] "chain $chain ends on $last, no synchronizer's first stage"
        incr chain
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && $inst ni $chained} {
        incr unchained
    }
}
check scan_chains [expr {$unchained == 0}] "every scan flop is on a chain ($unchained left out)"

source flow/check_floorplan_$level.tcl

if {$failures > 0} {
    puts "FAIL: $failures checks of $level failed"
    exit 1
}
puts "PASS: $level meets its floorplan and scan targets"
