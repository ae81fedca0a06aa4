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

# Pre-route parasitics per layer, resistance in kohm/um and capacitance in
# fF/um. M2 to M7 start from the kit's correlated values (setRC.tcl). M8 and
# M9 carry only supply straps and take the resistance of the kit's extraction
# rules (rcx_patterns.rules), since setRC.tcl gives them none and the power
# grid analysis stops without it. The correlation of this block against
# extracted parasitics is still to be measured.
set block(rc_layers) {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set block(rc,M1) {7.04175e-02 1.0e-10}
set block(rc,M2) {4.62311e-02 1.84542e-01}
set block(rc,M3) {3.63251e-02 1.53955e-01}
set block(rc,M4) {2.03083e-02 1.89434e-01}
set block(rc,M5) {1.93005e-02 1.71593e-01}
set block(rc,M6) {1.18619e-02 1.76146e-01}
set block(rc,M7) {1.25311e-02 1.47030e-01}
set block(rc,M8) {8.44656e-03 1.47030e-01}
set block(rc,M9) {8.89465e-03 1.47030e-01}
set block(via_resistance) {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02 V6 8.20e-03 V7 8.20e-03 V8 6.30e-03}

# Estimate signal wires as a mix of the lower layers and the clock on M5,
# where the tree will run, instead of the kit's 51 ohm/um for clocks.
set block(signal_rc_layers) {M2 M3 M4 M5}
set block(clock_rc_layer) M5

# Stage margins in ps, the amount by which a stage's setup or hold slack is
# expected to exceed the extracted one. Placement sees ideal clocks, so its
# margin covers the skew that the tree will add (within the 80 ps budget) and
# the detour of routed wires. Clock tree synthesis still lacks routing. After
# detailed routing, setup on this kit came out better than at global route,
# and hold 4 to 6 ps worse than alone, by the notes of the sign-off tool for
# ASAP7. Every value is a starting value until three full runs measure it.
set block(margin,place) {setup 40 hold 0}
set block(margin,cts) {setup 20 hold 10}
set block(margin,route) {setup -20 hold 6}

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
