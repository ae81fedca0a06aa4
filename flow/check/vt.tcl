# SLVT share of the instances

source flow/lib/flow.tcl
set stage [expr {[info exists ::env(VT_STAGE)] ? $::env(VT_STAGE) : "3_place"}]
set limit_pct 35.0
read_db $flow(build)/$stage.odb

# count standard cells by flavour, taps, fill and macros aside
set counts {LVT 0 RVT 0 SLVT 0}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} {
    puts "vt: FAIL no standard cells found in $stage"
    exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "vt: %s of %d cells in %s, SLVT %.1f%% (limit %.0f%%)" $counts $total $stage $share $limit_pct]
if {$share > $limit_pct} {
    puts "vt: FAIL"
    exit 1
}
puts "vt: PASS"
