# Clock tree stage

source flow/lib/flow.tcl
flow_open 3_place
source flow/$flow(block)/clock.tcl
set db_block [ord::get_db_block]

# Nets of the tree below a root net that clock registers directly, found by
# walking down through the tree's buffers. Nets that feed only clock gates
# are passed over, because their arrival is set by the gated branch below.
proc clock_leaf_nets {root} {
    global clock tech
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$inst getFirstOutput]
            if {$master in $clock(buffers) && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {$master ni $tech(clock_gates)} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Nets of the tree from the clock ports down, through the tree's buffers
# and the clock gates.
proc clock_tree_nets {} {
    global clock
    set db_block [ord::get_db_block]
    set nets {}
    set pending [lmap clock_object [all_clocks] {$db_block findNet [get_property $clock_object name]}]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$inst getFirstOutput]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || $output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            if {$master in [concat $clock(buffers) $clock(root_buffer)] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend pending [$output getNet]
            }
        }
    }
    return $nets
}

# take the macro clock pins off their nets
set macro_clock_pins {}
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $clock(macro_pins) && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
if {[llength $macro_clock_pins] != $clock(macro_pin_count)} {
    error "cts: found [llength $macro_clock_pins] macro clock pins, expected $clock(macro_pin_count)"
}
flow_log "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Groups of nearby clock pins, at most clock(gate_sinks) of them spread at
# most clock(gate_span) um, found by halving the pins along the longer side
# of their box until each group is small enough.
proc clock_sink_groups {sinks} {
    global clock
    set pending [list $sinks]
    set groups {}
    while {[llength $pending]} {
        set pending [lassign $pending group]
        if {[llength $group] < 2} {
            lappend groups $group
            continue
        }
        set points [lmap iterm $group {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] <= $clock(gate_sinks) && max($width, $height) <= $clock(gate_span) * 1000} {
            lappend groups $group
            continue
        }
        set index [expr {$width >= $height ? 1 : 2}]
        set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
        set half [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
}

# Split every clock gate that clocks more than clock(gate_sinks) registers,
# or registers spread wider than clock(gate_span), into clones, one for each
# group of nearby registers, so that every path has a short tree after its
# gate.
set clones 0
set clone_nets {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_gates)} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [clock_sink_groups $sinks]
    if {[llength $groups] < 2} {
        continue
    }

    # The first group stays on the gate and each other one gets a clone,
    # every gate placed at the centre of its registers.
    set first 1
    foreach group $groups {
        if {$first} {
            set gate $inst
            set net $output
            set first 0
        } else {
            set name "[$inst getName]_clone_$clones"
            set gate [odb::dbInst_create $db_block [$inst getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $db_block $name]
            [$gate findITerm GCLK] connect $net
            dict lappend clone_nets [$output getName] $name
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            if {$gate ne $inst} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $gate setPlacementStatus PLACED
    }
}
flow_log "cts: split the large clock gates into $clones more clones"

# Give every gate whose enable comes from a merged AND an AND of its own,
# placed beside it. Shared by a gate and its clones, one AND drove their
# enables across the unit and took 120 ps on the worst enable path.
set and_copies 0
foreach and_gate [$db_block getInsts] {
    set name [$and_gate getName]
    if {![string match *_merged_and $name]} {
        continue
    }
    set owner [$db_block findInst [string range $name 0 end-[string length _merged_and]]]
    if {$owner eq "NULL"} {
        error "cts: no clock gate for $name"
    }
    lassign [$owner getLocation] x y
    $and_gate setLocation $x $y
    set enable [[$and_gate findITerm Y] getNet]
    foreach iterm [$enable getITerms] {
        set clone [$iterm getInst]
        if {![$iterm isInputSignal] || $clone eq $owner} {
            continue
        }
        set copy [odb::dbInst_create $db_block [$and_gate getMaster] "[$clone getName]_merged_and"]
        if {$copy eq "NULL"} {
            error "cts: cannot create the enable AND of [$clone getName]"
        }
        foreach pin {A B} {
            [$copy findITerm $pin] connect [[$and_gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $db_block "[$clone getName]_merged_enable"]
        [$copy findITerm Y] connect $net
        $iterm disconnect
        [$clone findITerm ENA] connect $net
        lassign [$clone getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr and_copies
    }
}
flow_log "cts: $and_copies enable ANDs copied to cloned gates, every AND beside its gate"

# legalize the clones and repair their enables' fanout
detailed_placement
estimate_parasitics -placement
repair_design

# Build the tree without dummy loads, because the tool finds no layout for
# the SLVT inverter that it picks as one (CTS-0118).
clock_tree_synthesis \
    -buf_list $clock(buffers) \
    -root_buf $clock(root_buffer) \
    -sink_clustering_enable \
    -sink_clustering_max_diameter $clock(leaf_diameter) \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr $clock(ndr)

# Give the repeaters that the tool's clock-net repair adds the tree buffer
# nearest in strength. The steps below follow only the tree's own buffers,
# and in the run of 8894e59 a BUFx12f repeater hid an ungated leaf of 12
# registers from them, 94 um from its far load.
set swapped 0
set pending [lmap clock_object [all_clocks] {$db_block findNet [get_property $clock_object name]}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst getFirstOutput]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [$output getNet]
            continue
        }
        if {![string match BUF* $master]} {
            continue
        }
        lappend pending [$output getNet]
        if {$master in [concat $clock(buffers) $clock(root_buffer)]} {
            continue
        }
        regexp {x(\d+)} $master -> strength
        set nearest ""
        foreach name $clock(buffers) {
            regexp {x(\d+)} $name -> tree_strength
            if {$nearest eq "" || abs($tree_strength - $strength) < $nearest_gap} {
                set nearest $name
                set nearest_gap [expr {abs($tree_strength - $strength)}]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $nearest]
        flow_log "cts: clock repeater [$inst getName] is $nearest, was $master"
        incr swapped
    }
}
flow_log "cts: $swapped clock repeaters of the tool's repair on tree buffers"

# Move every leaf buffer of the tree to the middle of its loads, and give a
# moved leaf a repeater halfway up its input wire when that wire is long.
# On sparse branches, such as the ungated registers and some gate clones,
# the tool left leaves at their tree points up to 100 um from their
# registers, and 176 clock pins read over 60 ps of slew at the slow corner.
set leaves_moved 0
set repeaters 0
foreach tree_net [clock_tree_nets] {
    if {[$tree_net getFirstOutput] eq "NULL"} {
        continue
    }
    set inst [[$tree_net getFirstOutput] getInst]
    if {[[$inst getMaster] getName] ni $clock(buffers)} {
        continue
    }
    set loads [lmap iterm [$tree_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || [llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] getName] in $clock(buffers) ? 1 : [continue]}}]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $clock(leaf_offset) * 1000} {
        continue
    }
    $inst setLocation $centre_x $centre_y
    incr leaves_moved
    set input [$inst findITerm A]
    set upper [$input getNet]
    if {[$upper getFirstOutput] eq "NULL"} {
        continue
    }
    lassign [[[$upper getFirstOutput] getInst] getLocation] upper_x upper_y
    if {abs($upper_x - $centre_x) + abs($upper_y - $centre_y) <= $clock(repeater_distance) * 1000} {
        continue
    }
    set repeater [odb::dbInst_create $db_block [$inst getMaster] "[$inst getName]_repeater"]
    set net [odb::dbNet_create $db_block "[$inst getName]_repeater"]
    $input disconnect
    [$repeater findITerm A] connect $upper
    [$repeater findITerm Y] connect $net
    $input connect $net
    $repeater setLocation [expr {($upper_x + $centre_x) / 2}] [expr {($upper_y + $centre_y) / 2}]
    $repeater setPlacementStatus PLACED
    incr repeaters
}
flow_log "cts: $leaves_moved leaf buffers moved to the middle of their loads, $repeaters repeaters on their input wires"

# Drive the clock gates with the smallest tree buffer. The tree above the
# gates toggles in idle too, and its leaves drove four gate pins or so
# each with the strongest buffer, most of the idle power.
set gate_leaf [[ord::get_db] findMaster [lindex $clock(buffers) 0]]
set gate_leaves 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $clock(buffers) || $master eq $gate_leaf} {
        continue
    }
    set gates 0
    set others 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regsub {_(L|R|SL)$} [[[$iterm getInst] getMaster] getName] _L] in $tech(clock_gates)} {
            incr gates
        } else {
            incr others
        }
    }
    if {$gates == 0 || $others > 0 || $gates > $clock(gate_leaf_loads)} {
        continue
    }
    $inst swapMaster $gate_leaf
    incr gate_leaves
}
flow_log "cts: $gate_leaves leaf buffers that drive only clock gates are [$gate_leaf getName]"

# Give each macro clock pin a buffer of its own beside it, driven from the
# net that feeds the nearest leaf buffer below its own root gate or one of
# its clones. The macro then sees the latency of the registers beside it,
# and its 25 fF pin does not slow their leaf.
set macro_buffers 0
set macro_taps {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    set roots [list $root_name]
    if {[dict exists $clone_nets $root_name]} {
        lappend roots {*}[dict get $clone_nets $root_name]
    }
    set leaves [concat {*}[lmap root $roots {clock_leaf_nets [$db_block findNet $root]}]]
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf below $root_name for [[$iterm getInst] getName]"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    if {[[$leaf_buffer getMaster] getName] ni $clock(buffers)} {
        $iterm connect $best
        continue
    }
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer"
    regsub -all {[/.\[\]]} $name _ name
    set buffer [odb::dbInst_create $db_block [$leaf_buffer getMaster] $name]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set net [odb::dbNet_create $db_block $name]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend macro_taps [list $buffer $iterm]
    incr macro_buffers
}
flow_log "cts: macro clock pins on $macro_buffers buffers of their own beside the register leaves"

# Split off the far loads of every tree net that still has a clock pin over
# clock(slew) ps at the slow corner, onto a buffer of the net's driver type
# placed among them, or the strongest tree buffer below a clock gate. The
# loads left are a register or two placed away from their leaf, and gate
# leaves on the smallest buffer. A macro's clock buffer is never split off,
# because a level more made the register files at the west edge 10 to 17 ps
# later, and one placed halfway to its pin made them up to 14 ps later.
estimate_parasitics -placement
set macro_buffer_names [lmap tap $macro_taps {[lindex $tap 0] getName}]
set strongest [[ord::get_db] findMaster [lindex $clock(buffers) end]]
set splits 0
set slow_pins 0
foreach net [clock_tree_nets] {
    if {[$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    set worst 0
    set sta_net [get_nets [$net getName]]
    if {![llength $sta_net]} {
        error "cts: the timer has no net [$net getName]"
    }
    foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $clock(split_distance) * 1000 && [[$iterm getInst] getName] ni $macro_buffer_names} {
            lappend far $iterm
        }
    }
    if {$worst <= $clock(slew)} {
        continue
    }
    incr slow_pins
    if {![llength $far]} {
        continue
    }
    set master [expr {[[$driver getMaster] getName] in $clock(buffers) ? [$driver getMaster] : $strongest}]
    set buffer [odb::dbInst_create $db_block $master "[$driver getName]_split_$splits"]
    set split_net [odb::dbNet_create $db_block "[$driver getName]_split_$splits"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $split_net
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr splits
}
flow_log "cts: $slow_pins tree nets with a clock pin over $clock(slew) ps, far loads of $splits split onto buffers of their own"

# legalize the tree
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Source the constraints again with the tree built, so that clocks are
# propagated and port delays follow the mean register latency.
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
flow_report_timing 4_cts_before_repair

# Move a macro's clock buffer up the tree when the macro pin is clocked
# more than clock(macro_late) after the registers' mean at the slow corner.
# The register files at the west edge came 47 ps late on their leaves.
# The tap never passes a clock gate, so the macro keeps its enable.
proc slow_clock_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "cts: no timing pin $pin_name"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# Arrivals of the registers' clk pins at the slow corner, after bringing the
# timer up to date. A pin that the tree has just been reconnected to shows
# no arrival until the search runs again.
proc register_arrivals {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [sta::time_sta_ui [dict get $corners slow]]
    }
    return $times
}

# the same, by the timer's pin
proc register_arrivals_by_pin {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set times $pin [sta::time_sta_ui [dict get $corners slow]]
    }
    return $times
}

proc macro_arrivals {pin_names} {
    set times {}
    foreach pin_name $pin_names {
        set time [slow_clock_arrival $pin_name]
        if {$time eq ""} {
            error "cts: $pin_name shows no clk arrival"
        }
        dict set times $pin_name $time
    }
    return $times
}

# Estimate the given nets again and bring the timer up to date. A full
# estimate takes 6 s on this block, and each tap below changes two nets.
# The delays are all found again, because the timer's incremental update
# kept a stale delay when a pin went back to its first net (383.0 ps where
# a full estimate gave 378.0 ps).
proc update_nets {nets} {
    foreach net $nets {
        set sta_net [get_nets [$net getName]]
        if {![llength $sta_net]} {
            error "cts: the timer has no net [$net getName]"
        }
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    sta::worst_slack_cmd max
}

# register mean at the slow corner
set register_times [register_arrivals]
set flop_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_pin_names [lmap entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]

# Choose every tap before moving any. Tapping the net above a buffer of the
# chain is expected to save the arrival difference between that buffer's
# input and the output of the buffer that drives the macro's buffer now.
set moves {}
foreach tap $macro_taps {
    lassign $tap buffer iterm
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set latency [slow_clock_arrival $pin_name]
    if {$latency eq ""} {
        error "cts: $pin_name shows no clk arrival before the retap"
    }
    if {$latency <= $flop_mean + $clock(macro_late)} {
        continue
    }
    set net [[$buffer findITerm A] getNet]
    set output [$net getFirstOutput]
    set start [slow_clock_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]"]
    set best ""
    set best_latency $latency
    for {set step 0} {$step < 3} {incr step} {
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ni $clock(buffers)} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set expected [expr {$latency - $start + [slow_clock_arrival "[$driver getName]/A"]}]
        if {abs($expected - $flop_mean) < abs($best_latency - $flop_mean)} {
            set best $net
            set best_latency $expected
        }
    }
    if {$best ne ""} {
        lappend moves [list $buffer $pin_name $latency $best $best_latency]
    }
}
flow_log [format "cts: %d of %d macro clock taps later than %.1f ps, the register mean of %.1f ps and %.0f ps" \
    [llength $moves] [llength $macro_taps] [expr {$flop_mean + $clock(macro_late)}] $flop_mean $clock(macro_late)]

# Move the taps one by one, the latest pin first, and time each move at
# once. A tap on a clock gate's output hangs the macro's long wire on the
# gate and can delay every sink below it, so a move is taken back when it
# makes a register later than the latest one was, or another macro pin
# later than the moved pin was.
set moves [lsort -real -decreasing -index 2 $moves]
set register_latest [tcl::mathfunc::max {*}[register_arrivals]]
set times [macro_arrivals $macro_pin_names]
set moved 0
foreach move $moves {
    lassign $move buffer pin_name latency upper expected
    set input [$buffer findITerm A]
    set lower [$input getNet]
    $input disconnect
    $input connect $upper
    update_nets [list $lower $upper]
    set register_after [tcl::mathfunc::max {*}[register_arrivals]]
    set after [macro_arrivals $macro_pin_names]
    set now [dict get $after $pin_name]
    set worse {}
    dict for {other time} $after {
        if {$other ne $pin_name && $time > max([dict get $times $other], $latency)} {
            lappend worse [format "%s %.1f ps" $other $time]
        }
    }
    if {$now >= $latency || $register_after > $register_latest || [llength $worse]} {
        $input disconnect
        $input connect $lower
        update_nets [list $lower $upper]
        set register_latest [tcl::mathfunc::max {*}[register_arrivals]]
        set times [macro_arrivals $macro_pin_names]
        flow_log [format "cts: %s left on %s, from %s it came at %.1f ps (%.1f ps expected), latest register %.1f ps%s" \
            $pin_name [$lower getName] [$upper getName] $now $expected $register_after \
            [expr {[llength $worse] ? ", later [join $worse {, }]" : ""}]]
        continue
    }
    set register_latest $register_after
    set times $after
    incr moved
    flow_log [format "cts: %s tapped from %s, %.1f ps to %.1f ps (%.1f ps expected), latest register %.1f ps" \
        $pin_name [$upper getName] $latency $now $expected $register_latest]
}
flow_log "cts: $moved macro clock taps moved up the tree"

# Register and macro clock pins below a tree net, through the tree's
# buffers and the clock gates.
proc tree_sink_pins {net} {
    global clock
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output [$inst getFirstOutput]
            set through [expr {[$master getName] in $clock(buffers) || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")}]
            if {$through && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Distance of the given pins' clk arrivals from the registers' mean, the
# larger of the latest pin's lead and the earliest pin's lag, with the
# earliest and latest arrivals.
proc arrival_offset {pins mean} {
    set times {}
    foreach pin_name $pins {
        set time [slow_clock_arrival $pin_name]
        if {$time eq ""} {
            error "cts: $pin_name shows no clk arrival"
        }
        lappend times $time
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    return [list [expr {max($late - $mean, $mean - $early)}] $early $late]
}

# Nets above a tree net, up to three buffers of the tree, each with the
# input pin of the buffer that it drives on the way down, and the clock gate
# that stopped the walk, if any.
proc nets_above {net} {
    global clock
    set steps {}
    set gate ""
    for {set step 0} {$step < 3} {incr step} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            break
        }
        set above [$output getInst]
        if {[string match ICG* [[$above getMaster] getName]]} {
            set gate $above
            break
        }
        if {[[$above getMaster] getName] ni $clock(buffers)} {
            break
        }
        set net [[$above findITerm A] getNet]
        lappend steps [list $net "[$above getName]/A"]
    }
    return [list $steps $gate]
}

# Move a register leaf up the tree when its latest clock pin comes more than
# clock(register_late) ps after the registers' mean. The leaf buffer's input
# can go to each of the three nets above it. Below a clock gate, the gate's
# clock pin, or the input of the buffer that drives it, can go to each of
# the three nets above its own instead, which moves every sink of the gate,
# or of the gates on that buffer, and keeps the enables. In the run of
# c1590fc the A-scan input's capture registers sat 53 ps late below their
# gates, behind two delay buffers that the tool had put above the gates. A
# tap is expected to give the moved pin the arrival of the buffer input
# beside the new net's end, and the two taps expected to bring their sinks
# closest to the mean are timed in turn. One is kept when it does, no
# register comes more than 2 ps later than the leaf's latest pin was (or
# than itself), and none earlier than the earliest one or
# clock(register_early) ps before the mean. The 2 ps let the registers
# beside the moved ones come later from the added load. Without them the
# four gates of the A-scan input and the rotation unit's west edge, on one
# gate leaf, each blocked the others' moves by a picosecond or two.
proc balance_late_leaves {pass} {
    global clock
    set leaf_latest {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set time [sta::time_sta_ui [dict get $corners slow]]
        if {![dict exists $leaf_latest $net] || [dict get $leaf_latest $net] < $time} {
            dict set leaf_latest $net $time
        }
    }
    set register_times [register_arrivals_by_pin]
    set times [dict values $register_times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set floor [expr {min([tcl::mathfunc::min {*}$times], $mean - $clock(register_early))}]
    set late_leaves {}
    dict for {net time} $leaf_latest {
        if {$time > $mean + $clock(register_late)} {
            lappend late_leaves [list $net $time]
        }
    }
    flow_log [format "cts: pass %d, %d register leaves later than %.1f ps, the register mean of %.1f ps and %.0f ps" \
        $pass [llength $late_leaves] [expr {$mean + $clock(register_late)}] $mean $clock(register_late)]
    set moved 0
    foreach entry [lsort -real -decreasing -index 1 $late_leaves] {
        set net [lindex $entry 0]
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ni $clock(buffers)} {
            continue
        }
        set leaf_pins [tree_sink_pins $net]
        lassign [arrival_offset $leaf_pins $mean] offset early late
        if {$late <= $mean + $clock(register_late)} {
            continue
        }

        # the leaf buffer's input, then the clock pin of the gate above and
        # the input of the buffer that drives it
        lassign [nets_above [[$driver findITerm A] getNet]] leaf_steps gate
        set movers [list [list [$driver findITerm A] $leaf_steps $leaf_pins]]
        if {$gate ne ""} {
            set gate_clock [$gate findITerm CLK]
            lappend movers [list $gate_clock [lindex [nets_above [$gate_clock getNet]] 0] [tree_sink_pins [[$gate findITerm GCLK] getNet]]]
            set gate_output [[$gate_clock getNet] getFirstOutput]
            if {$gate_output ne "NULL" && [[[$gate_output getInst] getMaster] getName] in $clock(buffers)} {
                set gate_leaf [$gate_output getInst]
                set gate_leaf_input [$gate_leaf findITerm A]
                lappend movers [list $gate_leaf_input [lindex [nets_above [$gate_leaf_input getNet]] 0] [tree_sink_pins [$gate_output getNet]]]
            }
        }

        # expected gain of every tap
        set taps {}
        foreach mover $movers {
            lassign $mover iterm steps pins
            lassign [arrival_offset [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $mean] offset pin_time
            lassign [arrival_offset $pins $mean] before pins_early pins_late
            foreach step $steps {
                lassign $step upper beside
                lassign [arrival_offset [list $beside] $mean] offset beside_time
                set shift [expr {$beside_time - $pin_time}]
                if {$pins_early + $shift < $floor} {
                    break
                }
                set after [expr {max($pins_late + $shift - $mean, $mean - $pins_early - $shift)}]
                if {$before - $after > 0.5} {
                    lappend taps [list $iterm $upper $pins $before $after [expr {$before - $after}]]
                }
            }
        }
        if {![llength $taps]} {
            flow_log [format "cts: leaf %s left at %.1f ps, no tap above it is expected to help" [$net getName] $late]
            continue
        }

        # Time the two best taps in turn and keep the first that helps and
        # delays no other register.
        set kept 0
        foreach tap [lrange [lsort -real -decreasing -index 5 $taps] 0 1] {
            lassign $tap iterm upper pins before expected
            set lower [$iterm getNet]
            $iterm disconnect
            $iterm connect $upper
            update_nets [list $lower $upper]
            lassign [arrival_offset $pins $mean] after early_now late_now
            set times_now [register_arrivals_by_pin]
            set later 0
            dict for {pin time} $times_now {
                if {$time > max([dict get $register_times $pin], $late) + 2.0} {
                    incr later
                }
            }
            set earliest [tcl::mathfunc::min {*}[dict values $times_now]]
            set latest [tcl::mathfunc::max {*}[dict values $times_now]]
            set mover_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$after >= $before || $later > 0 || $earliest < $floor} {
                $iterm disconnect
                $iterm connect $lower
                update_nets [list $lower $upper]
                flow_log [format "cts: leaf %s at %.1f ps, with %s on %s its sinks spanned %.1f to %.1f ps, the registers %.1f to %.1f ps, %d registers later, taken back" \
                    [$net getName] $late $mover_name [$upper getName] $early_now $late_now $earliest $latest $later]
                continue
            }
            set kept 1
            break
        }
        if {!$kept} {
            continue
        }
        set register_times $times_now
        incr moved
        flow_log [format "cts: leaf %s at %.1f ps, %s tapped from %s, %d sinks %.1f to %.1f ps (%.1f ps from the mean, %.1f expected)" \
            [$net getName] $late $mover_name [$upper getName] [llength $pins] $early_now $late_now $after $expected]
    }
    flow_log "cts: pass $pass, $moved register leaves or their gates moved up the tree"
}

# Delay a register leaf by the smallest tree buffer on its input when its
# earliest clock pin comes more than clock(register_early) ps before the
# registers' mean. The buffer is taken out again when the leaf comes no
# closer to the mean, or its latest pin later than clock(register_late) ps
# after it.
proc delay_early_leaves {pass} {
    global clock
    set db_block [ord::get_db_block]
    set leaf_earliest {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set time [sta::time_sta_ui [dict get $corners slow]]
        if {![dict exists $leaf_earliest $net] || [dict get $leaf_earliest $net] > $time} {
            dict set leaf_earliest $net $time
        }
    }
    set register_times [register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set delay_master [[ord::get_db] findMaster [lindex $clock(buffers) 0]]
    set early_leaves 0
    set delayed 0
    dict for {net time} $leaf_earliest {
        if {$time >= $mean - $clock(register_early)} {
            continue
        }
        incr early_leaves
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ni $clock(buffers)} {
            continue
        }
        set pins [tree_sink_pins $net]
        set before [lindex [arrival_offset $pins $mean] 0]
        set input [$driver findITerm A]
        set upper [$input getNet]
        set name "[$driver getName]_delay_$pass"
        set buffer [odb::dbInst_create $db_block $delay_master $name]
        set delay_net [odb::dbNet_create $db_block $name]
        $input disconnect
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $delay_net
        $input connect $delay_net
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        update_nets [list $upper $delay_net]
        lassign [arrival_offset $pins $mean] after early late
        if {$after >= $before || $late > $mean + $clock(register_late)} {
            $input disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
            $input connect $upper
            update_nets [list $upper]
            flow_log [format "cts: leaf %s not delayed, its pins would span %.1f to %.1f ps" [$net getName] $early $late]
            continue
        }
        incr delayed
    }
    flow_log [format "cts: pass %d, %d of %d register leaves earlier than %.1f ps delayed by a buffer" \
        $pass $delayed $early_leaves [expr {$mean - $clock(register_early)}]]
}

# Log the spread of the registers' clk arrivals at the slow corner.
proc log_register_spread {label} {
    set times [register_arrivals]
    flow_log [format "cts: %s, registers %.1f to %.1f ps, mean %.1f ps" $label \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

log_register_spread "before the leaves are evened out"
balance_late_leaves 1
delay_early_leaves 1
log_register_spread "after the first pass"

# check every macro clock pin for an arrival
set unclocked {}
foreach pin_name $macro_pin_names {
    set time [slow_clock_arrival $pin_name]
    if {$time eq ""} {
        lappend unclocked $pin_name
        continue
    }
    flow_log [format "cts: %s at %.1f ps" $pin_name $time]
}
if {[llength $unclocked]} {
    error "cts: no clk arrival at [llength $unclocked] macro clock pins ([join $unclocked {, }])"
}

# Stitch the chains again, flops of one clock leaf next to each other, now
# that the tree is timed, so that each chain can start and end on a flop
# clocked near the registers' mean.
set stitch_by_leaf 1
source flow/lib/stitch.tcl
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_timing -setup -setup_margin [dict get $block(repair,cts) setup]
repair_timing -hold -hold_margin [dict get $block(repair,cts) hold]

# legalize the repairs
detailed_placement
estimate_parasitics -placement

# Even out the leaves again on the repaired and legalized block, then
# legalize the delay buffers and repair what the moves changed. In the run
# of c1590fc the A-scan input's capture leaves went from 36 ps to 53 ps
# after the mean between the first pass and the end of the stage.
balance_late_leaves 2
delay_early_leaves 2
log_register_spread "after the second pass"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $block(repair,cts) setup]
repair_timing -hold -hold_margin [dict get $block(repair,cts) hold]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
log_register_spread "at the end of the stage"

# report setup at slow, hold at both corners
flow_check_constraints 4_cts
flow_report_timing 4_cts
set report $flow(reports)/4_cts_clock.txt
set channel [open $report w]
foreach corner $block(corners) {
    set path_ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
    set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    puts $channel [format "hold WNS at %s %.1f ps" $corner $slack]
    flow_log [format "4_cts: hold WNS at %s %.1f ps" $corner $slack]
}

# Report latency and skew over flops and macro clock pins. The macro pins
# are measured one by one, because a register file has two clock pins.
set groups {}
dict for {clock_name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend groups [list $clock_name $corner flop] [sta::time_sta_ui $time]
            dict lappend groups [list $clock_name $corner all] [sta::time_sta_ui $time]
        }
    }
}
foreach entry $macro_clock_pins {
    set iterm [lindex $entry 0]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict for {clock_name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
            dict lappend groups [list $clock_name $corner macro] [sta::time_sta_ui $time]
            dict lappend groups [list $clock_name $corner all] [sta::time_sta_ui $time]
        }
    }
}
puts $channel "\nclock latency (mean of early and late arrival) in ps"
puts $channel [format "%-6s %-6s %-6s %6s %8s %8s %8s %8s" clock corner sinks count min max mean skew]
dict for {key times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-6s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] $low $high $mean [expr {$high - $low}]]
    puts $channel $line
    flow_log "4_cts: $line"
}

# count the tree's buffers from the clock ports down
set buffers 0
foreach net [clock_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [concat $clock(buffers) $clock(root_buffer)]} {
        incr buffers
    }
}

# count the cells
set cells 0
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
        incr cells
    }
}
puts $channel "\nclock buffers $buffers\ncells $cells"
close $channel
flow_log "4_cts: $buffers clock buffers, $cells cells ($report)"
flow_vt_share 4_cts
report_design_area
flow_save 4_cts
