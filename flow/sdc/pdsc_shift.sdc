# Pohang-DSC scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
# Both clocks come from the tester at 100 MHz in phase, so paths between
# them are timed as synchronous (a chain that crosses carries a lockup latch).

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable high, because every register shifts in this mode and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, which bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_mode]
# Hold the core reset inactive, because the tester never resets while it shifts.
set_case_analysis 1 [get_ports rst_n]
# Hold the ring reset inactive, because the tester never resets while it shifts.
set_case_analysis 1 [get_ports rrst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# The clocks arrive from the chip's clock tree, which ends in a strong buffer.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk rclk}]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival rclk]

# scan chains
set_input_delay {*}$core_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 2000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
# The last chain ends on the ring-clock flops.
set_output_delay {*}$ring_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# A-scan input, static while shifting
set ascan_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 2000 $ascan_in
set_input_delay {*}$core_clock -min 0 $ascan_in
set_output_delay {*}$core_clock -max 2000 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# pixel output
set pixel_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 2000 $pixel_out
set_output_delay {*}$core_clock -min 0 $pixel_out
set_input_delay {*}$core_clock -max 2000 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# configuration ring
set ring_in [get_ports {ring_di ring_en ring_upd}]
set_input_delay {*}$ring_clock -max 2000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 2000 [get_ports ring_do]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_do]

# ring to core crossings
# No scan path runs from a ring-clock flop into a core flop, and the
# synchronisers and held words that do are deselected while shifting, so
# bound these wires to one shift cycle as functional mode does.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
# The crossing is no scan path, so no hold relation is timed on it.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
