# Finishing stage

source flow/lib/flow.tcl
set ::clock_tree_built 1
flow_open $::env(FLOW_FINISH_FROM)
set db_block [ord::get_db_block]

# Rename every net that shares its name with a cell, such as the nets of
# cloned clock gates, because Verilog keeps both in one name space.
set renamed 0
foreach net [$db_block getNets] {
    if {[$db_block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
flow_log "6_final: renamed $renamed nets that shared a cell's name"

# keep the chain order that belongs to this database
file copy -force $flow(reports)/scan_chains.txt $flow(build)/6_final_scan_chains.txt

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
