#!/usr/bin/env tclsh
# ASAP7 run-time platform

# Usage: tclsh flow/tech/make_tech.tcl ?-kit DIR? ?-out DIR?
# The platform only removes cells and layers from the installed kit, so the
# kit's own decks still apply. Any fault in the kit or the lists stops the
# script with exit code 1 before it writes anything.

set kit [file join $::env(FLOW_HOME) platforms asap7]
set out build/tech
foreach {option value} $argv {
    switch -- $option {
        -kit { set kit $value }
        -out { set out $value }
        default { puts stderr "make_tech: unknown option $option"; exit 2 }
    }
}
set kit [file normalize $kit]
set out [file normalize $out]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "make_tech: FAULT $text"
}

proc read_text {path} {
    set channel [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_list {path values} {
    set channel [open $path w]
    foreach value $values {
        puts $channel $value
    }
    close $channel
}

proc match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc flavour_of {name} {
    if {![regexp {_75t_(L|R|SL)$} $name -> tag]} {
        return ""
    }
    return [dict get {L LVT R RVT SL SLVT} $tag]
}

puts "make_tech: kit $kit"
puts "make_tech: output $out"
file mkdir $out/lib $out/cells

# read the kit's make settings
set config_file $kit/config.mk
if {![file exists $config_file]} {
    puts "make_tech: FAULT no $config_file"
    exit 1
}
set config [string map [list "\\\n" " "] [read_text $config_file]]
set kit_dont_use {}
foreach line [split $config \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
        lappend kit_dont_use {*}$words
    }
    if {[regexp {^\s*export\s+(BC|TC|WC)_NLDM_LIB_FILES_T\s*=\s*(.*)$} $line -> corner words]} {
        set template($corner) $words
    }
}
if {![llength $kit_dont_use]} {
    fault "config.mk sets no DONT_USE_CELLS"
}

# name the corners and threshold flavours
set corners {slow WC typical TC fast BC}
set flavours {LVT L RVT R SLVT SL}
set tech_lef $kit/lef/asap7_tech_1x_201209.lef

# list each flavour's Liberty files at each corner
foreach {role corner} $corners {
    if {![info exists template($corner)]} {
        fault "config.mk has no ${corner}_NLDM_LIB_FILES_T"
        continue
    }
    foreach {flavour tag} $flavours {
        foreach word $template($corner) {
            set path [string map [list {$(LIB_DIR)} $kit/lib/NLDM PLACEHOLDER $tag] $word]
            if {![file exists $path]} {
                fault "missing Liberty file $path"
                continue
            }
            lappend libs($role,$flavour) $path
        }
    }
}

# read cells and their properties from every Liberty file
foreach key [lsort [array names libs]] {
    lassign [split $key ,] role flavour
    foreach path $libs($key) {
        set text [read_text $path]
        set starts {}
        set start 0
        while {[set start [string first "cell (" $text $start]] >= 0} {
            if {[regexp {^cell \(\s*"?([A-Za-z0-9_]+)} [string range $text $start [expr {$start + 80}]] -> name]} {
                lappend starts $start $name
            }
            incr start
        }
        if {![llength $starts]} {
            fault "no cells in $path"
        }
        lappend starts [string length $text] {}
        foreach {start name} [lrange $starts 0 end-2] {next_start next_name} [lrange $starts 2 end] {
                set cells($role,$flavour,$name) 1
            if {$role ne "slow"} {
                continue
            }
            set body [string range $text $start $next_start]
            set cell_flavour($name) $flavour
            if {[regexp {\n[ \t]*area[ \t]*:[ \t]*([0-9.eE+-]+)} $body -> area]} {
                set cell_area($name) $area
            }
            set has_ff [regexp {\n[ \t]*ff[ \t]*\(} $body]
            set is_latch [regexp {\n[ \t]*latch[ \t]*\(} $body]
            set asynchronous [regexp {\n[ \t]*(clear|preset)[ \t]*:} $body]
            set falling [regexp {clocked_on\s*:\s*"\s*!} $body]
            set gate [regexp {clock_gating_integrated_cell\s*:\s*"?latch_posedge} $body]
            set pins [regexp -all -inline {\n[ \t]*pin[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)} $body]
            set pin_names {}
            foreach {whole pin} $pins {
                lappend pin_names $pin
            }
            set cell_pins($name) [lsort -unique $pin_names]
            set cell_kind($name) [expr {$gate ? "gate" : $has_ff ? "flop" : $is_latch ? "latch" : "logic"}]
            if {$asynchronous} {
                set cell_async($name) 1
            }
            if {$falling} {
                set cell_falling($name) 1
            }
        }
    }
}

# read each flavour's cell LEF
foreach {flavour tag} $flavours {
    set path $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    if {![file exists $path]} {
        fault "missing cell LEF $path"
        continue
    }
    lappend cell_lefs $path
    foreach {whole name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $path]] {
        set lef_cell($flavour,$name) 1
    }
}

# read routing layers from the technology LEF
set layer_names {}
if {![file exists $tech_lef]} {
    fault "missing technology LEF $tech_lef"
} else {
    set layer_name ""
    set routing 0
    foreach line [split [read_text $tech_lef] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
            set routing 0
        } elseif {[regexp {^\s*TYPE\s+ROUTING} $line]} {
            set routing 1
        } elseif {$routing && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
            if {$layer_name ni $layer_names} {
                lappend layer_names $layer_name
                set layer_direction($layer_name) $direction
            }
            set routing 0
        }
    }
}

# derive the cell lists
set all_cells [lsort -unique [lmap key [array names cells slow,*] {lindex [split $key ,] 2}]]
set reasons {}
set dont_use {}
foreach name $all_cells {
    set reason ""
    if {[match_any $name $kit_dont_use] && ![string match HB*xp67_* $name] && ![match_any $name {SDF* ICG*}]} {
        set reason "barred by the kit"
    } elseif {[string match DFFHQx4_* $name] || [string match DFFLQx4_* $name]} {
        set reason "Q-output flop without a scan twin"
    } elseif {[info exists cell_async($name)]} {
        set reason "asynchronous set or reset"
    } elseif {[info exists cell_falling($name)]} {
        set reason "falling-edge register"
    } elseif {$cell_kind($name) eq "latch"} {
        set reason "latch, inserted only by name"
    } elseif {[string match ICG*DC_* $name]} {
        set reason "plain clock gate at twice the area"
    }
    if {$reason ne ""} {
        lappend dont_use $name
        lappend reasons "$name  $reason"
    }
}
set synth_dont_use $dont_use
foreach name $all_cells {
    if {[match_any $name {SDF* ICG* CKINVDC* TIE* HB*}] && $name ni $synth_dont_use} {
        lappend synth_dont_use $name
    }
}

# pick the cells for each role
set role_cells(cts_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set role_cells(cts_root) {BUFx16f_ASAP7_75t_L}
set role_cells(cts_inverters) {CKINVDCx8_ASAP7_75t_L CKINVDCx12_ASAP7_75t_L CKINVDCx16_ASAP7_75t_L}
set role_cells(clock_gates) [lsort [lmap name $all_cells {
    expr {$cell_kind($name) eq "gate" && $name ni $dont_use && [string match *_L $name] ? $name : [continue]}
}]]
set role_cells(hold) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set role_cells(tie) {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set role_cells(tap) {TAPCELL_ASAP7_75t_L}
set role_cells(fill) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set physical_roles {tap fill}

# Lockup latch between scan chains of the two clocks, transparent while its
# clock is low. Latches are barred from synthesis, so it is placed by name.
set lockup DLLx1_ASAP7_75t_L

# pair every usable plain flop with its scan twin
set scan_map {}
foreach name $all_cells {
    if {$cell_kind($name) ne "flop" || $name in $dont_use || ![string match DFFHQN* $name]} {
        continue
    }
    regsub {^DFFHQN} $name SDFH twin
    lappend scan_map $name $twin
}

# list the usable cells of each flavour
foreach {flavour tag} $flavours {
    set vt($flavour) [lsort [lmap name $all_cells {
        expr {$cell_flavour($name) eq $flavour && $name ni $dont_use ? $name : [continue]}
    }]]
}

# check the lists against the kit
puts "make_tech: checking [llength $all_cells] cells and [llength $layer_names] routing layers"
foreach role [lsort [array names role_cells]] {
    if {![llength $role_cells($role)]} {
        fault "role $role has no cell"
    }
    foreach name $role_cells($role) {
        if {$name in $dont_use} {
            fault "$role cell $name is also barred"
        }
        set flavour [flavour_of $name]
        if {![info exists lef_cell($flavour,$name)]} {
            fault "$role cell $name is not in the $flavour cell LEF"
        }
        if {$role in $physical_roles} {
            continue
        }
        foreach {corner_role corner} $corners {
            if {![info exists cells($corner_role,$flavour,$name)]} {
                fault "$role cell $name has no $corner_role Liberty"
            }
        }
    }
}
foreach name $role_cells(clock_gates) {
    foreach pin {CLK ENA SE GCLK} {
        if {$pin ni $cell_pins($name)} {
            fault "clock gate $name has no pin $pin"
        }
    }
}
if {![llength $scan_map]} {
    fault "no usable DFFHQN flop"
}
foreach {plain twin} $scan_map {
    if {![info exists cell_kind($twin)] || $cell_kind($twin) ne "flop"} {
        fault "flop $plain has no scan twin $twin"
        continue
    }
    foreach pin {CLK D QN SE SI} {
        if {$pin ni $cell_pins($twin)} {
            fault "scan twin $twin has no pin $pin"
        }
    }
    if {[info exists cell_async($twin)] || $twin in $dont_use} {
        fault "scan twin $twin is unusable"
    }
}
foreach name $all_cells {
    if {$cell_kind($name) eq "flop" && $name ni $dont_use && ![string match SDFH* $name] && ![dict exists $scan_map $name]} {
        fault "usable flop $name has no scan twin"
    }
}
foreach name {DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL} {
    if {$name ni $dont_use} {
        fault "$name must be barred"
    }
}
if {![info exists cell_kind($lockup)] || $cell_kind($lockup) ne "latch" || [lsort $cell_pins($lockup)] ne {CLK D Q}} {
    fault "lockup latch $lockup is not a latch with CLK, D and Q"
}
foreach {flavour tag} $flavours {
    if {[llength $vt($flavour)] < 100} {
        fault "$flavour offers only [llength $vt($flavour)] cells"
    }
}
set signal_layers {M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}
set previous ""
foreach layer [concat $signal_layers $power_layers] {
    if {$layer ni $layer_names} {
        fault "routing layer $layer is not in the technology LEF"
        continue
    }
    if {$previous ne "" && $layer_direction($layer) eq $layer_direction($previous)} {
        fault "layers $previous and $layer run the same way"
    }
    set previous $layer
}

if {[llength $faults]} {
    puts "make_tech: [llength $faults] faults, no platform written"
    exit 1
}

# copy the slow Liberty files for synthesis
set synth_libs {}
foreach {flavour tag} $flavours {
    foreach path $libs(slow,$flavour) {
        set copy $out/lib/[file rootname [file tail [regsub {\.gz$} $path {}]]].lib
        if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
            set channel [open $copy w]
            puts -nonewline $channel [read_text $path]
            close $channel
        }
        lappend synth_libs $copy
        if {$flavour eq "LVT" && [string match *_SEQ_* $path]} {
            set synth_dff_lib $copy
        }
    }
}

# copy the kit's tracks for the signal layers only
set tracks {}
foreach line [split [read_text $kit/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^make_tracks\s+(\S+)} $line -> layer] && $layer in [concat M1 $signal_layers]} {
        lappend tracks $line
    }
}
write_list $out/tracks.tcl [concat [list "# Generated by flow/tech/make_tech.tcl from $kit/openRoad/make_tracks.tcl"] $tracks]

# write the lists and the platform
write_list $out/cells/dont_use.txt $reasons
foreach role [array names role_cells] {
    write_list $out/cells/$role.txt $role_cells($role)
}
foreach {flavour tag} $flavours {
    write_list $out/cells/$flavour.txt $vt($flavour)
}
set channel [open $out/platform.tcl w]
puts $channel "# Generated by flow/tech/make_tech.tcl from $kit"
puts $channel [list set tech(kit) $kit]
puts $channel [list set tech(site) asap7sc7p5t]
puts $channel [list set tech(tech_lef) $tech_lef]
puts $channel [list set tech(cell_lefs) $cell_lefs]
foreach {role corner} $corners {
    puts $channel [list set tech(libs,$role) [concat $libs($role,LVT) $libs($role,RVT) $libs($role,SLVT)]]
}
puts $channel [list set tech(synth_libs) $synth_libs]
puts $channel [list set tech(synth_dff_lib) $synth_dff_lib]
puts $channel [list set tech(dont_use) $dont_use]
puts $channel [list set tech(synth_dont_use) $synth_dont_use]
foreach role [lsort [array names role_cells]] {
    puts $channel [list set tech($role) $role_cells($role)]
}
puts $channel [list set tech(scan_map) $scan_map]
puts $channel [list set tech(lockup) $lockup]
foreach {flavour tag} $flavours {
    puts $channel [list set tech(vt,$flavour) $vt($flavour)]
}
puts $channel [list set tech(signal_layers) $signal_layers]
puts $channel [list set tech(clock_layers) {M4 M7}]
puts $channel [list set tech(power_layers) $power_layers]
puts $channel [list set tech(tracks) $out/tracks.tcl]
close $channel

puts "make_tech: [llength $dont_use] barred, [llength $scan_map] flops with scan twins"
foreach {flavour tag} $flavours {
    puts "make_tech: $flavour [llength $vt($flavour)] usable cells"
}
puts "make_tech: wrote $out/platform.tcl"
