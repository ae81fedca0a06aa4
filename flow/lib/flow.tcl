# Flow library

set flow(block) $::env(FLOW_BLOCK)
set flow(build) $::env(FLOW_BUILD)
set flow(tech) $::env(FLOW_TECH)
set flow(threads) $::env(FLOW_THREADS)
set flow(reports) $flow(build)/reports
file mkdir $flow(reports)
source $flow(tech)/platform.tcl
source flow/$flow(block)/setup.tcl
set_thread_count $flow(threads)

# Silence the kit's known Liberty faults: arcs that one corner's file has
# and another lacks, timing groups on output pins, and a macro view that
# every corner shares.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

proc flow_log {text} {
    puts "flow: $text"
}

# read the technology, the cells and the macros
proc flow_read_lefs {} {
    global tech block
    read_lef $tech(tech_lef)
    foreach lef $tech(cell_lefs) {
        read_lef $lef
    }
    foreach macro [dict keys $block(macros)] {
        read_lef [dict get $block(macros) $macro lef]
    }
}

# read every corner's Liberty, the macros' typical views at each
proc flow_read_libraries {} {
    global tech block
    define_corners {*}$block(corners)
    foreach corner $block(corners) {
        foreach lib $tech(libs,$corner) {
            read_liberty -corner $corner $lib
        }
        foreach macro [dict keys $block(macros)] {
            read_liberty -corner $corner [dict get $block(macros) $macro lib]
        }
    }
}

# constraints of the flow's mode, sourced so that their Tcl runs
proc flow_read_sdc {} {
    global block
    foreach file $block(sdc) {
        uplevel #0 [list source $file]
    }
}

# pre-route parasitics of the stage
proc flow_set_rc {} {
    global block
    foreach layer $block(rc_layers) {
        lassign $block(rc,$layer) resistance capacitance
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via [dict keys $block(via_resistance)] {
        set_layer_rc -via $via -resistance [dict get $block(via_resistance) $via]
    }
    set_wire_rc -signal -resistance [lindex $block(signal_rc) 0] -capacitance [lindex $block(signal_rc) 1]
    set_wire_rc -clock -resistance [lindex $block(clock_rc) 0] -capacitance [lindex $block(clock_rc) 1]
}

# open the database of the stage before
proc flow_open {name} {
    global flow
    set path $flow(build)/$name.odb
    if {![file exists $path]} {
        error "flow: no $path"
    }
    read_db $path
    flow_read_libraries
    set_dont_use $::tech(dont_use)
    flow_read_sdc
    flow_set_rc
}

# Rename every net that shares its name with a cell, such as the nets of
# cloned clock gates. Verilog keeps both in one name space, and a SPEF
# reader takes such a net's internal nodes for pins of the cell.
proc flow_rename_clashing_nets {stage} {
    set db_block [ord::get_db_block]
    set renamed 0
    foreach net [$db_block getNets] {
        if {[$db_block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    flow_log "$stage: renamed $renamed nets that shared a cell's name"
}

proc flow_save {name} {
    global flow
    write_db $flow(build)/$name.odb
    flow_log "wrote $flow(build)/$name.odb"
}

# share of instances in each threshold flavour
proc flow_vt_share {stage} {
    set counts {LVT 0 RVT 0 SLVT 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_75t_(L|R|SL)$} $name -> tag]} {
            continue
        }
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
        incr total
    }
    set line "$stage: $total cells"
    dict for {flavour count} $counts {
        append line [format ", %s %.1f%%" $flavour [expr {$total ? 100.0 * $count / $total : 0}]]
    }
    flow_log $line
    return $counts
}

# timing summary and the worst paths of the slow corner
proc flow_report_timing {stage} {
    global flow block
    set report $flow(reports)/${stage}_timing.txt
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    set channel [open $report w]
    puts $channel "stage $stage, corner slow, times in ps"
    puts $channel [format "setup WNS %.1f" [sta::time_sta_ui $worst]]
    puts $channel [format "setup TNS %.1f" [sta::time_sta_ui $total]]
    close $channel
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report

    # The 20 worst endpoints, and the worst path between each pair of
    # registers of a failing path, with the cells on it.
    set rows {}
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
        set pins [lreverse [[$path_end path] pins]]
        set first 0
        for {set index 0} {$index < [llength $pins]} {incr index} {
            if {[get_property [lindex $pins $index] is_register_clock]} {
                set first $index
            }
        }
        set pins [lrange $pins $first end]
        set levels 0
        foreach pin [lrange $pins 1 end-1] {
            if {[$pin is_driver]} {
                incr levels
            }
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        set start [get_full_name [lindex $pins 0]]
        set end [get_full_name [lindex $pins end]]
        lappend rows [list $slack $levels $start $end]
        set key [lmap name [list $start $end] {regsub -all {\[[0-9]+\]} [regsub {\$_.*} $name {}] {[*]}}]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack $levels 0]
        }
        dict set groups $key [lreplace [dict get $groups $key] 2 2 [expr {[lindex [dict get $groups $key] 2] + 1}]]
    }
    set channel [open $report a]
    puts $channel "\nworst endpoints: slack (ps), cells on the path, start, end"
    foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
        puts $channel [format "%8.1f %4d  %s -> %s" {*}$row]
    }
    puts $channel "\nfailing register pairs: worst slack (ps), cells on it, failing endpoints, start, end"
    set pairs {}
    dict for {key value} $groups {
        lappend pairs [concat $value $key]
    }
    foreach pair [lrange [lsort -real -index 0 $pairs] 0 19] {
        puts $channel [format "%8.1f %4d %6d  %s -> %s" {*}$pair]
    }
    puts $channel ""
    close $channel
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout cap slew} -digits 1 -format full_clock_expanded >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    flow_log [format "%s: setup WNS %.1f ps, TNS %.1f ps (%s)" $stage \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $report]
}

# Fail on anything that the constraints leave open. An endpoint that only
# an asynchronous input reaches is bounded by set_max_delay alone, which
# check_setup counts as unconstrained, so such endpoints are let through.
proc flow_check_constraints {stage} {
    global flow block
    set report $flow(reports)/${stage}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set open {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set starts [get_fanin -to $pin -startpoints_only]
            set names [lsort -unique [lmap start $starts {get_full_name $start}]]
            if {[llength $names] && ![llength [lmap start $names {expr {$start in $block(async_inputs) ? [continue] : $start}}]]} {
                continue
            }
        }
        lappend open $line
    }
    if {[llength $open]} {
        flow_log "$stage: check_setup leaves [llength $open] lines open ($report)"
        foreach line [lrange $open 0 9] {
            flow_log "  $line"
        }
        return 0
    }
    flow_log "$stage: check_setup clean apart from set_max_delay bounds on $block(async_inputs)"
    return 1
}

# fail on any supply pin left off its net
proc flow_check_supplies {stage} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$stage: $unconnected supply pins are unconnected"
    }
    flow_log "$stage: every supply pin is connected"
}
