# Scan chain stitching

# Sourced on the globally placed block, before ports are buffered, and again
# after the clock tree with stitch_by_leaf set to 1, when flops that share a
# clock leaf are put next to each other so that few scan paths cross between
# branches of the tree and need hold buffers. The chains are balanced to within one flop, and each is
# ordered along a snake over a strip of the core so that its scan wires stay
# short. The ring-clock flops close the last chain behind a lockup latch,
# because the tester pulses both clocks in phase. Each synchroniser's second
# stage follows its first, so no chain ends on a first stage and a first
# stage never drives a flop of another synchroniser or a port.

set db_block [ord::get_db_block]
set db [ord::get_db]
set by_leaf [expr {[info exists stitch_by_leaf] && $stitch_by_leaf}]
set chain_count $block(scan_chains)
set band [expr {int($block(scan_band) * [$db_block getDbUnitsPerMicron])}]

# find the clock port behind a net, through clock gates and buffers
proc stitch_clock_root {net} {
    global stitch_root
    set start $net
    while {![info exists stitch_root($net)]} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set stitch_root($net) [[lindex $ports 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "stitch: cannot trace the clock through [$inst getName]"
        }
        set net [$input getNet]
    }
    set stitch_root($start) $stitch_root($net)
    return $stitch_root($net)
}

# the scan flops of each clock
set flops {}
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        continue
    }
    set root_clock [stitch_clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $root_clock $inst
}
if {[lsort [dict keys $flops]] ne [lsort $block(scan_clocks)]} {
    error "stitch: scan flops are clocked from [dict keys $flops], expected $block(scan_clocks)"
}

# Pair every synchroniser's first stage with the flop that its output
# reaches, directly or through one inverter.
set follower {}
set second_stage {}
foreach inst [$db_block getInsts] {
    if {![string match $block(sync_first_stage) [$inst getName]]} {
        continue
    }
    set loads {}
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D"} {
            lappend loads $load
        } elseif {$pin eq "A" && [[$load getFirstOutput] getNet] ne "NULL"} {
            foreach next [[[$load getFirstOutput] getNet] getITerms] {
                if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"} {
                    lappend loads [$next getInst]
                }
            }
        }
    }
    if {[llength $loads] != 1} {
        error "stitch: synchroniser stage [$inst getName] reaches [llength $loads] flops, expected 1"
    }
    dict set follower $inst [lindex $loads 0]
    dict set second_stage [lindex $loads 0] 1
}
flow_log "stitch: [dict size $follower] synchronisers keep their two stages together"

# sizes of the chains, the last one ending on the ring-clock flops
set ring_flops [dict get $flops rclk]
set core_flops [dict get $flops clk]
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set core_sizes [lreplace $sizes end end [expr {[lindex $sizes end] - [llength $ring_flops]}]]

# Order a list of flops along a snake: bands of rows from south to north,
# west to east in even bands and back in odd ones. A second stage is left
# out and put straight after its first stage.
proc stitch_snake {insts band} {
    global follower second_stage by_leaf
    set keyed {}
    foreach inst $insts {
        if {[dict exists $second_stage $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set group_row $row
        set group_key [expr {$row % 2 ? -$x : $x}]
        set group ""
        if {$by_leaf} {
            set leaf [[$inst findITerm CLK] getNet]
            set group [$leaf getName]
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            set group_row [expr {$leaf_y / $band}]
            set group_key [expr {$group_row % 2 ? -$leaf_x : $leaf_x}]
        }
        lappend keyed [list $group_row $group_key $group $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 4 $keyed]
    set sorted [lsort -integer -index 3 $sorted]
    set sorted [lsort -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    set order {}
    foreach entry $sorted {
        set inst [lindex $entry 5]
        lappend order $inst
        if {[dict exists $follower $inst]} {
            lappend order [dict get $follower $inst]
        }
    }
    return $order
}

# Cut the core flops into strips from west to east, one a chain, and
# snake through each strip. A synchroniser pair stays in one strip.
set by_x {}
foreach inst $core_flops {
    if {![dict exists $second_stage $inst]} {
        set where $inst
        if {$by_leaf} {
            set where [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        }
        lappend by_x [list [lindex [$where getLocation] 0] $inst]
    }
}
set chains {}
set strip {}
set chain 0
set placed 0
set target [lindex $core_sizes 0]
foreach entry [lsort -integer -index 0 $by_x] {
    set inst [lindex $entry 1]
    lappend strip $inst
    incr placed
    if {[dict exists $follower $inst]} {
        lappend strip [dict get $follower $inst]
        incr placed
    }
    if {$chain < $chain_count - 1 && $placed >= $target} {
        lappend chains [stitch_snake $strip $band]
        set strip {}
        incr chain
        incr target [lindex $core_sizes $chain]
    }
}
lappend chains [stitch_snake $strip $band]

# Start and end each chain of the core clock on the flop, among its first
# and last clock(port_choice) flops, whose clock arrives closest to the
# registers' mean at the slow corner. The scan ports' flops are port
# registers, which sign-off holds to 50 ps of that mean, and a chain end on
# an early leaf missed by 2.5 ps in the run of d5b854f. Synchroniser stages
# stay where they are.
if {$by_leaf} {
    set arrival {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set arrival [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [dict get $corners slow]]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
    proc stitch_nearest {members indices arrival mean} {
        global follower second_stage
        set best ""
        set best_offset 0
        foreach index $indices {
            set inst [lindex $members $index]
            if {[dict exists $follower $inst] || [dict exists $second_stage $inst] || ![dict exists $arrival $inst]} {
                continue
            }
            set offset [expr {abs([dict get $arrival $inst] - $mean)}]
            if {$best eq "" || $offset < $best_offset} {
                set best $index
                set best_offset $offset
            }
        }
        return $best
    }
    set moved_ends 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $chains $chain]
        set count [llength $members]
        set window [expr {min($clock(port_choice), $count / 2)}]
        set indices {}
        for {set index 0} {$index < $count} {incr index} {
            lappend indices $index
        }
        set first [stitch_nearest $members [lrange $indices 0 [expr {$window - 1}]] $arrival $mean]
        if {$first eq ""} {
            error "stitch: no flop among the first $window of chain $chain shows a clk arrival"
        }
        if {$first != 0} {
            set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
            incr moved_ends
        }
        if {$chain < $chain_count - 1} {
            set last [stitch_nearest $members [lrange $indices end-[expr {$window - 1}] end] $arrival $mean]
            if {$last eq ""} {
                error "stitch: no flop among the last $window of chain $chain shows a clk arrival"
            }
            if {$last != $count - 1} {
                set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
                incr moved_ends
            }
        }
        lset chains $chain $members
    }
    flow_log [format "stitch: %d chain ends moved to flops clocked near the mean of %.1f ps" $moved_ends $mean]
}

# connect a pin to a net, first taking it off its old one
proc stitch_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# the output net of a flop or latch, made if it has none
proc stitch_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# a port's net, made if it has none, or the output of the port's buffer
proc stitch_port_net {name} {
    set db_block [ord::get_db_block]
    set port [$db_block findBTerm $name]
    if {$port eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block $name]
        $port connect $net
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    return $net
}

# stitch each chain from its scan input to its scan output
set lockup_master [$db findMaster $tech(lockup)]
set report [open $flow(reports)/scan_chains.txt w]
puts $report "# chain, position, instance, clock; written by flow/lib/stitch.tcl"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set net [stitch_port_net [format $block(scan_in) $chain]]
    set position 0
    set last [expr {$chain == $chain_count - 1}]

    # the last chain crosses to the ring clock behind a lockup latch
    if {$last} {
        set tail [lindex $members end]
        set latch [$db_block findInst scan_lockup]
        if {$latch eq "NULL"} {
            set latch [odb::dbInst_create $db_block $lockup_master scan_lockup]
            $latch setLocation {*}[$tail getLocation]
            $latch setPlacementStatus PLACED
        } else {
            [$latch findITerm CLK] disconnect
        }
        [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
        lappend members $latch {*}[stitch_snake $ring_flops $band]
    }

    foreach inst $members {
        if {[[$inst getMaster] getName] eq $tech(lockup)} {
            stitch_connect [$inst findITerm D] $net
            set net [stitch_output $inst Q]
            puts $report "$chain $position [$inst getName] lockup"
        } else {
            stitch_connect [$inst findITerm SI] $net
            set net [stitch_output $inst QN]
            puts $report "$chain $position [$inst getName] [stitch_clock_root [[$inst findITerm CLK] getNet]]"
        }
        incr position
    }

    # Hand the scan output port, or the buffer that drives it, to the last
    # flop, and remove the tie cell and buffer that held it low.
    set port [$db_block findBTerm [format $block(scan_out) $chain]]
    set old [$port getNet]
    set port_driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
    if {$by_leaf && $port_driver ne "NULL" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]} {
        set input [[$port_driver getInst] findITerm A]
        set old [$input getNet]
        stitch_connect $input $net
    } else {
        if {$old ne "NULL"} {
            $port disconnect
        }
        $port connect $net
    }
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {$master ni $tech(tie) && ![string match BUF* $master]} {
            error "stitch: [format $block(scan_out) $chain] was driven by $master [$driver getName]"
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
    flow_log "stitch: chain $chain has [llength $members] cells"
}
close $report

# every scan flop must be on exactly one chain
set stitched 0
foreach members $chains {
    incr stitched [llength $members]
}
incr stitched [llength $ring_flops]
if {$stitched != $total} {
    error "stitch: $stitched flops stitched, $total scan flops in the block"
}
flow_log "stitch: $total flops in $chain_count chains ($flow(reports)/scan_chains.txt)"

# remove buffers that the old chains left driving nothing
set removed 1
set dangling 0
while {$removed} {
    set removed 0
    foreach inst [$db_block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        incr dangling
    }
}
flow_log "stitch: removed $dangling buffers that drove nothing"
