# Global placement stage

source flow/lib/flow.tcl
flow_open 2_scan

# Spread the cells, steered by timing unless FLOW_GPL_TIMING is 0. CI
# leaves timing out, which takes most of this stage's time, since it checks
# constraints, supplies and taps here and not slack.
set timing_driven [expr {[info exists ::env(FLOW_GPL_TIMING)] ? $::env(FLOW_GPL_TIMING) : 1}]
global_placement -density $block(place_density) {*}[expr {$timing_driven ? "-timing_driven" : ""}] \
    -pad_left 1 -pad_right 1

# stitch the scan chains by location
source flow/lib/stitch.tcl

# check what CI holds the placement to
flow_check_supplies 3_1_global_place
estimate_parasitics -placement
set clean [flow_check_constraints 3_1_global_place]
flow_report_timing 3_1_global_place
flow_vt_share 3_1_global_place
flow_save 3_1_global_place
if {!$clean} {
    error "global_place: the constraints leave endpoints or clocks open"
}
