# Hand-off abstract, netlists and parasitics

source flow/lib/flow.tcl
set handoff $flow(build)/handoff
file mkdir $handoff
read_db $flow(build)/6_final.odb
set db_block [ord::get_db_block]
flow_log "handoff: read $flow(build)/6_final.odb"

# write the abstract
write_abstract_lef -bloat_occupied_layers $handoff/$block(top).lef
flow_log "handoff: wrote $handoff/$block(top).lef, [llength [$db_block getBTerms]] pins"

# Write the netlist twice, once with every cell and its supply pins for
# LVS, and once without the fill, decap and tap cells for timing and
# simulation. Tie cells drive nets, so both netlists keep them.
set physical {}
set types {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    foreach type {CORE_SPACER CORE_WELLTAP ENDCAP*} {
        if {[string match $type [$master getType]]} {
            dict set physical [$master getName] 1
            dict incr types [$master getType]
        }
    }
}
write_verilog -include_pwr_gnd $handoff/$block(top)_physical.v
flow_log "handoff: wrote $handoff/$block(top)_physical.v, [llength [$db_block getInsts]] cells"
write_verilog -remove_cells [dict keys $physical] $handoff/$block(top).v
set removed [tcl::mathop::+ 0 {*}[dict values $types]]
flow_log "handoff: wrote $handoff/$block(top).v, [expr {[llength [$db_block getInsts]] - $removed}] cells, without $types"

# The kit's extraction rules describe one process corner, so one SPEF
# serves every timing corner. Stop if a newer kit brings more.
set rules $tech(kit)/rcx_patterns.rules
set channel [open $rules]
set models [regexp -all -line {^DensityModel\s} [read $channel]]
close $channel
if {$models != 1} {
    error "handoff: $rules holds $models process corners, and this script writes one SPEF"
}

# extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $handoff/$block(top).spef
flow_log "handoff: wrote $handoff/$block(top).spef from one process corner"
