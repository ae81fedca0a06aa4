# ECO stage

source flow/lib/flow.tcl
set ::clock_tree_built 1
flow_open 5_route
source flow/$flow(block)/eco.tcl
source flow/$flow(block)/clock.tcl
source flow/lib/eco_touch.tcl
set db_block [ord::get_db_block]
flow_rename_clashing_nets 5_1_eco

# extract the routed block and annotate both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $flow(build)/5_route.spef
foreach corner $block(corners) {
    read_spef -corner $corner $flow(build)/5_route.spef
}
flow_report_timing 5_1_eco_before

# Read the router's violation count of the routed block, which its stage
# wrote. The block is not judged without it.
set count_file [open $flow(build)/5_route_violations.txt]
set before_violations [string trim [read $count_file]]
close $count_file
if {![string is integer -strict $before_violations]} {
    error "5_1_eco: no violation count in $flow(build)/5_route_violations.txt"
}

# Keep the routed block when it meets timing and the electrical limits and
# has no router violation, because a round reroutes every net and takes an
# hour. Clock slew and chain ends are left to the touch-up stage. A copy
# keeps the routed block's date, older than the stage's stamp, so it is
# dated now, or make would run the round again for every later target.
set before_misses [eco_misses]
eco_log_misses 5_1_eco_before $before_misses $before_violations

# Hand the kept block to the touch-up stage with its extraction and its
# violation count.
proc eco_keep {odb spef violations} {
    global flow
    file copy -force $odb $flow(build)/5_1_eco.odb
    file mtime $flow(build)/5_1_eco.odb [clock seconds]
    if {$spef ne "$flow(build)/5_1_eco.spef"} {
        file copy -force $spef $flow(build)/5_1_eco.spef
    }
    set count_file [open $flow(build)/5_1_eco_violations.txt w]
    puts $count_file $violations
    close $count_file
}
set round_kinds [lmap kind [eco_failing $before_misses $before_violations] {expr {$kind in {clock_slew chain_ends} ? [continue] : $kind}}]
if {![llength $round_kinds]} {
    eco_keep $flow(build)/5_route.odb $flow(build)/5_route.spef $before_violations
    flow_log "5_1_eco: the routed block meets timing and the limits and has no router violation, kept as it is"
    exit
}

# note each cell's master and place before the repairs
set before {}
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold with the extracted parasitics, slew again
# behind the new hold buffers, and hold again behind that slew repair,
# which resizes and buffers cells on padded paths (runs/release_fourth.rst).
# The hold cells are barred from every repair but hold, because
# repair_design took HB1xp67 as the repeater of long wires, and three of
# them in a row made a path 158 ps slower once routed. Placed cells are
# locked around the legalisation, so that only new and resized cells move.
#
# The macros' inputs are repaired to eco(macro_hold_margin) instead, because
# the new route moves their hold slack further than the margin: bank 0's
# write data came out of it 19.0 ps (1bf43fa) and 15.2 ps (aa3f5e6) below
# the 10 ps that the round had repaired them to. The repair sees that margin
# through a hold uncertainty on the macros' clock pins, which takes the
# place of the clock's own for their checks, so it is set to the clock's
# uncertainty, measured on the worst macro input, plus the difference of the
# two margins. It is taken off again before the block is judged.
proc eco_macro_hold_pins {} {
    global clock
    set clock_pins {}
    set data_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL"} {
                error "5_1_eco: no timing pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {[[$iterm getMTerm] getName] in $clock(macro_pins)} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
    }
    if {[llength $clock_pins] != $clock(macro_pin_count) || ![llength $data_pins]} {
        error "5_1_eco: found [llength $clock_pins] macro clock pins and [llength $data_pins] macro inputs, expected $clock(macro_pin_count) clock pins"
    }
    return [list $clock_pins $data_pins]
}

proc eco_macro_hold_slack {data_pins} {
    set ends [find_timing_paths -path_delay min -to $data_pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "5_1_eco: no hold path to a macro input"
    }
    set end [lindex $ends 0]
    return [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
}

proc eco_set_macro_hold_margin {} {
    global eco
    lassign [eco_macro_hold_pins] clock_pins data_pins
    lassign [eco_macro_hold_slack $data_pins] pin slack
    set_clock_uncertainty -hold 0 $clock_pins
    set free [lindex [eco_macro_hold_slack [list [sta::find_pin $pin]]] 1]
    set uncertainty [expr {$free - $slack}]
    if {$uncertainty < 0} {
        error [format "5_1_eco: clock hold uncertainty at %s measured %.1f ps" $pin $uncertainty]
    }
    set extra [expr {$eco(macro_hold_margin) - $eco(hold_margin)}]
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pins
    lassign [eco_macro_hold_slack $data_pins] pin now
    flow_log [format "5_1_eco: macro clock pins given %.1f ps of hold uncertainty (%.1f ps of the clock and %.1f ps for the margin of %.1f ps), worst macro input %s %.1f ps" \
        [expr {$uncertainty + $extra}] $uncertainty $extra $eco(macro_hold_margin) $pin $now]
    return $clock_pins
}

proc eco_repair_hold {} {
    global eco
    set clock_pins [eco_set_macro_hold_margin]
    set hold_cells [get_lib_cells */HB*]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco(hold_margin)
    set_dont_use $hold_cells
    unset_clock_uncertainty -hold $clock_pins
}

# Mend clock-pin slew and the chain ends first, as the touch-up stage does,
# since this round routes every net again anyway. In the run of e7211db the
# round left both to the touch-up, whose route then stopped on DRT-1231.
remove_fillers
global_route -start_incremental
eco_repair_clock_slew
eco_move_chain_ends
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
eco_repair_hold
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
eco_repair_hold
eco_mend_hold_drivers
eco_legalize $before

# The repairs above time the nets that they create or change with no wire,
# because the extraction is annotated and such a net has none (EST-0027).
# In the run of 1ac4450 two hold cells that the round put before pairs of
# register-file write-data inputs 34 um apart read under the slew limit
# here, and 447 and 367 ps against 320 ps once routed (405 and 393 ps on the
# placement estimate of the finished block), and a third pin read 326 ps.
# So slew, hold and the hold cells' loads are repaired once more on the
# placement estimate of every net, now that the new cells stand legal, and
# the new cells legalized again. The estimate cannot be set ahead of the
# extraction instead: repair_design then stops on EST-0104 (inconsistent
# parasitics state).
estimate_parasitics -placement
flow_log "5_1_eco: [sta::max_slew_violation_count] pins over the slew limit on the placement estimate"
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
eco_repair_hold
eco_mend_hold_drivers
eco_legalize $before
estimate_parasitics -placement
flow_log "5_1_eco: [sta::max_slew_violation_count] pins over the slew limit on the placement estimate after its repair"
flow_report_timing 5_1_eco_repaired

# list every net on a new, resized or moved cell
set touched {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
flow_log "5_1_eco: [dict size $touched] nets on new, resized or moved cells"

# Give the touched nets new guides, then route every signal net again from
# its guides. A detailed route that kept the untouched wires stopped on
# hundreds of nets that it had not touched (pin not visited).
foreach name [dict keys $touched] {
    set wire [[$db_block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
set destroyed 0
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
flow_log "5_1_eco: removed the wires of $destroyed nets, guides kept"

# place fill before routing, as the routing stage does
set fillers {}
foreach name $tech(fill) {
    foreach flavour {L R SL} {
        lappend fillers [regsub {_L$} $name _$flavour]
    }
}
filler_placement $fillers
check_placement -verbose
flow_check_supplies 5_1_eco

detailed_route \
    -output_drc $flow(reports)/5_1_eco_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
set violations [detailed_route_num_drvs]
flow_log "5_1_eco: $violations violations after detailed routing"
check_antennas -report_file $flow(reports)/5_1_eco_antenna.rpt

# Save the rerouted block before it is extracted, because extract_parasitics
# drops the router's patch wires. Saved after the extraction, the block of
# 6099398 lost them and broke minimum area, corner spacing and V1 enclosure
# at tens of thousands of places (runs/release_fourth.rst).
write_db $flow(build)/5_1_eco_routed.odb

# Extract the rerouted block and keep the routed one instead when the round
# fails as many kinds of check and is worse in one of them (slack below both
# zero and the routed block's, more pins over a limit, or more router
# violations). In the run of d5b854f a round lost 158 ps of setup in its
# new route (runs/release_third.rst). A round that fails fewer kinds is
# kept, since the touch-up stage mends a few endpoints without a new route
# of every net: in the run of 1bf43fa the round met setup and slew and
# missed hold at two write-data pins of bank 0.
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $flow(build)/5_1_eco.spef
foreach corner $block(corners) {
    read_spef -corner $corner $flow(build)/5_1_eco.spef
}
flow_report_timing 5_1_eco_after
set after_misses [eco_misses]
eco_log_misses 5_1_eco_after $after_misses $violations
set worse [eco_judge $before_misses $before_violations $after_misses $violations]
if {[llength $worse]} {
    file rename -force $flow(build)/5_1_eco_routed.odb $flow(build)/5_1_eco_rejected.odb
    file rename -force $flow(build)/5_1_eco.spef $flow(build)/5_1_eco_rejected.spef
    eco_keep $flow(build)/5_route.odb $flow(build)/5_route.spef $before_violations
    flow_log "5_1_eco: the round made [join $worse {, }] worse, the routed block is kept (rejected round in $flow(build)/5_1_eco_rejected.odb)"
    exit
}
eco_keep $flow(build)/5_1_eco_routed.odb $flow(build)/5_1_eco.spef $violations
file delete $flow(build)/5_1_eco_routed.odb
flow_log "wrote $flow(build)/5_1_eco.odb"
