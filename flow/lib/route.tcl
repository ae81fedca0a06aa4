# Routing stage

source flow/lib/flow.tcl
set ::clock_tree_built 1
flow_open 4_cts
source flow/$flow(block)/clock.tcl
set db_block [ord::get_db_block]

# set the routing layers and the global-route capacity
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
foreach {layers adjustment} $block(route_adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
}

# Give the clock trunk, every tree net that drives no register, twice the
# spacing, so that its coupling stays as estimated. It keeps the minimum
# width, because wider wires broke the kit's rules on width multiples and
# bends (M4.W.3, M4.AUX.3, RECT ONLY) wherever they turned.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach clock_object [all_clocks] {
    set pending [list [$db_block findNet [get_property $clock_object name]]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        set below {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[[$inst getMaster] getName] in [concat $clock(buffers) $clock(root_buffer)] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend below [$output getNet]
            } else {
                set leaf 1
            }
        }
        if {!$leaf && [llength $below]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
        lappend pending {*}$below
    }
}
flow_log "5_route: $trunk clock trunk nets on double spacing"

# route globally and report the congestion
global_route -congestion_iterations 100 -congestion_report_file $flow(reports)/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_timing 5_1_global_route

# Repair hold after each slew repair as well, which resizes and buffers
# cells on paths that hold repair has padded, and nothing checks hold after
# it. In the run of 6099398 the last slew repair (23 cells resized, 39
# buffers) followed hold repair, and bank 3's wd_in[43], behind a hold
# buffer that had become a BUFx2, missed hold by 25 ps at FF once routed.
proc route_repair_hold {} {
    global block
    set hold_cells [get_lib_cells */HB*]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin [dict get $block(repair,route) hold]
    set_dont_use $hold_cells
    flow_log "5_route: [sta::max_slew_violation_count] pins over the slew limit after hold repair"
}

# Repair what the routed estimate shows, slew again behind the new hold
# buffers, legalize, and route globally again. An incremental route after
# legalisation ended congested (GRT-0116), where a full one from the same
# placement had no overflow. The hold cells are barred outside hold repair,
# as in the ECO round, so that no delay cell becomes a repeater.
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin [dict get $block(repair,route) slew]
repair_timing -setup -setup_margin [dict get $block(repair,route) setup]
route_repair_hold
repair_design -slew_margin [dict get $block(repair,route) slew]
route_repair_hold
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $flow(reports)/5_route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
flow_report_timing 5_2_global_route_repaired

# Repair slew once more on the new route. Its detours and the wires of the
# legalized hold buffers put 50 pins over the limit in the run of d5b854f
# (a hold buffer into a bank's write data, a gate wired 100 um across the
# rotation unit), and sign-off read 72.
set violations [sta::max_slew_violation_count]
flow_log "5_2_global_route_repaired: $violations pins over the slew limit"
if {$violations > 0} {
    repair_design -slew_margin [dict get $block(repair,route) slew]
    route_repair_hold
    detailed_placement
    global_route -congestion_iterations 100 -congestion_report_file $flow(reports)/5_route_congestion_final.rpt -verbose
    estimate_parasitics -global_routing
    flow_report_timing 5_3_global_route_final
    flow_log "5_3_global_route_final: [sta::max_slew_violation_count] pins over the slew limit"
}

# Fill every gap before detailed routing, with decaps where they fit, so the
# router sees the final rows. Each row takes fill of its own Vt implant.
set fillers {}
foreach name $tech(fill) {
    foreach flavour {L R SL} {
        lappend fillers [regsub {_L$} $name _$flavour]
    }
}
filler_placement $fillers
check_placement -verbose
flow_check_supplies 5_route

# Save the globally routed block, so that detailed routing can be run
# again on its own.
write_db $flow(build)/5_route_global.odb

# Route in detail for at most ten passes. The first run had 330 violations
# after ten passes and 262 after sixteen, at two to three minutes a pass,
# so the rest is left to the ECO round.
detailed_route \
    -output_drc $flow(reports)/5_route_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
set violations [detailed_route_num_drvs]
flow_log "5_route: $violations violations after detailed routing ($flow(reports)/5_route_drc.rpt)"

# keep the count for the ECO round, which reads the routed block alone
set count_file [open $flow(build)/5_route_violations.txt w]
puts $count_file $violations
close $count_file

# check antennas against the technology rules
check_antennas -report_file $flow(reports)/5_route_antenna.rpt

# report with the router's wires estimated
estimate_parasitics -global_routing
flow_report_timing 5_route
flow_save 5_route
