# Flops behind clock gates

source flow/lib/flow.tcl
set stage [expr {[info exists ::env(GATING_STAGE)] ? $::env(GATING_STAGE) : "3_place"}]
set target_pct 90.0
read_db $flow(build)/$stage.odb
set block_db [ord::get_db_block]

# follow a clock pin back through buffers and inverters to a gate or a port
proc gated_by {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "port"
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} {
            return "gate"
        }
        if {![string match BUF* $name] && ![string match INV* $name] && ![string match CKINV* $name] && ![string match HB* $name]} {
            return "logic:$name"
        }
        set input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                set input $pin
            }
        }
        set iterm $input
    }
    return "deep"
}

# count the flops by what drives their clock
set flops 0
set gated 0
set others {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getType] eq "BLOCK"} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq ""} {
        continue
    }
    incr flops
    set source [gated_by $clock_pin]
    if {$source eq "gate"} {
        incr gated
    } else {
        dict incr others $source
    }
}
if {$flops == 0} {
    puts "gating: FAIL no flops found in $stage"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
puts [format "gating: %d of %d flops (%.1f%%) behind clock gates in %s, target %.0f%%" $gated $flops $share $stage $target_pct]
dict for {source count} $others {
    puts "gating:   $count flops clocked from $source"
}
if {$share < $target_pct} {
    puts "gating: FAIL"
    exit 1
}
puts "gating: PASS"
