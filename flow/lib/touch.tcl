# ECO touch-up stage

source flow/lib/flow.tcl
set ::clock_tree_built 1
flow_open 5_1_eco
source flow/$flow(block)/eco.tcl
source flow/$flow(block)/clock.tcl
source flow/lib/eco_touch.tcl
set db_block [ord::get_db_block]
flow_rename_clashing_nets 5_2_touch

# Annotate the ECO round's extraction of the block it kept, because an
# extraction in this session would drop the router's patch wires before
# the block is saved.
foreach corner $block(corners) {
    read_spef -corner $corner $flow(build)/5_1_eco.spef
}
flow_report_timing 5_2_touch_before
set count_file [open $flow(build)/5_1_eco_violations.txt]
set before_violations [string trim [read $count_file]]
close $count_file
if {![string is integer -strict $before_violations]} {
    error "5_2_touch: no violation count in $flow(build)/5_1_eco_violations.txt"
}
set before_misses [eco_misses]
eco_log_misses 5_2_touch_before $before_misses $before_violations

# keep a block that misses nothing
if {![llength [eco_failing $before_misses $before_violations]]} {
    file copy -force $flow(build)/5_1_eco.odb $flow(build)/5_2_touch.odb
    file mtime $flow(build)/5_2_touch.odb [clock seconds]
    flow_log "5_2_touch: the block misses nothing and has no router violation, kept as it is"
    exit
}

# note each cell's master and place before the repairs
set before {}
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Mend the clock slew and then the chain ends, which are chosen by arrival,
# so that the repairs below see their new paths. Then repair only the kinds
# that miss, and hold with its margin in every case.
remove_fillers
global_route -start_incremental
set changed [eco_repair_clock_slew]
lappend changed {*}[eco_move_chain_ends]
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
if {[dict get $before_misses slew] > 0 || [dict get $before_misses capacitance] > 0} {
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
}
if {[dict get $before_misses setup] < 0} {
    repair_timing -setup -setup_margin $eco(setup_margin)
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco(hold_margin)

# Pad the endpoints that hold repair leaves (RSZ-0064) with one delay cell
# each, where the endpoint has setup slack to spare.
set padded 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
        continue
    }
    set setup_ends [find_timing_paths -path_delay max -to [get_full_name $pin] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $setup_ends] && [sta::time_sta_ui [[lindex $setup_ends 0] slack]] < $eco(pad_setup)} {
        flow_log "5_2_touch: [get_full_name $pin] misses hold with too little setup slack to pad"
        continue
    }
    insert_buffer -buffer_cell $eco(pad_cell) -load_pins [list [get_full_name $pin]] \
        -buffer_name eco_pad_$padded -net_name eco_pad_net_$padded
    incr padded
}
set_dont_use $hold_cells
flow_log "5_2_touch: $padded endpoints padded after hold repair"
lappend changed {*}[eco_mend_hold_drivers]

# legalize only new and resized cells
eco_legalize $before
flow_report_timing 5_2_touch_repaired

# list every net on a new, resized or moved cell, and the moved scan nets
set touched {}
foreach name $changed {
    dict set touched $name 1
}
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
flow_log "5_2_touch: [dict size $touched] nets touched"

# Give the touched nets new guides, then route every signal net again from
# its guides, as the ECO round does. A detailed route that keeps the other
# wires stops on pins without access (DRT-1231) on nets that it did not
# touch, on this stage's block even with no edit at all; a route from the
# guides has not stopped in any ECO round.
foreach name [dict keys $touched] {
    set net [$db_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
set destroyed 0
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
flow_log "5_2_touch: removed the wires of $destroyed nets, guides kept"
set fillers {}
foreach name $tech(fill) {
    foreach flavour {L R SL} {
        lappend fillers [regsub {_L$} $name _$flavour]
    }
}
filler_placement $fillers
check_placement -verbose
flow_check_supplies 5_2_touch

# A route that stops keeps the block before the touch-up.
if {[catch {detailed_route -output_drc $flow(reports)/5_2_touch_drc.rpt -droute_end_iter 10 -verbose 1} message]} {
    flow_log "5_2_touch: detailed routing stopped: $message"
    file copy -force $flow(build)/5_1_eco.odb $flow(build)/5_2_touch.odb
    file mtime $flow(build)/5_2_touch.odb [clock seconds]
    flow_log "5_2_touch: the block before the touch-up is kept"
    exit
}
set violations [detailed_route_num_drvs]
flow_log "5_2_touch: $violations violations after detailed routing"
check_antennas -report_file $flow(reports)/5_2_touch_antenna.rpt

# save before the extraction, which drops the router's patch wires
write_db $flow(build)/5_2_touch_routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $flow(build)/5_2_touch_routed.spef
foreach corner $block(corners) {
    read_spef -corner $corner $flow(build)/5_2_touch_routed.spef
}
flow_report_timing 5_2_touch_after
set after_misses [eco_misses]
eco_log_misses 5_2_touch_after $after_misses $violations

# keep the touched block unless it is worse
set worse [eco_judge $before_misses $before_violations $after_misses $violations]
if {[llength $worse]} {
    file rename -force $flow(build)/5_2_touch_routed.odb $flow(build)/5_2_touch_rejected.odb
    file copy -force $flow(build)/5_1_eco.odb $flow(build)/5_2_touch.odb
    file mtime $flow(build)/5_2_touch.odb [clock seconds]
    flow_log "5_2_touch: the touch-up made [join $worse {, }] worse, the block before it is kept (rejected in $flow(build)/5_2_touch_rejected.odb)"
    exit
}
file rename -force $flow(build)/5_2_touch_routed.odb $flow(build)/5_2_touch.odb
flow_log "wrote $flow(build)/5_2_touch.odb"
