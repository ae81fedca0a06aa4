# ECO touch-up procedures

# Trace one scan chain from its scan input. Each member is a flop or the
# lockup latch, with its entry, the first pin on the path from the member
# before it (the member's own scan pin, or a buffer that leads to it). The
# last entry is that of the scan output (a port buffer's input, or the
# port itself).
proc eco_trace_chain {chain} {
    global block tech
    set db_block [ord::get_db_block]
    set port [$db_block findBTerm [format $block(scan_in) $chain]]
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    set members {}
    while 1 {
        set next {}
        set pending {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [list $iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend next [list port $bterm]
            }
        }
        while {[llength $pending]} {
            set pending [lassign $pending item]
            lassign $item iterm entry
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst getFirstOutput] getNet]
                foreach bterm [$output getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend next [list port $entry]
                    }
                }
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        lappend pending [list $load $entry]
                    }
                }
            } elseif {$pin eq "SI" || ($master eq $tech(lockup) && $pin eq "D")} {
                lappend next [list $inst $entry]
            }
        }
        if {[llength $next] != 1} {
            error "eco: chain $chain after [llength $members] cells reaches [llength $next] scan loads"
        }
        lassign [lindex $next 0] inst entry
        if {$inst eq "port"} {
            return [list $members $entry]
        }
        lappend members [list $inst $entry]
        set pin [expr {[[$inst getMaster] getName] eq $tech(lockup) ? "Q" : "QN"}]
        set net [[$inst findITerm $pin] getNet]
    }
}

# move an entry, a pin of a cell or a port, onto a net
proc eco_move_entry {entry net} {
    $entry disconnect
    $entry connect $net
}

# Each register's clock arrival at every corner and its clock, and each
# clock's mean arrival, in ps.
proc eco_arrivals {} {
    global block
    set arrival {}
    set clock_of {}
    set means {}
    dict for {clock_name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        foreach corner $block(corners) {
            set sum 0.0
            set count 0
            dict for {pin corners} $pins {
                set time [sta::time_sta_ui [dict get $corners $corner]]
                set name [[[sta::sta_to_db_pin $pin] getInst] getName]
                dict set arrival $name $corner $time
                dict set clock_of $name $clock_name
                set sum [expr {$sum + $time}]
                incr count
            }
            dict set means $clock_name $corner [expr {$sum / $count}]
        }
    }
    return [list $arrival $clock_of $means]
}

# a register's largest distance from its clock's mean over the corners
proc eco_offset {name arrivals} {
    global block
    lassign $arrivals arrival clock_of means
    if {![dict exists $arrival $name]} {
        return ""
    }
    set worst 0.0
    foreach corner $block(corners) {
        set offset [expr {abs([dict get $arrival $name $corner] - [dict get $means [dict get $clock_of $name] $corner])}]
        set worst [expr {max($worst, $offset)}]
    }
    return $worst
}

# The chain ends clocked more than eco(port_skew) ps from their clock's
# mean at some corner, each as chain, end (first or last) and offset.
proc eco_chain_ends_off {{arrivals ""}} {
    global block eco tech
    if {$arrivals eq ""} {
        set arrivals [eco_arrivals]
    }
    set ends {}
    for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
        set members [lindex [eco_trace_chain $chain] 0]
        foreach end {first last} {
            set inst [lindex $members [expr {$end eq "first" ? 0 : "end"}] 0]
            if {[[$inst getMaster] getName] eq $tech(lockup)} {
                continue
            }
            set offset [eco_offset [$inst getName] $arrivals]
            if {$offset ne "" && $offset > $eco(port_skew)} {
                lappend ends [list $chain $end $offset]
            }
        }
    }
    return $ends
}

# Move every chain end clocked more than eco(port_skew) ps from its clock's
# mean, at the slow or the fast corner, to the flop of the chain's first or
# last clock(port_choice) that is clocked closest to the mean. Sign-off
# holds the scan ports' flops to 50 ps of the mean, and the routed tree
# moved the end chosen at the clock tree stage by 65 ps (run of 1bf43fa).
# The flop is taken out of its place and put at the end, so the chain
# keeps its length. Synchroniser stages are never moved. Returns the names
# of the nets that changed.
proc eco_move_chain_ends {} {
    global block clock eco tech
    set arrivals [eco_arrivals]
    set clock_of [lindex $arrivals 1]
    set changed {}
    foreach item [eco_chain_ends_off $arrivals] {
        lassign $item chain end offset
        lassign [eco_trace_chain $chain] members port_entry
        set count [llength $members]
        set index [expr {$end eq "first" ? 0 : $count - 1}]
        set end_inst [lindex $members $index 0]
        set clock_name [dict get $clock_of [$end_inst getName]]

        # the best flop of the window, not a synchroniser stage
        set window [expr {min($clock(port_choice), $count / 2)}]
        set range [expr {$end eq "first" ? [list 1 [expr {$window - 1}]] : [list [expr {$count - $window}] [expr {$count - 2}]]}]
        set best ""
        set best_offset $offset
        for {set candidate [lindex $range 0]} {$candidate <= [lindex $range 1]} {incr candidate} {
            set inst [lindex $members $candidate 0]
            set before [lindex $members [expr {$candidate - 1}] 0]
            if {[[$inst getMaster] getName] eq $tech(lockup) || [string match $block(sync_first_stage) [$inst getName]] || [string match $block(sync_first_stage) [$before getName]]} {
                continue
            }
            if {![dict exists $clock_of [$inst getName]] || [dict get $clock_of [$inst getName]] ne $clock_name} {
                continue
            }
            set candidate_offset [eco_offset [$inst getName] $arrivals]
            if {$candidate_offset ne "" && $candidate_offset < $best_offset} {
                set best $candidate
                set best_offset $candidate_offset
            }
        }
        if {$best eq ""} {
            flow_log [format "eco: chain %d %s flop %s is %.1f ps off the mean, no better flop in its window" $chain $end [$end_inst getName] $offset]
            continue
        }

        # Take the flop out between its neighbours and put it at the end.
        # Every target net is read before any pin moves.
        set flop [lindex $members $best 0]
        set flop_entry [lindex $members $best 1]
        set flop_net [[$flop findITerm QN] getNet]
        set before_net [$flop_entry getNet]
        set after_entry [expr {$best + 1 < $count ? [lindex $members [expr {$best + 1}] 1] : $port_entry}]
        if {$end eq "last"} {
            set end_net [[$end_inst findITerm QN] getNet]
            set moves [list $after_entry $before_net $flop_entry $end_net $port_entry $flop_net]
        } else {
            set end_entry [lindex $members 0 1]
            set port_net [$end_entry getNet]
            set moves [list $after_entry $before_net $end_entry $flop_net $flop_entry $port_net]
        }
        foreach {entry net} $moves {
            dict set changed [[$entry getNet] getName] 1
            dict set changed [$net getName] 1
        }
        foreach {entry net} $moves {
            eco_move_entry $entry $net
        }
        flow_log [format "eco: chain %d %s flop %s (%.1f ps off the mean) replaced by %s (%.1f ps)" \
            $chain $end [$end_inst getName] $offset [$flop getName] $best_offset]
    }
    return [dict keys $changed]
}

# Register clock pins over eco(clock_slew) ps at the slow corner. Returns a
# dict from each such pin's net to its worst slew.
proc eco_clock_slew_nets {} {
    global eco
    set nets {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $eco(clock_slew)} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
            dict set nets $name $slew
        }
    }
    return $nets
}

# Give the driver of every tree net with a register clock pin over
# eco(clock_slew) ps the next stronger master of its own kind. A net whose
# driver is already the strongest has its loads further than
# clock(split_distance) um from the driver moved to a clone of the driver,
# fed from the driver's own input nets and placed among them, so that they
# stay at the tree level of the driver's other loads. A buffer below the
# driver, as these scripts put there before, clocked its two loads 17 ps
# and more after the mean in the runs of c1590fc and 52498e7 and set the
# block's latest register. A net driven by a repeater that repair put on a
# clock wire (wire8662, a BUFx12f on an ungated leaf of the run of e7211db)
# has its far loads split onto a tree buffer below it. Returns the names of
# the changed nets.
proc eco_repair_clock_slew {} {
    global clock
    set changed {}
    set db [ord::get_db]
    set db_block [ord::get_db_block]
    set splits 0
    dict for {name slew} [eco_clock_slew_nets] {
        set net [$db_block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set stronger ""
        set index [lsearch -exact $clock(buffers) $master]
        set is_gate [regexp {^ICGx([0-9]+)(_ASAP7_75t_.*)$} $master -> size suffix]
        if {$index >= 0 && $index < [llength $clock(buffers)] - 1} {
            set stronger [lindex $clock(buffers) [expr {$index + 1}]]
        } elseif {$is_gate && [$db findMaster ICGx[expr {$size + 1}]$suffix] ne "NULL"} {
            set stronger ICGx[expr {$size + 1}]$suffix
        }
        if {$stronger ne ""} {
            $driver swapMaster [$db findMaster $stronger]
            foreach iterm [$driver getITerms] {
                set driven [$iterm getNet]
                if {$driven ne "NULL" && [$driven getSigType] ni {POWER GROUND}} {
                    dict set changed [$driven getName] 1
                }
            }
            flow_log [format "eco: clock net %s at %.1f ps, driver %s from %s to %s" $name $slew [$driver getName] $master $stronger]
            continue
        }

        # the far loads
        lassign [$driver getLocation] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $clock(split_distance) * 1000} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            flow_log [format "eco: clock net %s at %.1f ps, driven by %s with no load further than %d um, left as it is" $name $slew $master $clock(split_distance)]
            continue
        }

        # a clone of a tree buffer or gate beside its driver, or a tree
        # buffer below a repeater
        set clone [expr {$index >= 0 || $is_gate}]
        set new_master [expr {$clone ? [$driver getMaster] : [$db findMaster [lindex $clock(buffers) end]]}]
        set new_name [expr {$clone ? "eco_clock_clone_$splits" : "eco_clock_split_$splits"}]
        set new_inst [odb::dbInst_create $db_block $new_master $new_name]
        set new_net [odb::dbNet_create $db_block "${new_name}_net"]
        $new_net setSigType CLOCK
        set output_term ""
        foreach iterm [$driver getITerms] {
            set term [[$iterm getMTerm] getName]
            set input_net [$iterm getNet]
            if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set output_term $term
            } elseif {$clone && [$iterm isInputSignal]} {
                [$new_inst findITerm $term] connect $input_net
                dict set changed [$input_net getName] 1
            }
        }
        if {$clone} {
            [$new_inst findITerm $output_term] connect $new_net
        } else {
            [$new_inst findITerm A] connect $net
            [$new_inst findITerm Y] connect $new_net
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $new_net
        }
        $new_inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $new_inst setPlacementStatus PLACED
        dict set changed $name 1
        dict set changed [$new_net getName] 1
        incr splits
        flow_log [format "eco: clock net %s at %.1f ps, %d loads further than %d um moved onto %s %s" \
            $name $slew [llength $far] $clock(split_distance) [expr {$clone ? "the driver's clone" : "the buffer"}] $new_name]
    }
    return [dict keys $changed]
}

# Give every hold cell that drives a pin over the slew limit the next
# stronger hold cell of its Vt, or a buffer of its Vt after it when it is
# the strongest. Slew repair never touches them, because the hold cells are
# barred from it, and in the run of 8894e59 a HB4xp67 of the last hold
# repair drove two pins at 323.5 ps against 320 ps. Returns the names of the
# changed nets.
proc eco_mend_hold_drivers {} {
    set changed {}
    if {[sta::max_slew_violation_count] == 0} {
        return $changed
    }
    set limit [sta::max_slew_check_limit]
    set slow {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ HB*"] {
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {![llength $net]} {
            continue
        }
        set worst 0
        foreach pin [get_pins -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $limit} {
            lappend slow [list [sta::sta_to_db_inst $cell] $worst]
        }
    }
    set added 0
    foreach entry $slow {
        lassign $entry inst worst
        set master [[$inst getMaster] getName]
        if {![regexp {^HB(\d)xp67(_.*)$} $master -> strength flavour]} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        lappend changed [$output getName] [[[$inst findITerm A] getNet] getName]
        if {$strength < 4} {
            set stronger HB[expr {$strength + 1}]xp67$flavour
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            flow_log [format "eco: hold cell %s is %s, a pin of its net read %.1f ps" [$inst getName] $stronger $worst]
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        insert_buffer -buffer_cell BUFx4$flavour -load_pins $loads \
            -buffer_name eco_hold_buffer_$added -net_name eco_hold_net_$added
        lappend changed eco_hold_net_$added
        flow_log [format "eco: buffer eco_hold_buffer_%d after hold cell %s, a pin of its net read %.1f ps" $added [$inst getName] $worst]
        incr added
    }
    return $changed
}

# Worst setup and hold slack in ps over both corners, the pins over their
# slew and capacitance limits, the register clock pins over eco(clock_slew)
# ps and the chain ends over eco(port_skew) ps from their clock's mean.
proc eco_misses {} {
    return [list \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        clock_slew [dict size [eco_clock_slew_nets]] \
        chain_ends [llength [eco_chain_ends_off]]]
}

proc eco_log_misses {stage misses violations} {
    flow_log [format "%s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the capacitance limit, %d clock nets over %d ps, %d chain ends over %d ps from the mean, %d router violations" \
        $stage {*}[dict values [dict remove $misses chain_ends]] $::eco(clock_slew) [dict get $misses chain_ends] $::eco(port_skew) $violations]
}

# the kinds of miss of a block, router violations included
proc eco_failing {misses violations} {
    set kinds {}
    foreach kind {setup hold} {
        if {[dict get $misses $kind] < 0} {
            lappend kinds $kind
        }
    }
    foreach kind {slew capacitance clock_slew chain_ends} {
        if {[dict get $misses $kind] > 0} {
            lappend kinds $kind
        }
    }
    if {$violations > 0} {
        lappend kinds violations
    }
    return $kinds
}

# Judge a repaired block against the block it came from. It is kept when it
# fails fewer kinds of check, or when it is no worse in any kind: slack not
# below both zero and the old figure, and no count above the old one. More
# router violations always reject it, because they break the layout checks
# that no later stage mends. Returns the kinds in which it is worse, empty
# when it is kept.
proc eco_judge {old_misses old_violations new_misses new_violations} {
    set worse {}
    foreach kind {setup hold} {
        if {[dict get $new_misses $kind] < min(0, [dict get $old_misses $kind])} {
            lappend worse $kind
        }
    }
    foreach kind {slew capacitance clock_slew chain_ends} {
        if {[dict get $new_misses $kind] > [dict get $old_misses $kind]} {
            lappend worse $kind
        }
    }
    if {$new_violations > $old_violations} {
        lappend worse "router violations"
    }
    if {$new_violations <= $old_violations && [llength [eco_failing $new_misses $new_violations]] < [llength [eco_failing $old_misses $old_violations]]} {
        return {}
    }
    return $worse
}

# Legalize only the new and resized cells: every cell that kept its master
# since the note in before (name to master and place) is locked meanwhile.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
