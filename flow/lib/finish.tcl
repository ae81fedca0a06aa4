# Finishing stage

source flow/lib/flow.tcl
set ::clock_tree_built 1
flow_open $::env(FLOW_FINISH_FROM)
set db_block [ord::get_db_block]

flow_rename_clashing_nets 6_final

# Write the chain order of this database, traced from each scan input
# through buffers, scan inputs and the lockup latch, because a rerun of an
# earlier stage rewrites the stitching report.
set channel [open $flow(build)/6_final_scan_chains.txt w]
puts $channel "# chain, position, instance, clock; traced by flow/lib/finish.tcl"
for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
    set net [[$db_block findBTerm [format $block(scan_in) $chain]] getNet]
    set position 0
    while 1 {
        set next {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT")} {
                lappend next port
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend pending [[$inst getFirstOutput] getNet]
                } elseif {$pin eq "SI" || ($master eq $tech(lockup) && $pin eq "D")} {
                    lappend next $inst
                }
            }
        }
        if {[llength $next] != 1} {
            error "finish: chain $chain after $position cells reaches [llength $next] scan loads"
        }
        if {$next eq "port"} {
            break
        }
        set inst [lindex $next 0]
        if {[[$inst getMaster] getName] eq $tech(lockup)} {
            puts $channel "$chain $position [$inst getName] lockup"
            set net [[$inst findITerm Q] getNet]
        } else {
            set clock_net [[$inst findITerm CLK] getNet]
            while {![llength [$clock_net getBTerms]]} {
                set driver [[$clock_net getFirstOutput] getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
                set clock_net [$input getNet]
            }
            puts $channel "$chain $position [$inst getName] [[lindex [$clock_net getBTerms] 0] getName]"
            set net [[$inst findITerm QN] getNet]
        }
        incr position
    }
    flow_log "6_final: chain $chain traced, $position cells"
}
close $channel

# Write the database and the DEF before extraction, which drops the
# router's patches.
flow_save 6_final
write_def $flow(build)/6_final.def

# extract with the kit's rules and annotate both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $flow(build)/6_final.spef
foreach corner $block(corners) {
    read_spef -corner $corner $flow(build)/6_final.spef
}

# report setup at slow and hold at both corners
flow_report_timing 6_final
set report $flow(reports)/6_final_timing.txt
set channel [open $report a]
foreach corner $block(corners) {
    set path_ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
    set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    puts $channel [format "hold WNS at %s %.1f ps" $corner $slack]
    flow_log [format "6_final: hold WNS at %s %.1f ps" $corner $slack]
}
close $channel
report_design_area
flow_vt_share 6_final

# write the hand-off netlist and constraints
set physical {}
foreach name [concat $tech(tap) $tech(fill)] {
    foreach flavour {L R SL} {
        lappend physical [regsub {_L$} $name _$flavour]
    }
}
write_verilog -remove_cells $physical $flow(build)/6_final.v
write_sdc -no_timestamp $flow(build)/6_final.sdc
write_abstract_lef -bloat_occupied_layers $flow(build)/6_final.lef
flow_log "6_final: wrote the netlist, SDC, LEF and SPEF"
