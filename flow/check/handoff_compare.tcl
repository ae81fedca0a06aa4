# Hand-off model against the block

source flow/lib/flow.tcl
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set handoff $flow(build)/handoff
set figures_file $flow(reports)/handoff_check_block_$corner.txt

proc fail {text} {
    puts "handoff_compare: FAIL $text"
    exit 1
}

proc require {path} {
    if {![file isfile $path]} {
        fail "no $path"
    }
}

# take the margins from the integration notes
set notes doc/integration.rst
require $notes
set channel [open $notes]
set text [regsub -all {\s+} [read $channel] " "]
close $channel
set margins [regexp -all -inline {add ([0-9.]+) ps of setup and ([0-9.]+) ps of hold margin} $text]
set margins [lsort -unique [lmap {sentence setup hold} $margins {list $setup $hold}]]
if {[llength $margins] != 1} {
    fail "$notes gives [llength $margins] pairs of port margins ($margins), expected one"
}
lassign [lindex $margins 0] margin(setup) margin(hold)
puts "handoff_compare: $corner $view, margins $margin(setup) ps setup and $margin(hold) ps hold from $notes"

# check every input of the session
if {$corner ni {slow typical fast} || ![info exists tech(libs,$corner)]} {
    fail "no libraries for the corner '$corner'"
}
set libraries $tech(libs,$corner)
foreach macro [dict keys $block(macros)] {
    lappend libraries [dict get $block(macros) $macro lib]
}
set func_sdc $handoff/$block(top)_func.sdc
set spef $handoff/$block(top).spef
set model_lib $handoff/$block(top)_$corner.lib
set abstract $handoff/$block(top).lef
if {$view eq "block"} {
    set files [list $flow(build)/6_final.odb $spef $func_sdc]
} elseif {$view eq "model"} {
    set files [list $flow(build)/6_final.odb $abstract $model_lib $func_sdc $figures_file]
} else {
    fail "HANDOFF_VIEW is '$view', expected block or model"
}
foreach path [concat $libraries $files] {
    require $path
}

# Take the reference pins out of the port delays, so that each delay counts
# from the clock edge at the port, which is all a model can see.
set channel [open $func_sdc]
set text [read $channel]
close $channel
set removed [regsub -all { -reference_pin \[get_pins \{[^\}]+\}\]} $text {} text]
if {[string first reference_pin $text] >= 0} {
    fail "$func_sdc keeps a reference pin in a form this check can't remove"
}

# Drop current_design from both views, because the model's top netlist has
# a top of its own around the block.
set text [regsub -line {^current_design .*$} $text {}]
set compare_sdc $flow(reports)/handoff_check_$corner.sdc
set channel [open $compare_sdc w]
puts $channel $text
close $channel

set block(corners) [list $corner]
if {$view eq "block"} {
    # time the block on its extraction
    file delete $figures_file
    read_db $flow(build)/6_final.odb
    flow_read_libraries
    read_spef $spef
    puts "handoff_compare: $corner block, read 6_final.odb, [llength $libraries] libraries and $spef"
} else {
    # time the model as the one cell of a top netlist
    flow_read_lefs
    read_lef $abstract
    flow_read_libraries
    read_liberty -corner $corner $model_lib
    set master [[ord::get_db] findMaster $block(top)]
    set model_cell [get_lib_cells -quiet $block(top)_$corner/$block(top)]
    if {$master eq "NULL" || ![llength $model_cell]} {
        fail "$model_lib and $abstract don't both give the cell $block(top)"
    }
    set names {}
    set declarations {}
    set connections {}
    set iterator [$model_cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [get_name $port]
        if {![$port is_bus] && [[$master findMTerm $name] getSigType] in {POWER GROUND}} {
            continue
        }
        set range [expr {[$port is_bus] ? [string range [$port bus_name] [string length $name] end] : ""}]
        lappend names $name
        lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
        lappend connections ".$name\($name\)"
    }
    $iterator finish
    set top_netlist $flow(reports)/handoff_check_top_$corner.v
    set channel [open $top_netlist w]
    puts $channel "module $block(top)_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $block(top) block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top_netlist
    link_design $block(top)_top
    puts "handoff_compare: $corner model, $model_lib linked in $top_netlist with [llength $names] ports"
}

read_sdc $compare_sdc
set_propagated_clock [all_clocks]
puts "handoff_compare: $corner $view, read $func_sdc with $removed reference pins taken out"

# worst path over the path groups
proc worst_path {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# measure the ports
set inputs {s_axis_tdata[0] s_axis_tdata[37] s_axis_tvalid m_axis_tready ring_di scan_in[0]}
set outputs {m_axis_tdata[0] m_axis_tdata[37] m_axis_tvalid s_axis_tready ring_do scan_out[7]}
set figures {}
foreach port [concat $inputs $outputs] {
    if {![llength [get_ports -quiet $port]]} {
        fail "$corner $view has no port $port"
    }
    set direction [expr {$port in $inputs ? "-from" : "-to"}]
    foreach {delay slack_name arrival_name} {max setup late min hold early} {
        set path_end [worst_path $direction [get_ports $port] -path_delay $delay]
        if {$path_end eq ""} {
            fail "$corner $view has no $slack_name path at $port"
        }
        dict set figures $port $slack_name [sta::time_sta_ui [$path_end slack]]
        if {$port in $outputs} {
            dict set figures $port $arrival_name [sta::time_sta_ui [$path_end data_arrival_time]]
        }
    }
    set line "handoff_compare: $corner $view, $port"
    dict for {name value} [dict get $figures $port] {
        append line [format ", %s %.1f" $name $value]
    }
    puts $line
}

if {$view eq "block"} {
    # keep the block's figures for the model session
    set channel [open $figures_file w]
    dict for {port values} $figures {
        dict for {name value} $values {
            puts $channel [format "%s %s %.3f" $port $name $value]
        }
    }
    close $channel
    puts "handoff_compare: $corner block, wrote $figures_file"
    exit 0
}

# read the block's figures, which must be of this build's block
if {[file mtime $figures_file] < [file mtime $flow(build)/6_final.odb]} {
    fail "$figures_file is older than 6_final.odb"
}
set block_figures {}
set channel [open $figures_file]
foreach line [split [read -nonewline $channel] \n] {
    if {![regexp {^(\S+) (setup|hold|late|early) (-?[0-9]+\.[0-9]+)$} $line -> port name value]} {
        fail "can't parse '$line' in $figures_file"
    }
    dict set block_figures $port $name $value
}
close $channel

# Compare with the margins. The model is optimistic when its slack is
# larger, its early arrival later or its late arrival earlier.
set sense {setup {1 setup} hold {1 hold} early {1 hold} late {-1 setup}}
set labels {setup "setup slack" hold "hold slack" late "late arrival" early "early arrival"}
set over {}
set compared 0
puts [format "handoff_compare: %-8s %-16s %-14s %9s %9s %9s" corner port figure block model model-block]
dict for {port values} $figures {
    dict for {name value} $values {
        if {![dict exists $block_figures $port $name]} {
            fail "$figures_file has no $name of $port"
        }
        set difference [expr {$value - [dict get $block_figures $port $name]}]
        incr compared
        lassign [dict get $sense $name] sign margin_name
        set note ""
        if {$sign * $difference > $margin($margin_name)} {
            set note [format "over the %s ps margin by %.1f ps" $margin($margin_name) [expr {$sign * $difference - $margin($margin_name)}]]
            lappend over "$port [dict get $labels $name] $note"
        }
        puts [string trimright [format "handoff_compare: %-8s %-16s %-14s %9.1f %9.1f %+9.1f %s" $corner $port \
            [dict get $labels $name] [dict get $block_figures $port $name] $value $difference $note]]
    }
}
if {[llength $over]} {
    fail "$corner model more optimistic than the margins in [llength $over] of $compared figures: [join $over {; }]"
}
puts "handoff_compare: PASS $corner, $compared figures of [dict size $figures] ports within $margin(setup) ps setup and $margin(hold) ps hold"
