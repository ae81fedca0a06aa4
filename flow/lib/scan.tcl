# Scan flop swap

# Every plain flop becomes its scan twin before placement, so that the
# placer and the placed timing see the scan flops' size and setup. The kit
# offers no scan replacement that works (scan_replace fails on ASAP7), so the
# database is edited here. Chains are stitched after global placement, by
# location. Until then each scan input takes the flop's own output, which
# keeps the pin driven without tie cells, and each scan enable and clock
# gate test pin takes scan_en.

source flow/lib/flow.tcl

read_db $flow(build)/1_floorplan.odb
set db_block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$db_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: scan_en drives no net"
}

# the plain flops and their twins
set swaps {}
foreach inst [$db_block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $tech(scan_map) $name]} {
        lappend swaps $inst [dict get $tech(scan_map) $name]
    }
}

# swap each flop, keeping its name, place and connections
set count 0
foreach {inst twin} $swaps {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "scan: no master $twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $db_block $master $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        error "scan: flop $name drives nothing"
    }
    [$scan findITerm SI] connect $output
    incr count
}
flow_log "scan: swapped $count flops for their scan twins"

# hand every clock gate's test pin to scan_en
set gates 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_gates)} {
        continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $iterm disconnect
    $iterm connect $scan_enable
    incr gates
}
flow_log "scan: tied the test pin of $gates clock gates to scan_en"

# Merge the two levels of clock gates into one. Synthesis infers gates from
# register enables below the root gates of the unit clocks, which puts two
# gates and the tree levels after each on every path and breaks the insertion
# budget. Each inferred gate is moved to the root gate's own clock and takes
# the AND of both enables. Both latches sample while the clock is low and
# both test pins take scan_en, so every register sees the same edges.
set and_master [$db findMaster $block(gate_merge_and)]
set merged 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_gates)} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tech(clock_gates)} {
        continue
    }
    set root [$driver getInst]
    set root_driver [[[$root findITerm CLK] getNet] getFirstOutput]
    if {$root_driver ne "NULL" && [[[$root_driver getInst] getMaster] getName] in $tech(clock_gates)} {
        error "scan: [$root getName] is itself behind a clock gate"
    }
    set name [$inst getName]
    set enable [odb::dbNet_create $db_block "${name}_merged_enable"]
    set gate [odb::dbInst_create $db_block $and_master "${name}_merged_and"]
    [$gate findITerm A] connect [[$root findITerm ENA] getNet]
    [$gate findITerm B] connect [[$inst findITerm ENA] getNet]
    [$gate findITerm Y] connect $enable
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $enable
    $clock_pin disconnect
    $clock_pin connect [[$root findITerm CLK] getNet]
    incr merged
}
flow_log "scan: merged $merged inferred clock gates with their root gates"

# remove root gates that drive nothing now
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_gates)} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        flow_log "scan: removed [$inst getName], whose registers are all behind merged gates"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# remove tie cells that drive nothing now
set removed 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(tie)} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
flow_log "scan: removed $removed unused tie cells"

flow_check_supplies scan
flow_save 2_scan
