# Floorplan and scan targets

# FPCHECK_STAGE names the placed database, 3_place by default.

source flow/lib/flow.tcl

set stage [expr {[info exists ::env(FPCHECK_STAGE)] ? $::env(FPCHECK_STAGE) : "3_place"}]
read_db $flow(build)/$stage.odb
set db_block [ord::get_db_block]
set passed 0
set failed 0

proc rule {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "fpcheck: PASS $name ($detail)"
    } else {
        incr failed
        puts "fpcheck: FAIL $name ($detail)"
    }
}

set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu_per_um}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu_per_um)}]
}

proc near {a b {tolerance 0.001}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set core [$db_block getCoreArea]
set die [$db_block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_mid [expr {($core_x0 + $core_x1) / 2}]

# starting utilization of the synthesized cells and macros
set channel [open $flow(reports)/1_floorplan_area.txt]
set start [read $channel]
close $channel
set utilization [expr {([dict get $start cell_area] + [dict get $start macro_area]) / ($core_width * $core_height)}]
rule utilization [expr {abs($utilization - $block(utilization)) <= 0.015}] \
    [format "%.1f%% of the core at the start, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $block(utilization)}]]

# outline
set ratio [expr {$core_width / $core_height}]
rule outline [expr {abs($ratio - $block(aspect)) <= 0.01 * $block(aspect)}] \
    [format "core %.3f x %.3f um, %.3f to 1" $core_width $core_height $ratio]

# macros by instance path, with their planned orientation and edge
set plan {
    u_comp*u_rf0*u_macro MY west  u_comp*u_rf1*u_macro MY west
    u_comp*u_rf2*u_macro MY west  u_comp*u_rf3*u_macro MY west
    u_rot*u_ps0*u_macro MY south  u_rot*u_ps1*u_macro R0 south
    u_rot*u_ps2*u_macro MY south  u_rot*u_ps3*u_macro R0 south
    u_lmem*u_bank0*u_macro R180 north  u_lmem*u_bank1*u_macro MX north
    u_lmem*u_bank2*u_macro R180 north  u_lmem*u_bank3*u_macro MX north
}
set macros [lmap inst [$db_block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
rule macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"
foreach {pattern orient edge} $plan {
    set found [lmap inst $macros {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        rule macro:$pattern 0 "[llength $found] instances match"
        continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set box_of($pattern) [list $x0 $y0 $x1 $y1]
    rule orientation:$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], planned $orient"
    rule fixed:$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    rule inside:$name [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}] \
        [format "(%.3f, %.3f) to (%.3f, %.3f)" $x0 $y0 $x1 $y1]
    set flush [dict get [list west [near $x0 $core_x0] south [near $y0 $core_y0] north [near $y1 $core_y1]] $edge]
    rule edge:$name $flush "flush with the $edge edge"
    set half [expr {$edge eq "south" ? $x1 <= $core_mid : $edge eq "north" ? $x0 >= $core_mid : 1}]
    rule half:$name $half [expr {$edge eq "south" ? "west half" : $edge eq "north" ? "east half" : "west column"}]

    # pins are on the master's west edge: R0 and MX keep them west, MY and R180 turn them east
    set pin_x [expr {[$inst getOrient] in {R0 MX} ? $x0 : $x1}]
    rule pins_inward:$name [expr {![near $pin_x $core_x0] && ![near $pin_x $core_x1]}] \
        [format "pin edge at x = %.3f" $pin_x]
}

# overlaps and the manufacturing grid
set overlaps 0
set off_grid 0
foreach a $macros {
    if {[[$a getBBox] xMin] % 1 || [[$a getBBox] yMin] % 1} {
        incr off_grid
    }
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            incr overlaps
        }
    }
}
rule macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# channels between facing pin edges, each under a soft blockage
set blockages [lmap blockage [$db_block getBlockages] {
    expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}
}]
foreach {left right} {
    u_rot*u_ps0*u_macro u_rot*u_ps1*u_macro
    u_rot*u_ps2*u_macro u_rot*u_ps3*u_macro
    u_lmem*u_bank0*u_macro u_lmem*u_bank1*u_macro
    u_lmem*u_bank2*u_macro u_lmem*u_bank3*u_macro
} {
    if {![info exists box_of($left)] || ![info exists box_of($right)]} {
        rule channel:$left 0 "macro missing"
        continue
    }
    set gap [expr {[lindex $box_of($right) 0] - [lindex $box_of($left) 2]}]
    rule channel:$left [expr {$gap >= $block(channel) - 1e-6}] [format "%.3f um to its pair" $gap]
    set covered 0
    foreach box $blockages {
        if {[um [$box xMin]] <= [lindex $box_of($left) 2] + 1e-6 && [um [$box xMax]] >= [lindex $box_of($right) 0] - 1e-6} {
            set covered 1
        }
    }
    rule blockage:$left $covered "soft blockage over the channel"
}
if {[info exists box_of(u_rot*u_ps0*u_macro)] && [info exists box_of(u_comp*u_rf2*u_macro)]} {
    set gap [expr {[lindex $box_of(u_rot*u_ps0*u_macro) 0] - [lindex $box_of(u_comp*u_rf2*u_macro) 2]}]
    rule register_file_channel [expr {$gap >= $block(channel) - 1e-6}] [format "%.3f um from the register files to PS0" $gap]
}

# keep-outs: no row within the halo of a macro
lassign $block(macro_halo) halo_x halo_y
set intrusions 0
foreach row [$db_block getRows] {
    set r [$row getBBox]
    foreach inst $macros {
        set m [$inst getBBox]
        if {[$r xMin] < [$m xMax] + [dbu $halo_x] - 1 && [$m xMin] - [dbu $halo_x] + 1 < [$r xMax]
            && [$r yMin] < [$m yMax] + [dbu $halo_y] - 1 && [$m yMin] - [dbu $halo_y] + 1 < [$r yMax]} {
            incr intrusions
        }
    }
}
rule keep_out [expr {$intrusions == 0}] "$intrusions rows inside a macro halo of $halo_x x $halo_y um"

# pin sides and the clock pins at the centre
set sides {}
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {[near [um [$box xMin]] [um [$die xMin]]] ? "west" :
        [near [um [$box xMax]] [um [$die xMax]]] ? "east" :
        [near [um [$box yMin]] [um [$die yMin]]] ? "south" :
        [near [um [$box yMax]] [um [$die yMax]]] ? "north" : "inside"}]
    set want [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
    if {$side ne $want} {
        dict lappend sides $name "$side, planned $want"
    }
    if {$name in {clk rclk}} {
        rule clock_pin:$name [expr {abs($x - $core_mid) <= 5.0}] [format "x = %.3f, core centre %.3f" $x $core_mid]
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ni $tech(signal_layers)} {
        dict lappend sides $name "on [$layer getName]"
    }
}
rule pin_sides [expr {[dict size $sides] == 0}] [expr {[dict size $sides] ? [lrange $sides 0 5] : "[llength [$db_block getBTerms]] pins"}]

# routing layers: signals on M2 to M7, M8 and M9 for supplies only
set layers_ok [expr {$tech(signal_layers) eq {M2 M3 M4 M5 M6 M7} && $tech(power_layers) eq {M8 M9}}]
rule routing_layers $layers_ok "signals $tech(signal_layers), supplies $tech(power_layers)"
set top_supply {}
foreach net [$db_block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
                lappend top_supply [$net getName]
            }
        }
    }
}
rule supply_layers [expr {![llength $top_supply]}] "M8 and M9 carry [expr {[llength $top_supply] ? [lsort -unique $top_supply] : "supplies only"}]"

# each bump of the sign-off configuration over a strap of its net
set channel [open $flow(reports)/power_sources.txt]
set sources [split [string trim [read $channel]] \n]
close $channel
set astray {}
foreach source $sources {
    lassign $source net layer x y
    set found 0
    foreach swire [[$db_block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
                && [dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
                set found 1
            }
        }
    }
    if {!$found} {
        lappend astray "$net ($x, $y)"
    }
}
rule bumps [expr {[llength $sources] && ![llength $astray]}] \
    [expr {[llength $astray] ? "off their straps: [lrange $astray 0 3]" : "[llength $sources] feed points on their nets' straps"}]

# Loads reached from a net through buffers alone, since placement buffers
# scan_en and hold repair puts delay cells on scan paths.
proc buffered_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend loads [list $iterm [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

# scan flops and clock-gate test pins on scan_en
set scan_enable [[$db_block findBTerm scan_en] getNet]
set enabled {}
foreach load [buffered_loads $scan_enable] {
    lassign $load iterm pin
    if {$iterm ne "port"} {
        dict lappend enabled [[$iterm getInst] getName] $pin
    }
}
set plain 0
set scan 0
set loose 0
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $tech(scan_map) $master]} {
        incr plain
    } elseif {[string match SDFH* $master]} {
        incr scan
        if {![dict exists $enabled [$inst getName]] || [dict get $enabled [$inst getName]] ne "SE"} {
            incr loose
        }
    } elseif {$master in $tech(clock_gates) && (![dict exists $enabled [$inst getName]] || [dict get $enabled [$inst getName]] ne "SE")} {
        incr loose
    }
}
rule scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
rule scan_enable [expr {$loose == 0}] "$loose scan or test pins not reached from scan_en through buffers"

# Trace every chain from its scan input to its scan output, through
# buffers, scan inputs and the lockup latch.
set chain_lengths {}
set lockups {}
set on_chain {}
set broken {}
set crossings {}
set ends {}
for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
    set net [[$db_block findBTerm [format $block(scan_in) $chain]] getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set next [lmap load [buffered_loads $net] {
            lassign $load iterm pin
            expr {$iterm eq "port" || $pin eq "SI" || ([[[$iterm getInst] getMaster] getName] eq $tech(lockup) && $pin eq "D") ? $load : [continue]}
        }]
        if {[llength $next] != 1} {
            lappend broken "chain $chain after $length cells reaches [llength $next] scan loads"
            break
        }
        lassign [lindex $next 0] iterm pin
        if {$iterm eq "port"} {
            if {$pin ne [format $block(scan_out) $chain]} {
                lappend broken "chain $chain ends on $pin"
            }
            break
        }
        set inst [$iterm getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            lappend broken "chain $chain meets [$inst getName] twice"
            break
        }
        dict set on_chain [$inst getName] $chain
        if {$pin eq "SI"} {
            incr length
            set last [$inst getName]
            set net [[$inst findITerm QN] getNet]
        } else {
            lappend clocks lockup
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at [$inst getName]"
            break
        }
    }
    lappend chain_lengths $length
    lappend lockups [llength $clocks]
    if {[string match $block(sync_first_stage) $last]} {
        lappend ends "chain $chain ends on $last"
    }
}
set missing [expr {$scan - [llength [lmap name [dict keys $on_chain] {expr {[string match $tech(lockup)* [[[$db_block findInst $name] getMaster] getName]] ? [continue] : $name}}]]}]
rule scan_chains [expr {![llength $broken] && [llength $chain_lengths] == 8}] \
    [expr {[llength $broken] ? [lrange $broken 0 2] : "chains of $chain_lengths flops"}]
rule scan_coverage [expr {$missing == 0}] "$missing scan flops on no chain"
rule scan_balance [expr {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] <= 1}] \
    "longest and shortest chain differ by [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] : "?"}] flops"
rule scan_lockup [expr {$lockups eq [concat [lrepeat [expr {$block(scan_chains) - 1}] 0] 1]}] "lockup latches on the chains: $lockups"
rule scan_ends [expr {![llength $ends]}] [expr {[llength $ends] ? $ends : "no chain ends on a synchroniser's first stage"}]

puts "fpcheck: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
