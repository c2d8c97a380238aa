# Overwrite fix on the routed partition

source flow/common.tcl
source flow/settings/closure.tcl
source tools/pnr_hooks.tcl
source tools/eco_hooks.tcl

# The frozen database, and the change on top of it
set base $::env(ECO_BASE)
read_db $base/eco.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Open the session of edits, whose nets are routed at its end
begin_edits
set eco_added {}
set eco_removed {}
set eco_nets {}

# Note where every frozen cell stands, to prove afterwards that none has moved
set frozen_places [dict create]
foreach inst [$block getInsts] {
    dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Find a cell of the frozen netlist and check that it is what the change expects
proc frozen_cell {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the frozen database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is [[$inst getMaster] getName], expected $master"
    }
    return $inst
}

proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Check that a pin of a frozen cell is on the expected net
proc expect_pin {name master pin net_name} {
    set inst [frozen_cell $name $master]
    set found [[pin_net $inst $pin] getName]
    if {$found ne [[net $net_name] getName]} {
        error "eco: $name/$pin is on $found, expected $net_name"
    }
}

proc touch {net} {
    if {[lsearch -exact $::eco_nets [$net getName]] < 0} {
        lappend ::eco_nets [$net getName]
    }
}

# Make a net, its brackets escaped as in the frozen netlist, so that a bit stays a net of its own
# and the layout and netlist views name it alike
proc new_net {name} {
    if {![string match {*\\\[*} $name]} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

# Add a cell with its pins on the given nets, made first where they do not exist
proc add_cell {name master pins} {
    if {![string match {*\\\[*} $name]} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    set lib_master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $lib_master $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists already"
    }
    foreach {pin net_name} $pins {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            set net [new_net $net_name]
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::eco_added $name
    return $inst
}

proc remove_cell {name master} {
    set inst [frozen_cell $name $master]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
        }
    }
    odb::dbInst_destroy $inst
    lappend ::eco_removed $name
}

proc reconnect {name master pin net_name} {
    set inst [frozen_cell $name $master]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set net [net $net_name]
    $iterm connect $net
    touch $net
}

# Return a net with the signal of the given one and room for one more load under the library's
# fanout limit: the net itself, or the output of a buffer that it drives
proc spare {net_name {room 1}} {
    set net [net $net_name]
    if {[llength [$net getITerms]] - 1 + $room <= 8} {
        return $net_name
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set copy [pin_net $inst X]
            if {[llength [$copy getITerms]] - 1 + $room <= 8} {
                return [$copy getName]
            }
        }
    }
    # Buffer the net beside its driver, and move a scan input from the net onto the buffer where
    # the net would otherwise pass the limit
    set name u_pairing.eco_copy[incr ::copies]
    add_cell $name sg13g2_buf_1 [list A $net_name X u_pairing.eco_net_copy$::copies]
    set ::place_beside($name) $net_name
    if {[llength [$net getITerms]] - 1 > 8} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                $iterm disconnect
                $iterm connect [net u_pairing.eco_net_copy$::copies]
                break
            }
        }
    }
    if {[llength [$net getITerms]] - 1 > 8} {
        error "eco: $net_name has no copy with room for another load"
    }
    return u_pairing.eco_net_copy$::copies
}
set copies 0

# Return a copy of a net, buffered beside its driver, so that the new logic's long wire has a
# driver of its own: for the signals of other units, whose wires to the pairing unit are longest
# and get the stronger buffer, and for pairing nets with no slew to spare. Copies are made once and
# shared while they have room.
proc far_copy {net_name {room 1}} {
    foreach copy [expr {[info exists ::far_copies($net_name)] ? $::far_copies($net_name) : {}}] {
        if {[llength [[net $copy] getITerms]] - 1 + $room <= 8} {
            return $copy
        }
    }
    set source [spare $net_name]
    set name u_pairing.eco_far[incr ::copies]
    set master sg13g2_buf_4
    if {![string match u_pairing.* [[[[net $source] getFirstOutput] getInst] getName]]} {
        set master sg13g2_buf_8
    }
    add_cell $name $master [list A $source X u_pairing.eco_net_far$::copies]
    set ::place_beside($name) $source
    lappend ::far_copies($net_name) u_pairing.eco_net_far$::copies
    return u_pairing.eco_net_far$::copies
}

# Return the nets of bits 0 to width - 1 of a register, each with room for the given loads
proc q_nets {register width {room 1}} {
    set nets {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend nets [spare "$register\[$bit\]" $room]
    }
    return $nets
}

# Return the output net of a flop of the frozen netlist
proc flop_q {name} {
    return [[pin_net [frozen_cell $name sg13g2_sdfrbpq_1] Q] getName]
}

# Subtract two numbers of equal width, bits given lowest first, with an optional borrow in, and
# return the nets of the difference
proc add_subtract {prefix minuend subtrahend {borrow ""}} {
    set difference {}
    set width [llength $minuend]
    for {set bit 0} {$bit < $width} {incr bit} {
        set a [lindex $minuend $bit]
        set b [lindex $subtrahend $bit]
        if {$borrow eq ""} {
            add_cell ${prefix}_d$bit sg13g2_xor2_1 [list A $a B $b X ${prefix}_net_d$bit]
            if {$bit < $width - 1} {
                add_cell ${prefix}_borrow[expr {$bit + 1}] sg13g2_nor2b_1 [list A $a B_N $b Y ${prefix}_net_borrow[expr {$bit + 1}]]
            }
        } else {
            add_cell ${prefix}_same$bit sg13g2_xnor2_1 [list A $a B $b Y ${prefix}_net_same$bit]
            add_cell ${prefix}_d$bit sg13g2_xnor2_1 [list A ${prefix}_net_same$bit B $borrow Y ${prefix}_net_d$bit]
            if {$bit < $width - 1} {
                add_cell ${prefix}_below$bit sg13g2_nor2b_1 [list A $a B_N $b Y ${prefix}_net_below$bit]
                add_cell ${prefix}_borrow[expr {$bit + 1}] sg13g2_a21o_1 [list A1 ${prefix}_net_same$bit A2 $borrow \
                    B1 ${prefix}_net_below$bit X ${prefix}_net_borrow[expr {$bit + 1}]]
            }
        }
        lappend difference ${prefix}_net_d$bit
        set borrow ${prefix}_net_borrow[expr {$bit + 1}]
    }
    return $difference
}

# Compare two four-bit numbers, bits given lowest first, and return the net that is high when the
# first is at least the second
proc add_at_least {prefix first second} {
    add_cell ${prefix}_r0 sg13g2_nand2b_1 [list A_N [lindex $first 0] B [lindex $second 0] Y ${prefix}_net_r0]
    for {set bit 1} {$bit < 4} {incr bit} {
        set a [lindex $first $bit]
        set b [lindex $second $bit]
        add_cell ${prefix}_same$bit sg13g2_xnor2_1 [list A $a B $b Y ${prefix}_net_same$bit]
        add_cell ${prefix}_above$bit sg13g2_nor2b_1 [list A $b B_N $a Y ${prefix}_net_above$bit]
        add_cell ${prefix}_r$bit sg13g2_a21o_1 [list A1 ${prefix}_net_same$bit A2 ${prefix}_net_r[expr {$bit - 1}] \
            B1 ${prefix}_net_above$bit X ${prefix}_net_r$bit]
    }
    return ${prefix}_net_r3
}

# Nets of the frozen pairing unit that the change reads. Each is checked at the cell that
# computes it, so that another database fails here.
set live_hit u_pairing._1317_
expect_pin u_pairing._3513_ sg13g2_and2_1 X $live_hit
set pair_start u_pairing._0925_
expect_pin u_pairing._3121_ sg13g2_inv_1 Y $pair_start
set header_mark_next u_pairing._2138_
expect_pin {u_pairing.header[29]$_DFFE_PP0P_} sg13g2_sdfrbpq_1 D $header_mark_next
set header_mark {u_pairing.header[29]}
set buffer_pop u_pairing._0055_
expect_pin u_pairing._2291_ sg13g2_inv_2 A $buffer_pop
set queue_push_full_n u_pairing._0070_
expect_pin u_pairing._2266_ sg13g2_nand3_1 Y $queue_push_full_n
set pop_n u_pairing._0069_
expect_pin u_pairing._2265_ sg13g2_nand2b_1 Y $pop_n
set buffer_push [far_copy [[pin_net [frozen_cell {u_pairing.tag_valid[2]$_DFF_PP0_} sg13g2_sdfrbpq_1] Q] getName]]
set pair_hit u_pairing.pair_hit
set pair_hit_flop [frozen_cell {u_pairing.pair_hit$_DFFE_PP0P_} sg13g2_sdfrbpq_1]
set event_flop [frozen_cell {u_pairing.overrun_event$_DFF_PP0_} sg13g2_sdfrbpq_1]

# Cells named in place_beside go next to the driver of the given net, to keep a long wire off it
array set place_beside {}

# Put the live overwrite into the header word as it enters the buffer
add_cell u_pairing.eco_header_word29 sg13g2_or2_1 [list A $header_mark B $live_hit X u_pairing.eco_net_header_word29]
expect_pin remap7736 sg13g2_a22oi_1 A2 $header_mark
reconnect remap7736 sg13g2_a22oi_1 A2 u_pairing.eco_net_header_word29

# Stop marking buffered last words, which were read before the overwrite. Entry 0 keeps only
# its write select; entries 1 to 3 hold their bit through an inverter.
expect_pin rebuffer1618 sg13g2_inv_1 A net1617
remove_cell u_pairing._4042_ sg13g2_a21oi_1
reconnect u_pairing._4048_ sg13g2_a21oi_1 B1 net1617
foreach {entry gate hold} {1 u_pairing._4150_ u_pairing._1954_ 2 u_pairing._4213_ u_pairing._2017_ 3 u_pairing._3595_ u_pairing._1399_} {
    expect_pin $gate sg13g2_a21oi_1 Y $hold
    remove_cell $gate sg13g2_a21oi_1
    add_cell u_pairing.eco_hold_n$entry sg13g2_inv_1 [list A "u_pairing.buffer\[$entry\]\[16\]" Y $hold]
}

# Mark the last word from the pair's own late overwrite alone
remove_cell u_pairing._4046_ sg13g2_o21ai_1
add_cell u_pairing.eco_last_mark_n sg13g2_nand2_1 [list A $pair_hit B {u_pairing.tag_last[2]} Y u_pairing._1850_]

# Follow the header to the link register: the entry being read holds a header word
add_cell u_pairing.eco_header_at_read sg13g2_mux4_1 [list \
    A0 {u_pairing.buffer[0][65]} A1 {u_pairing.buffer[1][65]} A2 {u_pairing.buffer[2][65]} A3 {u_pairing.buffer[3][65]} \
    S0 [far_copy {u_pairing.read_pointer[0]}] S1 [far_copy {u_pairing.read_pointer[1]}] X u_pairing.eco_net_header_at_read]
add_cell u_pairing.eco_buffer_pop sg13g2_buf_1 [list A $buffer_pop X u_pairing.eco_net_buffer_pop]
set place_beside(u_pairing.eco_buffer_pop) [[pin_net [frozen_cell u_pairing._2291_ sg13g2_inv_2] A] getName]
add_cell u_pairing.eco_header_leaving sg13g2_and2_1 [list A u_pairing.eco_net_buffer_pop B u_pairing.eco_net_header_at_read X u_pairing.eco_net_header_leaving]
add_cell u_pairing.eco_header_shown sg13g2_or2_1 [list A u_pairing.header_out B u_pairing.eco_net_header_leaving X u_pairing.eco_net_header_shown]
add_cell u_pairing.eco_header_out_next sg13g2_nor2b_1 [list A $pair_start B_N u_pairing.eco_net_header_shown Y u_pairing.eco_net_header_out_next]

# Keep a late hit in pair_hit until the pair's last word is buffered
add_cell u_pairing.eco_late_hit_n sg13g2_nand3b_1 [list A_N $header_mark B $live_hit C u_pairing.eco_net_header_shown Y u_pairing.eco_net_late_hit_n]
add_cell u_pairing.eco_last_pushed_n sg13g2_nand2_1 [list A $buffer_push B {u_pairing.tag_last[2]} Y u_pairing.eco_net_last_pushed_n]
add_cell u_pairing.eco_pair_hit_keep_n sg13g2_nand2_1 [list A $pair_hit B u_pairing.eco_net_last_pushed_n Y u_pairing.eco_net_pair_hit_keep_n]
add_cell u_pairing.eco_pair_hit_next sg13g2_nand2_1 [list A u_pairing.eco_net_late_hit_n B u_pairing.eco_net_pair_hit_keep_n Y u_pairing.eco_net_pair_hit_next]
remove_cell u_pairing._4379_ sg13g2_a21o_1
[$pair_hit_flop findITerm D] connect [net u_pairing.eco_net_pair_hit_next]

# Judge a starting pair with the overwrites of its start cycle. Entry 0's tile is overwritten now
# when an overwrite of its stream comes exactly the row distance ahead, at this tile or beyond, or
# further ahead within four rows.
set pair_overrun_n u_pairing._2136_
expect_pin u_pairing._4332_ sg13g2_and3_1 X $pair_overrun_n
expect_pin u_pairing._4333_ sg13g2_a21oi_1 A1 $pair_overrun_n
foreach stream {out raw} {
    set seq [lmap bit {0 1 2} {far_copy [flop_q "u_${stream}_rmw.clobber_seq\[$bit\]\$_DFF_PP0_"] 2}]
    set event_tile [lmap bit {0 1 2 3} {far_copy [flop_q "u_${stream}_rmw.clobber_tile\[$bit\]\$_DFF_PP0_"] 2}]
    set valid [far_copy [flop_q "u_${stream}_rmw.clobber_valid\$_DFF_PP0_"]]
    set prefix u_pairing.eco_${stream}_now
    lassign [add_subtract ${prefix}_ahead $seq [q_nets "u_pairing.row_${stream}_seq\[0\]" 3 2]] a0 a1 a2
    add_cell ${prefix}_is4_low sg13g2_nor2_1 [list A $a1 B $a0 Y ${prefix}_net_is4_low]
    add_cell ${prefix}_is4 sg13g2_and2_1 [list A $a2 B ${prefix}_net_is4_low X ${prefix}_net_is4]
    add_cell ${prefix}_is2_low sg13g2_nor2b_1 [list A $a0 B_N $a1 Y ${prefix}_net_is2_low]
    if {$stream eq "out"} {
        # Distance 1, or 2 for a row of the double-buffered output memory
        set double [spare {u_pairing.row_double[0]} 2]
        add_cell ${prefix}_is1_low sg13g2_nor2b_1 [list A $a1 B_N $a0 Y ${prefix}_net_is1_low]
        add_cell ${prefix}_distance_low sg13g2_mux2_1 [list A0 ${prefix}_net_is1_low A1 ${prefix}_net_is2_low S $double \
            X ${prefix}_net_distance_low]
        add_cell ${prefix}_at_distance sg13g2_nor2b_1 [list A $a2 B_N ${prefix}_net_distance_low Y ${prefix}_net_at_distance]
        add_cell ${prefix}_from3 sg13g2_nand2b_1 [list A_N $a0 B $double Y ${prefix}_net_from3]
        add_cell ${prefix}_mid sg13g2_and2_1 [list A $a1 B ${prefix}_net_from3 X ${prefix}_net_mid]
    } else {
        add_cell ${prefix}_at_distance sg13g2_nor2b_1 [list A $a2 B_N ${prefix}_net_is2_low Y ${prefix}_net_at_distance]
        add_cell ${prefix}_mid sg13g2_and2_1 [list A $a1 B $a0 X ${prefix}_net_mid]
    }
    add_cell ${prefix}_is_mid sg13g2_nor2b_1 [list A $a2 B_N ${prefix}_net_mid Y ${prefix}_net_is_mid]
    add_cell ${prefix}_beyond sg13g2_or2_1 [list A ${prefix}_net_is4 B ${prefix}_net_is_mid X ${prefix}_net_beyond]
    set reaches [add_at_least ${prefix}_reach $event_tile [q_nets u_pairing.tile 4 2]]
    add_cell ${prefix}_here sg13g2_and2_1 [list A ${prefix}_net_at_distance B $reaches X ${prefix}_net_here]
    add_cell ${prefix}_any sg13g2_or2_1 [list A ${prefix}_net_here B ${prefix}_net_beyond X ${prefix}_net_any]
    add_cell ${prefix} sg13g2_and2_1 [list A $valid B ${prefix}_net_any X ${prefix}_net]
}
add_cell u_pairing.eco_start_hit_n sg13g2_nor2_1 [list A u_pairing.eco_out_now_net B u_pairing.eco_raw_now_net Y u_pairing.eco_net_start_hit_n]
add_cell u_pairing.eco_pair_overrun_n sg13g2_and2_1 [list A $pair_overrun_n B u_pairing.eco_net_start_hit_n X u_pairing.eco_net_pair_overrun_n]
reconnect u_pairing._4333_ sg13g2_a21oi_1 A1 u_pairing.eco_net_pair_overrun_n

# Count a marked pair once: at the start of a pair with the overrun bit, or at its first hit
add_cell u_pairing.eco_marks_gate sg13g2_nand2b_1 [list A_N $pair_start B $header_mark Y u_pairing.eco_net_marks_gate]
add_cell u_pairing.eco_pair_marks sg13g2_and2_2 [list A $header_mark_next B u_pairing.eco_net_marks_gate X u_pairing.eco_net_pair_marks]

# Count the pairs of a dropped row that had not started: row_tiles[0] - tile, less one for a pair
# that starts in the same cycle
add_cell u_pairing.eco_drop_row sg13g2_nor2b_1 [list A $queue_push_full_n B_N $pop_n Y u_pairing.eco_net_drop_row]
add_cell u_pairing.eco_row_dropped sg13g2_nor2b_1 [list A {u_pairing.row_cancel[0]} B_N u_pairing.eco_net_drop_row Y u_pairing.eco_net_row_dropped]
set unstarted [add_subtract u_pairing.eco_sub [q_nets u_pairing.row_tiles\[0\] 4 2] [q_nets u_pairing.tile 4 2] \
    [spare $pair_start 2]]
for {set bit 0} {$bit < 4} {incr bit} {
    add_cell u_pairing.eco_dropped$bit sg13g2_and2_1 [list A [lindex $unstarted $bit] B u_pairing.eco_net_row_dropped X u_pairing.eco_net_dropped$bit]
}

# Add the dropped pairs, kept for a cycle, to the pulses owed. A new mark arrives late, from the overwrite compare,
# so it only selects the result: with a mark the sum is owed again and a pulse is given, without
# one a pulse is given and the sum less one owed while the sum is not zero.
add_cell u_pairing.eco_add_s0 sg13g2_xor2_1 [list A {u_pairing.overrun_owed[0]} B {u_pairing.dropped_pairs[0]} X u_pairing.eco_net_add_s0]
add_cell u_pairing.eco_add_c1 sg13g2_and2_1 [list A {u_pairing.overrun_owed[0]} B {u_pairing.dropped_pairs[0]} X u_pairing.eco_net_add_c1]
for {set bit 1} {$bit < 4} {incr bit} {
    set owed "u_pairing.overrun_owed\[$bit\]"
    set next [expr {$bit + 1}]
    add_cell u_pairing.eco_add_p$bit sg13g2_xor2_1 [list A $owed B "u_pairing.dropped_pairs\[$bit\]" X u_pairing.eco_net_add_p$bit]
    add_cell u_pairing.eco_add_s$bit sg13g2_xor2_1 [list A u_pairing.eco_net_add_p$bit B u_pairing.eco_net_add_c$bit X u_pairing.eco_net_add_s$bit]
    add_cell u_pairing.eco_add_g$bit sg13g2_and2_1 [list A $owed B "u_pairing.dropped_pairs\[$bit\]" X u_pairing.eco_net_add_g$bit]
    add_cell u_pairing.eco_add_c$next sg13g2_a21o_1 [list A1 u_pairing.eco_net_add_p$bit A2 u_pairing.eco_net_add_c$bit \
        B1 u_pairing.eco_net_add_g$bit X u_pairing.eco_net_add_c$next]
}
add_cell u_pairing.eco_add_s4 sg13g2_xor2_1 [list A {u_pairing.overrun_owed[4]} B u_pairing.eco_net_add_c4 X u_pairing.eco_net_add_s4]

# Decrement the sum, held at zero
add_cell u_pairing.eco_owed_z2 sg13g2_nor2_1 [list A u_pairing.eco_net_add_s0 B u_pairing.eco_net_add_s1 Y u_pairing.eco_net_owed_z2]
add_cell u_pairing.eco_owed_z3 sg13g2_nor2b_1 [list A u_pairing.eco_net_add_s2 B_N u_pairing.eco_net_owed_z2 Y u_pairing.eco_net_owed_z3]
add_cell u_pairing.eco_owed_z4 sg13g2_nor2b_2 [list A u_pairing.eco_net_add_s3 B_N u_pairing.eco_net_owed_z3 Y u_pairing.eco_net_owed_z4]
add_cell u_pairing.eco_owed_any sg13g2_nand2b_2 [list A_N u_pairing.eco_net_add_s4 B u_pairing.eco_net_owed_z4 Y u_pairing.eco_net_owed_any]
add_cell u_pairing.eco_owed_less0 sg13g2_nor2b_1 [list A u_pairing.eco_net_add_s0 B_N u_pairing.eco_net_owed_any Y u_pairing.eco_net_owed_less0]
add_cell u_pairing.eco_owed_t1 sg13g2_xnor2_1 [list A u_pairing.eco_net_add_s1 B u_pairing.eco_net_add_s0 Y u_pairing.eco_net_owed_t1]
foreach bit {2 3 4} {
    add_cell u_pairing.eco_owed_t$bit sg13g2_xor2_1 [list A u_pairing.eco_net_add_s$bit B u_pairing.eco_net_owed_z$bit X u_pairing.eco_net_owed_t$bit]
}
foreach bit {1 2 3 4} {
    add_cell u_pairing.eco_owed_less$bit sg13g2_and2_1 [list A u_pairing.eco_net_owed_t$bit B u_pairing.eco_net_owed_any X u_pairing.eco_net_owed_less$bit]
}

# Select by the new mark
for {set bit 0} {$bit < 5} {incr bit} {
    add_cell u_pairing.eco_owed_next$bit sg13g2_mux2_1 [list A0 u_pairing.eco_net_owed_less$bit A1 u_pairing.eco_net_add_s$bit \
        S u_pairing.eco_net_pair_marks X u_pairing.eco_net_owed_next$bit]
}
add_cell u_pairing.eco_event_next sg13g2_or2_1 [list A u_pairing.eco_net_pair_marks B u_pairing.eco_net_owed_any X u_pairing.eco_net_event_next]
remove_cell u_pairing._4389_ sg13g2_nand2_1
[$event_flop findITerm D] connect [net u_pairing.eco_net_event_next]

# Give the rows being queued the latest raw overwrite with this cycle's included: the logic that
# turns it into the queued row's count reads the next state of its three registers in place of
# their outputs. Each register's own hold path keeps its output.
proc cone {net depth} {
    set cells {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} {
        return $cells
    }
    set inst [$driver getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        return $cells
    }
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend cells {*}[cone [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $cells
}
set next_readers 0
foreach register {raw_clobber_seq_q[0] raw_clobber_seq_q[1] raw_clobber_seq_q[2] raw_clobber_count[0] raw_clobber_count[1]
        raw_clobber_count[2] raw_clobber_count[3] raw_clobber_count[4]} {
    set flop [frozen_cell "u_pairing.[string map {[ \\[ ] \\]} $register]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1]
    set next [pin_net $flop D]
    set hold [cone $next 3]
    foreach iterm [[pin_net $flop Q] getITerms] {
        set reader [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [lsearch -exact $hold [$reader getName]] >= 0} {
            continue
        }
        reconnect [$reader getName] [[$reader getMaster] getName] [[$iterm getMTerm] getName] [$next getName]
        incr next_readers
    }
}
set seen_flop [frozen_cell {u_pairing.raw_clobber_seen$_DFFE_PP0P_} sg13g2_sdfrbpq_1]
expect_pin u_pairing._3778_ sg13g2_inv_1 A u_pairing.raw_clobber_seen
expect_pin u_pairing._3779_ sg13g2_a21oi_1 B1 u_pairing._1582_
add_cell u_pairing.eco_seen_next_n sg13g2_inv_1 [list A [[pin_net $seen_flop D] getName] Y u_pairing.eco_net_seen_next_n]
reconnect u_pairing._3779_ sg13g2_a21oi_1 B1 u_pairing.eco_net_seen_next_n
puts "eco: $next_readers gates of the queued row's count read the raw overwrite registers' next state"

# New registers: scan flops named as synthesis names them, brackets escaped as in the frozen netlist,
# of the stronger size because they stand by their clock leaves, away from the logic that they drive
set new_flops [list \
    {u_pairing.header_out$_DFFE_PP0P_} u_pairing.header_out u_pairing.eco_net_header_out_next]
for {set bit 0} {$bit < 5} {incr bit} {
    lappend new_flops "u_pairing.overrun_owed\\\[$bit\\\]\$_DFF_PP0_" "u_pairing.overrun_owed\[$bit\]" u_pairing.eco_net_owed_next$bit
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend new_flops "u_pairing.dropped_pairs\\\[$bit\\\]\$_DFF_PP0_" "u_pairing.dropped_pairs\[$bit\]" u_pairing.eco_net_dropped$bit
}
foreach {name q d} $new_flops {
    add_cell $name sg13g2_sdfrbpq_2 [list D $d Q $q]
}

# Remove the gates that fed only what the change replaced
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [lsearch -exact $eco_added [$inst getName]] >= 0} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                incr loaded
            }
        }
        if {$outputs > 0 && $loaded == 0} {
            puts "eco: removing [$inst getName] ([$master getName]), which drives nothing now"
            remove_cell [$inst getName] [$master getName]
            set swept 1
        }
    }
}

# Place each new cell at the mean of the cells that share its signal nets, in rounds, so that
# cells wired only to new cells follow those. Only cells of the pairing unit's own region count,
# within 200 um of pair_hit, so that the logic gathers there; copies of other units' signals sit
# beside their drivers and drive the long wires.
proc signal_net {net} {
    return [expr {[$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]}]
}
set anchor [$pair_hit_flop getLocation]
set cluster_reach [dbu 200.0]
foreach name $eco_added {
    set inst [$block findInst $name]
    $inst setLocation {*}$anchor
    set placed($name) 0
}
proc neighbour_mean {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![signal_net $net]} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            set neighbour_name [$neighbour getName]
            if {[info exists ::placed($neighbour_name)] && !$::placed($neighbour_name)} {
                continue
            }
            if {[lsearch -exact $::far_cells $neighbour_name] >= 0} {
                continue
            }
            lassign [$neighbour getLocation] nx ny
            if {abs($nx - [lindex $::anchor 0]) + abs($ny - [lindex $::anchor 1]) > $::cluster_reach} {
                continue
            }
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
# Logic whose inputs all come from copies of other units' signals, or from such logic, is placed
# at the mean of its drivers instead, next to those units
proc far_logic {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![signal_net $net]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $::far_cells [[$driver getInst] getName]] < 0} {
            return 0
        }
        incr inputs
    }
    return [expr {$inputs > 0}]
}
set far_cells [array names place_beside]
set grown 1
while {$grown} {
    set grown 0
    foreach name $eco_added {
        if {[lsearch -exact $far_cells $name] < 0 && [far_logic [$block findInst $name]]} {
            lappend far_cells $name
            set grown 1
        }
    }
}
proc driver_mean {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [signal_net $net]} {
            lassign [[[$net getFirstOutput] getInst] getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 6} {incr round} {
    foreach name $eco_added {
        set inst [$block findInst $name]
        if {[info exists place_beside($name)]} {
            set driver [[[net $place_beside($name)] getFirstOutput] getInst]
            $inst setLocation {*}[$driver getLocation]
            set placed($name) 1
            continue
        }
        if {[lsearch -exact $far_cells $name] >= 0} {
            $inst setLocation {*}[driver_mean $inst]
            set placed($name) 1
            continue
        }
        set mean [neighbour_mean $inst]
        if {$mean ne ""} {
            $inst setLocation {*}$mean
            set placed($name) 1
        }
    }
}

foreach name $eco_added {
    puts "eco: target of $name [join [lmap v [[$block findInst $name] getLocation] {microns $v}] { }]"
}

# Stitch the new flops into the chain of pair_hit, right behind it
set chain_next ""
foreach iterm [[net $pair_hit] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        set chain_next [$iterm getInst]
    }
}
if {$chain_next eq ""} {
    error "eco: pair_hit drives no scan input"
}
set previous $pair_hit
foreach {name q d} $new_flops {
    [[$block findInst $name] findITerm SCD] connect [net $previous]
    touch [net $previous]
    set previous $q
}
reconnect [$chain_next getName] sg13g2_sdfrbpq_1 SCD $previous
puts "eco: the chain runs from pair_hit through [join [lmap {name q d} $new_flops {set name}] {, }] to [$chain_next getName]"

# Report the chains as the stitching step does, with the new flops in the chain that they joined:
# follow it to its scan output to find its number
proc chain_step {net} {
    set nets [list $net]
    set ends {}
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set current [lindex $nets $index]
        lappend ends {*}[$current getBTerms]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            if {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            }
        }
    }
    return [list ends $ends]
}
set chain_net [net $pair_hit]
set chain -1
for {set steps 0} {$steps < 2000} {incr steps} {
    lassign [chain_step $chain_net] kind found
    if {$kind eq "flop"} {
        set chain_net [pin_net $found Q]
        continue
    }
    foreach bterm $found {
        regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain
    }
    break
}
if {$chain < 0} {
    error "eco: the chain of pair_hit reaches no scan output"
}
set in [open $base/place.log]
set out [open $results/chains.rpt w]
foreach line [split [read $in] "\n"] {
    if {[regexp {^chain (\d+) on (\S+): (\d+) flops$} $line -> index clock count]} {
        if {$index == $chain} {
            set count [expr {$count + [llength $new_flops] / 3}]
        }
        puts $out "chain $index on $clock: $count flops"
    }
}
close $in
close $out
puts "eco: chain $chain gains [expr {[llength $new_flops] / 3}] flops, see $results/chains.rpt"

# Choose each new flop's clock leaf before it is placed: the leaf of the ungated checker clock,
# with room for one more sink, whose sinks lie nearest the flop's logic. The flop then goes beside
# those sinks. Most leaves in the pairing strip are full, and a flop far from its leaf's sinks
# would stretch the leaf's wire past the clock slew limit.
proc sink_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sx sy
            incr x $sx
            incr y $sy
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_chk [$net getName]]} {
        lappend leaves [list $net [expr {[llength [$net getITerms]] - 1}] [sink_centre $net]]
    }
}
array set flop_leaf {}
foreach {name q d} $new_flops {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 1e18
    set index 0
    foreach leaf $leaves {
        lassign $leaf net sinks centre
        lassign $centre cx cy
        set leaf_distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$sinks < 8 && $leaf_distance < $best_distance} {
            set best $index
            set best_distance $leaf_distance
        }
        incr index
    }
    if {$best < 0} {
        error "eco: no clock leaf with room for $name"
    }
    lassign [lindex $leaves $best] net sinks centre
    set leaves [lreplace $leaves $best $best [list $net [expr {$sinks + 1}] $centre]]
    set flop_leaf($name) $net
    $inst setLocation {*}$centre
    puts "eco: $name goes to clock leaf [$net getName], [microns $best_distance] um from its logic"
}

# Place the new cells in the free space nearest their targets: runs of filler cells, which give
# way, in rows whose sites take the cell. Flops go first, being the widest. The rows are filled
# again afterwards.
set free {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set fillers {}
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]] && [[$inst getBBox] yMin] == $row_y} {
            lappend fillers [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set start ""
    foreach piece [lsort -integer -index 0 $fillers] {
        lassign $piece x0 x1
        if {$start ne "" && $x0 == $end} {
            set end $x1
            continue
        }
        if {$start ne ""} {
            lappend free [list $row_y $start $end [$row getOrient] [[$row getSite] getWidth]]
        }
        set start $x0
        set end $x1
    }
    if {$start ne ""} {
        lappend free [list $row_y $start $end [$row getOrient] [[$row getSite] getWidth]]
    }
}
set order [concat [lmap {name q d} $new_flops {set name}] [lmap name $eco_added {expr {[string match *\$_DFF* $name] ? [continue] : $name}}]]
foreach name $order {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] target_x target_y
    set best -1
    set best_cost 1e18
    set index 0
    foreach piece $free {
        lassign $piece row_y x0 x1 orient site
        if {$x1 - $x0 >= $width} {
            set x [expr {min(max($target_x, $x0), $x1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $site) * $site}]
            set cost [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_x $x
            }
        }
        incr index
    }
    if {$best < 0} {
        error "eco: no free space for $name"
    }
    lassign [lindex $free $best] row_y x0 x1 orient site
    $inst setOrient $orient
    $inst setLocation $best_x $row_y
    $inst setPlacementStatus LOCKED
    set free [lreplace $free $best $best]
    if {$best_x - $x0 > 0} {
        lappend free [list $row_y $x0 $best_x $orient $site]
    }
    if {$x1 - $best_x - $width > 0} {
        lappend free [list $row_y [expr {$best_x + $width}] $x1 $orient $site]
    }
    set box [$inst getBBox]
    foreach filler [$block getInsts] {
        if {[string match FILLER_* [$filler getName]]} {
            set filler_box [$filler getBBox]
            if {[$filler_box yMin] == $row_y && [$filler_box xMax] > [$box xMin] && [$filler_box xMin] < [$box xMax]} {
                odb::dbInst_destroy $filler
            }
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
filler_placement $FILL_CELLS
# Give each new flop, where it now stands, its clock leaf, and the reset and scan enable of the
# nearest pairing flop whose nets have room for one more load. Only flops with a reset in the RTL
# lend theirs: the link buffer's flops have none, and their reset pins are tied high.
proc room {net} {
    return [expr {[llength [$net getITerms]] - 1 < 8}]
}
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    return [expr {abs($ox - $x) + abs($oy - $y)}]
}
proc nearest_pin_net {inst pin} {
    set best ""
    set best_distance 1e18
    foreach other [$::block getInsts] {
        if {$other eq $inst || [[$other getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![string match u_pairing.* [$other getName]]} {
            continue
        }
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || ![room $net] || [string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
            continue
        }
        if {$pin eq "RESET_B" && ![string match {*$_DFF*_PP0*} [$other getName]]} {
            continue
        }
        set other_distance [distance $inst $other]
        if {$other_distance < $best_distance} {
            set best $net
            set best_distance $other_distance
        }
    }
    if {$best eq ""} {
        error "eco: no net with room on $pin near [$inst getName]"
    }
    return $best
}
foreach {name q d} $new_flops {
    set inst [$block findInst $name]
    foreach {pin net} [list CLK $flop_leaf($name) RESET_B [nearest_pin_net $inst RESET_B] SCE [nearest_pin_net $inst SCE]] {
        [$inst findITerm $pin] connect $net
        touch $net
        puts "eco: $name $pin on [$net getName]"
    }
}

# Take the wires off every net whose pins changed, so that each is routed again whole to its new
# pins; the other nets keep their wires
set unrouted 0
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "eco: $unrouted nets with new or changed pins lose their wires and are routed again"
set result [route_edits]
puts "eco: routing of the changed nets: $result"

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name $eco_added {
    [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
check_routes

# Count the change: no frozen cell may have moved
set moved 0
set fillers_removed 0
dict for {name place} $frozen_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string match FILLER_* $name]} {
            incr fillers_removed
        }
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "eco: $name moved from $place to [$inst getLocation] [$inst getOrient]"
        incr moved
    }
}
set fillers_added 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen_places [$inst getName]] && [string match FILLER_* [$inst getName]]} {
        incr fillers_added
    }
}
set report [open $results/eco_size.rpt w]
puts $report "cells_added [llength $eco_added]"
puts $report "cells_removed [llength $eco_removed]"
puts $report "cells_moved $moved"
puts $report "fillers_removed $fillers_removed"
puts $report "fillers_added $fillers_added"
puts $report "nets_touched [llength $eco_nets]"
puts $report "added [join $eco_added { }]"
puts $report "removed [join $eco_removed { }]"
foreach name $eco_added {
    set inst [$block findInst $name]
    puts $report "placed $name [[$inst getMaster] getName] [join [lmap v [$inst getLocation] {microns $v}] { }]"
}
close $report
puts "eco: [llength $eco_added] cells added, [llength $eco_removed] removed, $moved frozen cells moved, $fillers_removed fillers removed and $fillers_added added, [llength $eco_nets] nets touched"
if {$moved > 0} {
    error "eco: $moved frozen cells moved"
}

# Time the change on extracted wires at both corners
extract_for_timing [corner_rules slow]
report_checks -path_delay max -group_path_count 1 -through [get_nets {u_pairing.eco_net_*}] > $results/eco_paths.rpt
report_checks -path_delay min -group_path_count 1 -through [get_nets {u_pairing.eco_net_*}] >> $results/eco_paths.rpt
report_worst_slack -max
report_worst_slack -min

write_db $results/eco.odb
