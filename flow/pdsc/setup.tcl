# Pohang-DSC block settings

set block(top) pdsc
set block(corners) {slow fast}
set block(sdc) {flow/sdc/pdsc_flow.sdc}
# inputs bounded by set_max_delay alone
set block(async_inputs) {rst_n rrst_n scan_en}

# macros, with their typical-only views
set block(macros) [dict create \
    fakeram_256x128 [dict create lef $tech(kit)/lef/fakeram_256x128.lef lib $tech(kit)/lib/NLDM/fakeram_256x128.lib] \
    fakeregfile_128x64 [dict create lef $tech(kit)/lef/fakeregfile_128x64.lef lib $tech(kit)/lib/NLDM/fakeregfile_128x64.lib]]

# Pre-route parasitics, resistance in kohm/um and capacitance in fF/um,
# fitted by make rc-fit to the extraction (SS) of the routed block of
# 843fe13 (runs/correlation_fit.rst). Each layer's values come from a
# least-squares fit of every net's extracted wire resistance and
# capacitance on its routed length per layer, over 22,700 signal nets
# longer than 5 um, with the cut resistances below taken out first. M8 and
# M9 carry only supply straps and take the extraction rules' resistance,
# which the power grid analysis needs.
set block(rc_layers) {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set block(rc,M1) {7.04175e-02 1.0e-10}
set block(rc,M2) {3.086e-02 1.704e-01}
set block(rc,M3) {3.189e-02 1.612e-01}
set block(rc,M4) {1.823e-02 1.813e-01}
set block(rc,M5) {1.900e-02 1.716e-01}
set block(rc,M6) {1.191e-02 1.661e-01}
set block(rc,M7) {1.255e-02 1.987e-01}
set block(rc,M8) {8.44656e-03 1.47030e-01}
set block(rc,M9) {8.89465e-03 1.47030e-01}
# cut resistances of the sign-off extraction
set block(via_resistance) {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02 V6 8.20e-03 V7 8.20e-03 V8 6.30e-03}

# Placement estimates a net by its Steiner length alone, with no vias and no
# detour. Per um of that length, the routed signal nets over 20 um have
# 41.7 ohm (42% of it in cuts, over 1.125 um of route) and 0.192 fF, and
# the clock nets 34.5 ohm and 0.144 fF, against 30.5 ohm and 0.175 fF of the
# mean of M2 to M5 before the fit.
set block(signal_rc) {4.17e-02 1.920e-01}
set block(clock_rc) {3.45e-02 1.437e-01}

# Stage margins in ps, the amount by which a stage's setup slack is expected
# to exceed the extracted one on the finished block (runs/stage_margins.csv).
# They are taken from the clean-checkout run at 62b92b1, the first of the
# lane's per-bank selects (runs/release_seventh.rst). Placement, with ideal
# clocks and the placement estimate, read +38.5 ps against +12.1 ps
# extracted after the ECO round, the clock tree +20.2 ps, and routing, on the
# global-route estimate, +1.1 ps. Only the stage-margin check reads them.
set block(margin,place) {setup 26 hold 0}
set block(margin,cts) {setup 8 hold 0}
set block(margin,route) {setup -11 hold 0}

# Repair targets in ps of the clock tree and routing stages. Routing
# repairs to a small positive setup slack on the global-route estimate,
# which was 14 ps pessimistic in that run. Hold missed by 9.6 ps at FF
# after a routing target of 6 ps in the run of 843fe13 and by 2.7 ps after
# one of 10 ps in the run of d5b854f, both on the write FIFOs' paths into
# bank 0. Routing keeps 10% of slew margin (percent of the limit), because
# the extraction read 9.5% more than the global-route estimate on the worst
# pin of that run.
set block(repair,cts) {setup 20 hold 10}
set block(repair,route) {setup 5 hold 15 slew 10}

# floorplan targets
set block(utilization) 0.53
set block(aspect) 1.5
set block(die_margin) 2.16
set block(macro_halo) {1.08 0.54}
set block(channel) 12.0
set block(tap_distance) 25

# placement
set block(place_density) 0.62

# gate that joins a root clock gate's enable with an inferred gate's
set block(gate_merge_and) AND2x2_ASAP7_75t_L

# scan chains
set block(scan_chains) 8
set block(scan_clocks) {clk rclk}
set block(scan_in) {scan_in[%d]}
set block(scan_out) {scan_out[%d]}
set block(sync_first_stage) {*_sync.meta*}
set block(scan_band) 5.4

# routing
set block(signal_layers) M2-M7
set block(clock_layers) M4-M7
set block(route_adjustment) {M2-M7 0.25}
