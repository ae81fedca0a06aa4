# Routed nets for the wire fit

source flow/lib/flow.tcl
set stage [expr {[info exists ::env(RC_FIT_STAGE)] ? $::env(RC_FIT_STAGE) : "6_final"}]
read_db $flow(build)/$stage.odb
set db_block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]

# extract with the kit's rules, as the sign-off does
set spef $flow(reports)/rc_fit.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $spef
puts "rc_fit: extracted $spef"
set block(corners) slow
flow_read_libraries
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc

# estimate from placement
estimate_parasitics -placement
set scene [sta::cmd_scene]

# write routed length per layer and cuts per via of every net
set out $flow(reports)/rc_fit_nets.txt
set channel [open $out w]
puts $channel "# net clock estimated_fF layer:um ... via:count ..., written by flow/check/rc_fit_nets.tcl from $stage"
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
set count 0
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set lengths {}
    set cuts {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "rc_fit: a via of [$net getName] is not a technology via"
                }
                dict incr cuts [[$via getBottomLayer] getName] 1
                continue
            }
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    set sta_net [sta::find_net [$net getName]]
    set clock 0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        if {[$pin is_driver] && [sta::is_clock $pin]} {
            set clock 1
        }
    }
    set fields [list [$net getName] $clock [format %.4f [expr {1e15 * [$sta_net wire_capacitance $scene max]}]]]
    dict for {layer length} $lengths {
        lappend fields "$layer:[format %.3f [expr {double($length) / $dbu_per_um}]]"
    }
    dict for {layer number} $cuts {
        lappend fields "via$layer:$number"
    }
    puts $channel [join $fields "\t"]
    incr count
}
close $channel
puts "rc_fit: $count routed nets written to $out"
