# Hand-off timing model of one corner

source flow/lib/flow.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $flow(build)/handoff
read_db $flow(build)/6_final.odb

# Load this corner's libraries alone, because with several corners loaded
# the model of the fast corner takes the slow clock-to-output and hides
# hold. The macros have their typical views at every corner.
set block(corners) [list $corner]
flow_read_libraries
read_spef $handoff/$block(top).spef
flow_log "handoff: $corner libraries and $handoff/$block(top).spef read"

# Drop the driving cell of each clock port from the functional constraints,
# because write_timing_model adds its delay (13 ps at the slow corner) to
# every arc.
set func_sdc $handoff/$block(top)_func.sdc
set channel [open $func_sdc]
set text [read $channel]
close $channel
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text]
set clock_ports [lmap {line port} $clock_ports {set port}]
set model_sdc $flow(build)/handoff_model_$corner.sdc
set channel [open $model_sdc w]
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    puts $channel $line
}
close $channel
if {$dropped != [llength $clock_ports]} {
    error "handoff: $func_sdc gives drivers to $dropped of the clock ports $clock_ports, expected one each"
}
read_sdc $model_sdc
flow_log "handoff: read $func_sdc without the drivers of $clock_ports"

# write the model
set lib $handoff/$block(top)_$corner.lib
write_timing_model -library_name $block(top)_$corner -cell_name $block(top) $lib
flow_log "handoff: wrote $lib"
