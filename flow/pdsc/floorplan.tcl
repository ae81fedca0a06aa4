# Pohang-DSC floorplan

set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set m4_pitch 0.048

# sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# find the macros by master and instance path
set rf_master fakeregfile_128x64
set ram_master fakeram_256x128
foreach index {0 1 2 3} {
    set rf($index) [fp_find_macro $rf_master "u_comp*u_rf$index*u_macro"]
    set ps($index) [fp_find_macro $ram_master "u_rot*u_ps$index*u_macro"]
    set lm($index) [fp_find_macro $ram_master "u_lmem*u_bank$index*u_macro"]
}
set rf_width [expr {double([[$rf(0) getMaster] getWidth]) / $dbu}]
set rf_height [expr {double([[$rf(0) getMaster] getHeight]) / $dbu}]
set ram_width [expr {double([[$ps(0) getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[$ps(0) getMaster] getHeight]) / $dbu}]
set channel $block(channel)

# Size the core from the starting utilization in a 3:2 outline. The row
# count is kept at 4 modulo 8, which puts the top edge 0.024 um off the M4
# grid, so that the pins of the north banks, mirrored about the x axis, sit
# on M4 tracks while the banks stay flush with the edge.
set core_area [expr {($cell_area + $macro_area) / $block(utilization)}]
set rows [expr {round(sqrt($core_area / $block(aspect)) / $row_height)}]
set rows [expr {$rows - ($rows - 4) % 8}]
if {abs(($rows + 8) * $row_height - sqrt($core_area / $block(aspect))) < abs($rows * $row_height - sqrt($core_area / $block(aspect)))} {
    incr rows 8
}
set core_height [expr {$rows * $row_height}]
set core_width [fp_snap [expr {$core_height * $block(aspect)}] $site_width 0.0]

# Widen the core if the macro rows do not fit their halves, so that a
# larger synthesis never overlaps macros, and say so.
set west_needed [expr {$rf_width + 3 * $channel + 4 * $ram_width}]
set east_needed [expr {2 * $channel + 4 * $ram_width + 2 * $channel}]
set half_needed [expr {max($west_needed, $east_needed) + 1.0}]
if {$core_width / 2 < $half_needed} {
    set core_width [fp_snap [expr {2 * $half_needed}] $site_width 0.0 up]
    flow_log "floorplan: core widened to $core_width um for the macro rows"
}
flow_log [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set area_file [open $flow(reports)/1_floorplan_area.txt w]
puts $area_file [list cell_area $cell_area macro_area $macro_area core_width $core_width core_height $core_height]
close $area_file

set margin $block(die_margin)
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set x_mid [fp_snap [expr {($x0 + $x1) / 2}] $site_width $x0]
initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $tech(tracks)

# Register files form a column on the west edge, mirrored so that their
# pins face east into the compounding logic. RF2 and RF3 stack from the
# south edge, RF0 and RF1 hang from the north edge, and the gap between the
# pairs takes the A-scan input pins.
fp_place_macro $rf(3) $x0 $y0 MY
fp_place_macro $rf(2) $x0 [expr {$y0 + $rf_height}] MY
set rf_top [fp_snap [expr {$y1 - $rf_height}] $m4_pitch]
fp_place_macro $rf(0) $x0 $rf_top MY
fp_place_macro $rf(1) $x0 [expr {$rf_top - $rf_height}] MY
set input_low [expr {$y0 + 2 * $rf_height}]
set input_high [expr {$rf_top - $rf_height}]

# The profile store sits on the south edge of the west half, one channel
# east of the register files, in two pairs whose pin edges face a common
# channel. The pairs stand back to back.
set x [fp_snap [expr {$x0 + $rf_width + $channel}] $site_width $x0 up]
fp_place_macro $ps(0) $x $y0 MY
set ps_channel(0) [list [expr {$x + $ram_width}] [set x [fp_snap [expr {$x + $ram_width + $channel}] $site_width $x0 up]]]
fp_place_macro $ps(1) $x $y0 R0
set x [expr {$x + $ram_width}]
fp_place_macro $ps(2) $x $y0 MY
set ps_channel(1) [list [expr {$x + $ram_width}] [set x [fp_snap [expr {$x + $ram_width + $channel}] $site_width $x0 up]]]
fp_place_macro $ps(3) $x $y0 R0
set ps_east [expr {$x + $ram_width}]

# The line-memory banks hang from the north edge of the east half, mirrored
# about the x axis so that clk, addr_in, ce_in and we_in sit at the channel
# mouth near their lower edge, in two pairs that face a common channel. The
# group is centred in the half, so that the lanes below and the output unit
# on the east edge reach it from both sides.
set group_width [expr {4 * $ram_width + 2 * $channel}]
set x [fp_snap [expr {$x_mid + ($x1 - $x_mid - $group_width) / 2}] $site_width $x0]
set lm_y [expr {$y1 - $ram_height}]
fp_place_macro $lm(0) $x $lm_y R180
set lm_channel(0) [list [expr {$x + $ram_width}] [set x [fp_snap [expr {$x + $ram_width + $channel}] $site_width $x0 up]]]
fp_place_macro $lm(1) $x $lm_y MX
set x [expr {$x + $ram_width}]
fp_place_macro $lm(2) $x $lm_y R180
set lm_channel(1) [list [expr {$x + $ram_width}] [set x [fp_snap [expr {$x + $ram_width + $channel}] $site_width $x0 up]]]
fp_place_macro $lm(3) $x $lm_y MX

# soft blockages in the channels between facing pin edges
foreach index {0 1} {
    lassign $ps_channel($index) left right
    fp_soft_blockage $left $y0 $right [expr {$y0 + $ram_height}]
    lassign $lm_channel($index) left right
    fp_soft_blockage $left $lm_y $right $y1
}

# cut rows around the macros and place taps and end caps
tapcell -distance $block(tap_distance) \
    -tapcell_master [lindex $tech(tap) 0] \
    -endcap_master [lindex $tech(tap) 0] \
    -halo_width_x [lindex $block(macro_halo) 0] \
    -halo_width_y [lindex $block(macro_halo) 1]

# A-scan input on the west edge, in the gap of the register-file column
set ascan [lsort [lmap pin [$db_block getBTerms] {
    expr {[string match s_axis_* [$pin getName]] ? [$pin getName] : [continue]}
}]]
set_io_pin_constraint -pin_names $ascan -region left:[expr {$input_low + 1.0}]-[expr {$input_high - 1.0}]

# pixel output on the east edge
set pixel [lsort [lmap pin [$db_block getBTerms] {
    expr {[string match m_axis_* [$pin getName]] ? [$pin getName] : [continue]}
}]]
set_io_pin_constraint -pin_names $pixel -region right:[expr {$y0 + 4.0}]-[expr {$y1 - 4.0}]

# Put the clocks at the centre of the south edge, under the core's centre.
# They stand 2 um apart, because on neighbouring tracks their M5 access
# wires broke the spacing rule.
set_io_pin_constraint -pin_names clk -region bottom:[expr {$x_mid - 2.0}]-[expr {$x_mid - 1.0}]
set_io_pin_constraint -pin_names rclk -region bottom:[expr {$x_mid + 1.0}]-[expr {$x_mid + 2.0}]

# resets between the profile store and the clocks, ring and scan east of them
set_io_pin_constraint -pin_names {rst_n rrst_n} -region bottom:[expr {$ps_east + 2.0}]-[expr {$x_mid - 3.0}]
set south [lsort [lmap pin [$db_block getBTerms] {
    set name [$pin getName]
    expr {[regexp {^(ring_|scan_)} $name] ? $name : [continue]}
}]]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$x_mid + 3.0}]-[expr {$x1 - 4.0}]
place_pins -hor_layers M4 -ver_layers M5

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9
# for the bumps above. M5 straps stand at half the kit's 5.4 um pitch, which
# took the estimated drop from 2.6% to 1.7%, because most of it lies along
# the thin rails between straps. The via pitches keep V6 and V8 arrays apart
# as the ASAP7 rules want.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro power pins on M4, reached from the M5 straps above them
define_pdn_grid -name macros -macro -cells [list $rf_master $ram_master] \
    -halo [concat $block(macro_halo) $block(macro_halo)] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
