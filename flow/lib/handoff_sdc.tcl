# Hand-off constraints of one mode

source flow/lib/flow.tcl
set mode $::env(HANDOFF_MODE)
set handoff $flow(build)/handoff
set source_sdc flow/sdc/$block(top)_$mode.sdc
set out $handoff/$block(top)_$mode.sdc
read_db $flow(build)/6_final.odb
flow_read_libraries

# annotate the extracted parasitics at each corner
foreach corner $block(corners) {
    read_spef -corner $corner $handoff/$block(top).spef
}

# Source the mode on the built tree, so that each port delay counts from
# the clock arrival at the register nearest the mean, as at sign-off.
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
flow_log "handoff: sourced $source_sdc with propagated clocks"

# Write the constraints as values. Each library is read once per corner,
# so write_sdc repeats the derates of the macros, and every repeated
# command is dropped.
write_sdc -no_timestamp $out.raw
set channel [open $out.raw]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $out.raw
set commands {}
set command ""
foreach line $lines {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command \n
        continue
    }
    lappend commands $command
    set command ""
}
set kept {}
foreach command $commands {
    if {[string match #* $command] || $command ni $kept} {
        lappend kept $command
    }
}
set channel [open $out w]
puts $channel [join $kept \n]
close $channel
flow_log "handoff: wrote $out, [llength $kept] commands, [expr {[llength $commands] - [llength $kept]}] repeats dropped"

# stop on anything that still needs the sign-off helper
if {[regexp -line {^source\s|clock_arrival} [join $kept \n]]} {
    error "handoff: $out still calls the helper"
}
