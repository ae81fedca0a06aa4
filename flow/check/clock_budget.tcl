# Clock insertion and skew at one corner

source flow/lib/flow.tcl
source flow/$flow(block)/clock.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set judged_corner slow
set insertion_limit 350.0
set skew_limit 80.0

proc fail {text} {
    puts "clock_budget: FAIL $text"
    exit 1
}

if {$corner ni $block(corners)} {
    fail "corner $corner is not one of $block(corners)"
}
set path $flow(build)/$stage.odb
if {![file exists $path]} {
    fail "no $path"
}

read_db $path
set db_block [ord::get_db_block]
puts "clock_budget: read $path"

# Extract a routed database with the kit's rules, which are one set for
# every corner. An unrouted one is estimated from placement below.
set routed 0
foreach net [$db_block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    set spef build/corr/${stage}_clock_$corner.spef
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
    write_spef $spef
}

# load this corner only, each corner in a session of its own
set block(corners) [list $corner]
flow_read_libraries
set_dont_use $tech(dont_use)
flow_set_rc
if {$routed} {
    read_spef $spef
    set parasitics "extracted with rcx_patterns.rules ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (block(rc,*), clocks with block(clock_rc))"
}
puts "clock_budget: $corner corner, parasitics $parasitics"

# read the constraints with propagated clocks
set ::clock_tree_built 1
flow_read_sdc

# require a buffer or an inverter of the tree on every clock port
foreach clock_object [all_clocks] {
    foreach source [get_property $clock_object sources] {
        set buffered 0
        foreach iterm [[[$db_block findBTerm [get_full_name $source]] getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master] || [string match *INV* $master]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            fail "$stage has no clock tree below [get_full_name $source]"
        }
    }
}

# latency of every register clock pin
set groups {}
dict for {clock_name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        dict lappend groups [list $clock_name registers] $time
        dict lappend groups [list $clock_name all] $time
    }
}

# Measure the macro clock pins one by one, on the rising edge that every
# check of the macros' Liberty uses. A register file has two clock pins.
set macro_rows {}
set unclocked {}
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni $clock(macro_pins)} {
            continue
        }
        set name "[$inst getName]/$pin_name"
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
        if {![dict size $arrivals]} {
            lappend unclocked $name
            continue
        }
        dict for {clock_name corners} $arrivals {
            set time [sta::time_sta_ui [dict get $corners $corner]]
            dict lappend groups [list $clock_name macros] $time
            dict lappend groups [list $clock_name all] $time
            lappend macro_rows [list $name $clock_name $time]
        }
    }
}
set macro_count [expr {[llength $unclocked] + [llength [lsort -unique [lmap row $macro_rows {lindex $row 0}]]]}]

# table per clock and group of sinks
set report $flow(reports)/clock_budget_$corner.txt
set channel [open $report w]
puts $channel "Clock insertion delay and skew, $stage at the $corner corner"
puts $channel "Written by flow/check/clock_budget.tcl. Parasitics $parasitics."
puts $channel "Latency is that of the active edge from the clock port, the mean of early and late arrival, in ps."
puts $channel "The insertion delay is the largest latency of a clock's sinks (registers and macro clock pins) and the skew their spread."
puts $channel [format "The limits are judged at the %s corner, where the specification gives them: clk insertion %.0f ps, skew %.0f ps." \
    $judged_corner $insertion_limit $skew_limit]
puts $channel ""
puts $channel [format "%-6s %-10s %6s %8s %8s %8s %8s" clock sinks count min max mean skew]
set figures {}
foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $key [list $high [expr {$high - $low}]]
    set line [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] $low $high $mean [expr {$high - $low}]]
    puts $channel $line
    puts "clock_budget: $line"
}
puts $channel "\nmacro clock pins, latency in ps"
foreach row [lsort -index 0 $macro_rows] {
    puts $channel [format "  %-48s %-6s %8.1f" {*}$row]
}
foreach name $unclocked {
    puts $channel [format "  %-48s %-6s %8s" $name none unclocked]
}

# verdict
set problems {}
if {$macro_count != $clock(macro_pin_count)} {
    lappend problems "$macro_count macro clock pins found, $clock(macro_pin_count) expected"
}
if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] macro clock pins unclocked ([join $unclocked {, }])"
}
if {![dict exists $figures {clk registers}]} {
    lappend problems "no register clock pin of clk has a propagated latency"
} else {
    lassign [dict get $figures {clk all}] insertion skew
    set summary [format "clk insertion %.1f ps, skew %.1f ps at %s" $insertion $skew $corner]
    if {$corner eq $judged_corner} {
        if {$insertion > $insertion_limit} {
            lappend problems [format "clk insertion %.1f ps exceeds %.0f ps" $insertion $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend problems [format "clk skew %.1f ps exceeds %.0f ps" $skew $skew_limit]
        }
    } else {
        append summary ", limits judged at $judged_corner"
    }
}
if {[llength $problems]} {
    set verdict "FAIL [join $problems {; }]"
} else {
    set verdict "PASS $summary, $macro_count macro clock pins clocked"
}
puts $channel "\nclock_budget: $verdict"
close $channel
puts "clock_budget: report $report"
puts "clock_budget: $verdict"
if {[llength $problems]} {
    exit 1
}
