# Pohang-DSC synthesis

yosys -import
package require json

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set parameters {}
if {[info exists ::env(N_LANES)] && $::env(N_LANES) ne ""} {
    lappend parameters -G N_LANES=$::env(N_LANES)
}
set out $::env(FLOW_BUILD)
# Map for 750 ps: clock-to-output, setup, the 30 ps uncertainty and wires
# take the rest of the 1.0 ns cycle.
set period_ps 750
source $::env(FLOW_TECH)/platform.tcl
file mkdir $out/reports

# read the file list
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set files [dict get $design files]
puts "synth: $top [expr {[llength $parameters] ? [lindex $parameters 1] : "with the RTL's parameters"}] from [llength $files] files of $design_file"

# read cells and macros as black boxes
set macro_libs [lmap name {fakeram_256x128 fakeregfile_128x64} {
    file join $tech(kit) lib NLDM $name.lib
}]
foreach lib [concat $tech(synth_libs) $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# elaborate
read_slang -j 8 --top $top {*}$parameters --keep-hierarchy --ignore-assertions {*}$files
hierarchy -check -top $top

# Map unpacked register arrays to flops before synth can reshape them.
# Slang reads every such array as a memory, and the memory passes would
# widen its words, drop constant bit lanes and move read registers onto the
# address, so that the flops lose the names and bits of their RTL registers.
yosys proc
memory_collect
memory_map

# Keep the flops of registers marked keep apart. They are copies of one
# register meant for different places, which opt_merge would fold together.
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff\[Q\] t:\$dff %i

# Read words past the end of an array as zero. memory_map leaves them
# undriven where an array's size is not a power of two.
# Also start every flop at zero, as the sign-off's RTL check does for a
# register without reset. With an undefined start, opt_dff removes a bit
# that only ever loads a one behind an enable (the low bits of the last
# element, the top bit of late_min), and the check then finds no flop for it.
setundef -undriven -init -zero

# Keep every unit as its own module, so that equal registers of two lanes
# are never merged and the cells can be counted per unit. Wrappers, the
# synchronisers and the unit's own submodules are flattened into it.
set units {axin comp rot lmem seq lane out ring cfg clkrst}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 pdsc_${unit}\$*
}
setattr -mod -set keep_hierarchy 1 $top

# Synthesise generically with parallel-prefix adders. State machines keep
# their encoding, since a recoded one would give bits of a new meaning the
# names of the old register's bits.
synth -top $top -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v

# Clear the start value of flops without an enable again. A bit that every
# clock or every reset loads with the same constant is then removed as
# before, and the check finds it constant after reset.
select -set plain {t:$_DFF_P_} {t:$_SDFF_*}
setattr -unset init @plain {%co:+[Q]}
opt -purge

# Turn each synchronous reset into logic ahead of the flop. Where a register
# also has an enable, the reset is first folded into it, so that its clock
# gate opens in reset. The merge and clean give each enable one net.
dfflegalize -cell {$_SDFFCE_PP0P_} 01 -cell {$_SDFFCE_PP1P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01
dfflegalize -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01
opt_merge
opt_clean

# gate register enables onto the kit's clock gate
clockgate -pos [lindex $tech(clock_gates) 0] ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# map flops and logic for delay
set dont_use_args {}
foreach name $tech(synth_dont_use) {
    lappend dont_use_args -dont_use $name
}
dfflibmap -liberty $tech(synth_dff_lib) {*}$dont_use_args
opt
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
# Map logic to LVT with SLVT where needed. RVT is left to power recovery,
# because ABC otherwise takes it for two thirds of the cells and misses the
# cycle by 270 ps after placement.
foreach lib $tech(synth_libs) {
    if {![string match *_RVT_* $lib]} {
        lappend liberty_args -liberty $lib
    }
}
abc -D $period_ps {*}$liberty_args {*}$dont_use_args -constr $constraints

# tidy the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# refuse barred cells
select -assert-none {*}[lmap name $tech(dont_use) {string cat t: $name}]

# report cells per unit
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args
tee -q -o $out/synth_stat.json stat -json {*}$liberty_args
set channel [open $out/synth_stat.json]
set text [read $channel]
close $channel
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set modules [dict get $stat modules]
set macro_area {fakeram_256x128 1404.48 fakeregfile_128x64 280.896}
set report [open $out/reports/synth_units.txt w]
puts $report [format "%-20s %8s %8s %8s %7s %10s" instance cells flops gates macros area_um2]
set totals {cells 0 flops 0 gates 0 macros 0 area 0.0}
foreach module [lsort [dict keys $modules]] {
    set name [string trimleft $module \\]
    set row {cells 0 flops 0 gates 0 macros 0 area 0.0}
    dict for {type count} [dict get $modules $module num_cells_by_type] {
        set type [string trimleft $type \\]
        if {[string match pdsc* $type]} {
            continue
        }
        if {[dict exists $macro_area $type]} {
            dict incr row macros $count
            continue
        }
        dict incr row cells $count
        if {[string match DFF* $type] || [string match SDF* $type]} {
            dict incr row flops $count
        }
        if {[string match ICG* $type]} {
            dict incr row gates $count
        }
    }

    # leave out the macros and, at the top, the units below it
    set area [dict get $modules $module area]
    if {$name eq $top} {
        foreach other [dict keys $modules] {
            if {$other ne $module} {
                set area [expr {$area - [dict get $modules $other area]}]
            }
        }
        set instance "(top)"
    } else {
        dict for {type count} [dict get $modules $module num_cells_by_type] {
            set type [string trimleft $type \\]
            if {[dict exists $macro_area $type]} {
                set area [expr {$area - $count * [dict get $macro_area $type]}]
            }
        }
        set instance [lindex [split $name \$] 1]
        regsub "^$top\\." $instance {} instance
    }
    dict set row area $area
    puts $report [format "%-20s %8d %8d %8d %7d %10.1f" $instance {*}[dict values $row]]
    foreach key [dict keys $row] {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
    }
}
puts $report [format "%-20s %8d %8d %8d %7d %10.1f" total {*}[dict values $totals]]
close $report
dict with totals {
    puts "synth: $cells cells ($flops flops, $gates clock gates), $macros macros, [format %.1f $area] um2 of standard cells"
}

# report the threshold flavours
set flavours {LVT 0 RVT 0 SLVT 0}
dict for {module data} $modules {
    dict for {type count} [dict get $data num_cells_by_type] {
        if {[regexp {_75t_(L|R|SL)$} $type -> tag]} {
            dict incr flavours [dict get {L LVT R RVT SL SLVT} $tag] $count
        }
    }
}
set line "synth: [dict get $totals cells] cells"
dict for {flavour count} $flavours {
    append line [format ", %s %.1f%%" $flavour [expr {100.0 * $count / max(1, [dict get $totals cells])}]]
}
puts $line
set channel [open $out/reports/synth_units.txt a]
puts $channel $line
close $channel

write_verilog -noexpr -nohex -nodec -noattr $out/synth.v
