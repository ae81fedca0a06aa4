# Pre-route estimate against extracted parasitics

source flow/lib/flow.tcl
set stage [expr {[info exists ::env(CORRELATION_STAGE)] ? $::env(CORRELATION_STAGE) : "6_final"}]
set corner slow
set min_length_um 20.0
set cap_limit_pct 10.0
set slack_limit_ps 20.0
set endpoint_count 1000

proc fail {text} {
    puts "correlation: FAIL $text"
    exit 1
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set path $flow(build)/$stage.odb
if {![file exists $path]} {
    fail "no $path, the check needs the routed block"
}

read_db $path
set db_block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
puts "correlation: read $path"

# routed length of every net per layer, vias left out
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set path_iterator [odb::dbWirePathItr]
set routed {}
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set lengths {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    set total 0
    set dominant ""
    dict for {layer length} $lengths {
        incr total $length
        if {$dominant eq "" || $length > [dict get $lengths $dominant]} {
            set dominant $layer
        }
    }
    dict set routed [$net getName] [list [expr {double($total) / $dbu_per_um}] $dominant]
}
if {![dict size $routed]} {
    fail "$path has no routed wires"
}
puts "correlation: [dict size $routed] routed nets"

# extract with the kit's rules
set spef build/corr/${stage}_$corner.spef
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $spef
puts "correlation: extracted $spef"

# load the slow corner only
set block(corners) [list $corner]
flow_read_libraries
set_dont_use $tech(dont_use)
flow_set_rc

# constraints on propagated clocks
set ::clock_tree_built 1
flow_read_sdc
set scene [sta::cmd_scene]
set clock_nets {}
dict for {name figures} $routed {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        fail "net $name of the database is not in the timing graph"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_driver] && [sta::is_clock $pin]} {
            dict set clock_nets $name 1
        }
    }
}

# Note each net's wire capacitance and each endpoint's setup slack under
# the parasitics that are loaded.
proc record {kind} {
    global routed scene estimated_cap estimated_slack estimated_wns
    dict for {name figures} $routed {
        dict set estimated_cap($kind) $name [[sta::find_net $name] wire_capacitance $scene max]
    }
    set estimated_wns($kind) [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set estimated_slack($kind) {}
    foreach pin [sta::endpoints] {
        dict set estimated_slack($kind) [get_full_name $pin] [get_property $pin slack_max]
    }
    puts [format "correlation: %s estimate, setup WNS %.1f ps over %d endpoints" $kind $estimated_wns($kind) [dict size $estimated_slack($kind)]]
}

# estimate from placement, as placement and the clock tree see it
estimate_parasitics -placement
record placement

# Estimate from a global route of the final placement, as the routing stage
# sees it before detailed routing. This estimate uses the per-layer R and C
# and the cut resistances, so it is the one that is judged.
set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
foreach {layers adjustment} $block(route_adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
record global_route
set judged global_route

# annotate the extracted parasitics
read_spef $spef
puts "correlation: read $spef"
set extracted_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

# capacitance ratio per net longer than the minimum
set signal_ratios {}
set clock_ratios {}
set groups {}
set placement_ratios {}
dict for {name figures} $routed {
    lassign $figures length dominant
    if {$length <= $min_length_um} {
        continue
    }
    set extracted [[sta::find_net $name] wire_capacitance $scene max]
    if {$extracted <= 0} {
        fail "net $name is routed over [format %.1f $length] um but has no extracted capacitance"
    }
    set ratio [expr {[dict get $estimated_cap($judged) $name] / $extracted - 1.0}]
    if {[dict exists $clock_nets $name]} {
        lappend clock_ratios $ratio
        continue
    }
    lappend signal_ratios $ratio
    lappend placement_ratios [expr {[dict get $estimated_cap(placement) $name] / $extracted - 1.0}]
    if {![dict exists $groups $dominant]} {
        dict set groups $dominant {ratios {} routed_um 0.0 extracted_f 0.0}
    }
    dict with groups $dominant {
        lappend ratios $ratio
        set routed_um [expr {$routed_um + $length}]
        set extracted_f [expr {$extracted_f + $extracted}]
    }
}
if {![llength $signal_ratios]} {
    fail "no signal net is routed over $min_length_um um"
}

# Find the worst endpoints by extracted slack. Take every pin from the path
# ends before asking for a pin's slack, because that query frees them.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    dict set endpoints [get_full_name $pin] $pin
}
set worst {}
dict for {name pin} $endpoints {
    lappend worst [list $name [get_property $pin slack_max]]
}
set worst [lrange [lsort -real -index 1 $worst] 0 [expr {$endpoint_count - 1}]]
if {[llength $worst] < $endpoint_count} {
    fail "only [llength $worst] setup endpoints found, $endpoint_count needed"
}
proc slack_rms {kind} {
    global worst estimated_slack
    set squares 0.0
    foreach entry $worst {
        lassign $entry name extracted
        if {![dict exists $estimated_slack($kind) $name]} {
            fail "endpoint $name has no $kind slack"
        }
        set squares [expr {$squares + ([dict get $estimated_slack($kind) $name] - $extracted) ** 2}]
    }
    return [expr {sqrt($squares / [llength $worst])}]
}
set rms [slack_rms $judged]
set placement_rms [slack_rms placement]
set rows {}
foreach entry $worst {
    lassign $entry name extracted
    lappend rows [list $name [dict get $estimated_slack($judged) $name] $extracted [dict get $estimated_slack(placement) $name]]
}
set mean_cap_pct [expr {100.0 * [mean $signal_ratios]}]
set placement_cap_pct [expr {100.0 * [mean $placement_ratios]}]

# report
set report $flow(reports)/correlation.txt
set channel [open $report w]
puts $channel "Pre-route estimate against extracted parasitics, $stage at the $corner corner"
puts $channel "Written by flow/check/correlation.tcl. The judged estimate is estimate_parasitics -global_routing"
puts $channel "after a global route of the final placement, with block(rc,*) and block(via_resistance) of"
puts $channel "flow/pdsc/setup.tcl. The placement estimate (block(signal_rc), block(clock_rc)) is shown beside it."
puts $channel "The extraction is extract_parasitics with rcx_patterns.rules ($spef)."
puts $channel ""
puts $channel [format "global-route estimate setup WNS %.1f ps" $estimated_wns(global_route)]
puts $channel [format "placement estimate setup WNS %.1f ps" $estimated_wns(placement)]
puts $channel [format "extracted setup WNS %.1f ps" $extracted_wns]
puts $channel ""
puts $channel "Wire capacitance of the global-route estimate, estimated / extracted - 1, over nets routed"
puts $channel "longer than $min_length_um um. Signal nets are grouped by the layer that carries most of their"
puts $channel "length. The extracted capacitance per um of a group includes its vias and coupling, and"
puts $channel "compares with block(rc,LAYER)."
puts $channel [format "%-8s %8s %10s %16s %16s" nets count "mean (%)" "extracted fF/um" "block(rc) fF/um"]
foreach layer [lsort [dict keys $groups]] {
    dict with groups $layer {
        puts $channel [format "%-8s %8d %10.1f %16.4f %16.4f" $layer [llength $ratios] [expr {100.0 * [mean $ratios]}] \
            [expr {1e15 * $extracted_f / $routed_um}] [lindex $block(rc,$layer) 1]]
    }
}
puts $channel [format "%-8s %8d %10.1f   limit +-%.0f%%" signal [llength $signal_ratios] $mean_cap_pct $cap_limit_pct]
if {[llength $clock_ratios]} {
    puts $channel [format "%-8s %8d %10.1f   not judged" clock [llength $clock_ratios] [expr {100.0 * [mean $clock_ratios]}]]
}
puts $channel [format "%-8s %8d %10.1f   placement estimate, not judged" signal [llength $placement_ratios] $placement_cap_pct]
puts $channel ""
puts $channel [format "Setup slack at the %d worst endpoints by extracted slack, in ps" $endpoint_count]
puts $channel [format "RMS of global-route estimate - extracted %.1f ps, limit %.0f ps" $rms $slack_limit_ps]
puts $channel [format "RMS of placement estimate - extracted %.1f ps, not judged" $placement_rms]
puts $channel [format "%10s %10s %8s %10s  %s" "global" extracted delta placement endpoint]
foreach row [lrange $rows 0 19] {
    lassign $row name estimated extracted placement
    puts $channel [format "%10.1f %10.1f %8.1f %10.1f  %s" $estimated $extracted [expr {$estimated - $extracted}] $placement $name]
}

# verdict
set problems {}
if {abs($mean_cap_pct) > $cap_limit_pct} {
    lappend problems [format "mean capacitance error %+.1f%% exceeds %.0f%%" $mean_cap_pct $cap_limit_pct]
}
if {$rms > $slack_limit_ps} {
    lappend problems [format "slack RMS %.1f ps exceeds %.0f ps" $rms $slack_limit_ps]
}
set summary [format "capacitance %+.1f%% over %d nets, slack RMS %.1f ps over %d endpoints (placement estimate %+.1f%%, %.1f ps), extracted setup WNS %.1f ps" \
    $mean_cap_pct [llength $signal_ratios] $rms $endpoint_count $placement_cap_pct $placement_rms $extracted_wns]
if {[llength $problems]} {
    set verdict "FAIL [join $problems {; }] ($summary)"
} else {
    set verdict "PASS $summary"
}
puts $channel "\ncorrelation: $verdict"
close $channel
puts "correlation: report $report"
puts "correlation: $verdict"
if {[llength $problems]} {
    exit 1
}
