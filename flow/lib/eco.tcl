# ECO stage

source flow/lib/flow.tcl
set ::clock_tree_built 1
flow_open 5_route
source flow/$flow(block)/eco.tcl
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

# worst setup and hold slack in ps over both corners, and the pins over
# their slew and capacitance limits
proc eco_misses {} {
    return [list \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

proc eco_log_misses {stage misses} {
    flow_log [format "%s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the capacitance limit" \
        $stage {*}[dict values $misses]]
}

# Read the router's violation count of the routed block, which its stage
# wrote. The block is not judged without it.
set count_file [open $flow(build)/5_route_violations.txt]
set before_violations [string trim [read $count_file]]
close $count_file
if {![string is integer -strict $before_violations]} {
    error "5_1_eco: no violation count in $flow(build)/5_route_violations.txt"
}

# Keep the routed block when it misses nothing and has no router violation,
# because a round reroutes every net and takes an hour. A copy keeps the
# routed block's date, older than the stage's stamp, so it is dated now, or
# make would run the round again for every later target.
set before_misses [eco_misses]
eco_log_misses 5_1_eco_before $before_misses
flow_log "5_1_eco_before: $before_violations router violations"
if {[dict get $before_misses setup] >= 0 && [dict get $before_misses hold] >= 0 && [dict get $before_misses slew] == 0 && [dict get $before_misses capacitance] == 0 && $before_violations == 0} {
    file copy -force $flow(build)/5_route.odb $flow(build)/5_1_eco.odb
    file mtime $flow(build)/5_1_eco.odb [clock seconds]
    flow_log "5_1_eco: the routed block misses nothing and has no router violation, kept as it is"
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
proc eco_repair_hold {} {
    global eco
    set hold_cells [get_lib_cells */HB*]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco(hold_margin)
    set_dont_use $hold_cells
}

remove_fillers
global_route -start_incremental
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
eco_repair_hold
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
eco_repair_hold
set locked {}
foreach inst [$db_block getInsts] {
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
# made setup or hold worse than both zero and the routed block, put more
# pins over a limit, or left more router violations than the routed block.
# In the run of d5b854f a round lost 158 ps of setup in its new route
# (runs/release_third.rst).
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $flow(build)/5_1_eco.spef
foreach corner $block(corners) {
    read_spef -corner $corner $flow(build)/5_1_eco.spef
}
flow_report_timing 5_1_eco_after
set after_misses [eco_misses]
eco_log_misses 5_1_eco_after $after_misses
set worse {}
foreach kind {setup hold} {
    if {[dict get $after_misses $kind] < min(0, [dict get $before_misses $kind])} {
        lappend worse $kind
    }
}
foreach kind {slew capacitance} {
    if {[dict get $after_misses $kind] > [dict get $before_misses $kind]} {
        lappend worse $kind
    }
}
if {$violations > $before_violations} {
    lappend worse "router violations"
}
if {[llength $worse]} {
    file rename -force $flow(build)/5_1_eco_routed.odb $flow(build)/5_1_eco_rejected.odb
    file copy -force $flow(build)/5_route.odb $flow(build)/5_1_eco.odb
    file mtime $flow(build)/5_1_eco.odb [clock seconds]
    flow_log "5_1_eco: the round made [join $worse {, }] worse, the routed block is kept (rejected round in $flow(build)/5_1_eco_rejected.odb)"
    exit
}
file rename -force $flow(build)/5_1_eco_routed.odb $flow(build)/5_1_eco.odb
flow_log "wrote $flow(build)/5_1_eco.odb"
