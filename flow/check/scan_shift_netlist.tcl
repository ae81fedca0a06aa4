# Gate-level netlist for the scan shift simulation

# SCAN_SHIFT_DB names the database and SCAN_SHIFT_NETLIST the Verilog to
# write. Supply pins stay out, as write_verilog leaves them unless told.

set db_path $::env(SCAN_SHIFT_DB)
set netlist $::env(SCAN_SHIFT_NETLIST)
read_db $db_path
set db_block [ord::get_db_block]

# masters without a signal pin, by instance count
set physical {}
set kept 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {$signal} {
        incr kept
    } else {
        dict incr physical [$master getName]
    }
}

# tap, fill and decap patterns, and every physical-only master by name
set patterns {TAPCELL* FILLER* DECAP*}
foreach name [dict keys $physical] {
    set covered 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend patterns $name
    }
}
set left_out 0
dict for {name count} $physical {
    puts "scan_shift_netlist: physical-only $name: $count"
    incr left_out $count
}
puts "scan_shift_netlist: leaving out $left_out physical-only cells of [dict size $physical] masters"
write_verilog -remove_cells $patterns $netlist
puts "scan_shift_netlist: wrote $netlist with $kept cells from $db_path"
