# Clock network classes for the idle power split

source flow/lib/flow.tcl
set stage [expr {[info exists ::env(IDLE_SPLIT_STAGE)] ? $::env(IDLE_SPLIT_STAGE) : "6_final"}]
set clock_ports {clk rclk}

proc fail {text} {
    puts "idle_split: FAIL $text"
    exit 1
}

set path $flow(build)/$stage.odb
if {![file exists $path]} {
    fail "no $path"
}
read_db $path
set db_block [ord::get_db_block]
puts "idle_split: read $path"

# sort a master into the kinds that the trace tells apart
proc cell_kind {master} {
    set name [$master getName]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        return macro
    }
    if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]
        || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
        return physical
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[$master isSequential]} {
        return flop
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        return buffer
    }
    return logic
}

proc is_clock_pin {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}]
}

# Drop the escapes of the database's names, which the power reports
# write without them (u_lmem/_12895_ for u_lmem\/_12895_).
proc plain_name {name} {
    return [regsub -all {\\(.)} $name {\1}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Walk the clock network from each port. The region turns from always-on
# to gated at a clock gate's CLK pin and never back. Balancing buffers are
# told from the tree's own by the name that the clock tree tool gives them.
array set class {}
array set source {}
set macro_pins {on 0 gated 0}
set stray {}
foreach port $clock_ports {
    set bterm [$db_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set queue [list [list [$bterm getNet] on]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net region
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set kind [cell_kind [$inst getMaster]]
            if {[info exists class($name)]} {
                continue
            }
            switch -- $kind {
                buffer {
                    set leaf [lindex [split [plain_name $name] /] end]
                    set role [expr {[string match delaybuf_* $leaf] ? "delay" : "tree"}]
                    set class($name) ${role}_$region
                    set source($name) $port
                    foreach output [output_nets $inst] {
                        lappend queue [list $output $region]
                    }
                }
                gate {
                    if {![is_clock_pin $iterm]} {
                        dict incr stray "clock on a gate's enable"
                        continue
                    }
                    set class($name) gate
                    set source($name) $port
                    foreach output [output_nets $inst] {
                        lappend queue [list $output gated]
                    }
                }
                flop {
                    if {![is_clock_pin $iterm]} {
                        dict incr stray "clock on a register's data pin"
                        continue
                    }
                    set class($name) flop_$region
                    set source($name) $port
                }
                macro {
                    dict incr macro_pins $region
                }
                default {
                    set class($name) clock_logic
                    set source($name) $port
                }
            }
        }
    }
}
puts "idle_split: macro clock pins on the always-on tree [dict get $macro_pins on], below a gate [dict get $macro_pins gated]"
dict for {text count} $stray {
    puts "idle_split: $count pins $text"
}

# Class every other instance by its kind. A register that no port
# reaches is kept apart from the ungated ones.
set counts {}
set rows {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![info exists class($name)]} {
        set kind [cell_kind [$inst getMaster]]
        switch -- $kind {
            flop { set class($name) flop_unclocked }
            buffer { set class($name) logic }
            default { set class($name) $kind }
        }
        set source($name) -
    }
    dict incr counts $class($name)
    lappend rows [list [plain_name $name] $cell $class($name) $source($name)]
}

# fail on a trace that found no tree
foreach needed {tree_on gate flop_gated} {
    if {![dict exists $counts $needed]} {
        fail "no instance of class $needed"
    }
}

# write the table
set table $flow(reports)/idle_split.tsv
set channel [open $table w]
puts $channel "instance\tcell\tclass\tclock"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
foreach name [lsort [dict keys $counts]] {
    puts [format "idle_split: %-15s %7d instances" $name [dict get $counts $name]]
}
puts "idle_split: wrote $table, [llength $rows] instances"
