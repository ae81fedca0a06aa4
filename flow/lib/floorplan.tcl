# Floorplan stage

source flow/lib/flow.tcl

# placement helpers for the block's floorplan
proc fp_um {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc fp_snap {value pitch {offset 0.0} {direction down}} {
    set steps [expr {($value - $offset) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$offset + $steps * $pitch}]
}

# the instance of each macro master whose name matches the pattern
proc fp_find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# place a macro by the lower-left corner of its outline, fixed
proc fp_place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [fp_um $x] [fp_um $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    flow_log [format "macro %-28s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}

# keep the placer out of a channel, leaving it to buffers
proc fp_soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [fp_um $x0] [fp_um $y0] [fp_um $x1] [fp_um $y1]]
    $blockage setSoft
    flow_log [format "soft blockage (%.3f, %.3f) to (%.3f, %.3f)" $x0 $y0 $x1 $y1]
}

flow_read_lefs
flow_read_libraries
read_verilog $flow(build)/synth.v
link_design $block(top)
set_dont_use $tech(dont_use)
flow_read_sdc

source flow/$flow(block)/floorplan.tcl

# refuse a macro outside the core, off the grid or over another
set core [[ord::get_db_block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "floorplan: [$inst getName] is not fixed"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}
flow_log "floorplan: [llength $macros] macros inside the core, on the grid and apart"

# connect every supply pin and check that each supply is in one piece
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
flow_check_supplies floorplan
flow_save 1_floorplan
