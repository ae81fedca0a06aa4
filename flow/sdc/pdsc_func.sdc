# Pohang-DSC functional mode

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
# Source the file again after clock tree synthesis with ::clock_tree_built
# set to 1, so that clocks are propagated and port delays follow the tree.

# core clock
create_clock -name clk -period 1000 [get_ports clk]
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

# Hold scan shift off, because functional mode never shifts and the reset
# synchronisers are bypassed only in test mode.
set_case_analysis 0 [get_ports scan_en]
# Select the synchronised resets and the functional clock gate enables.
set_case_analysis 0 [get_ports scan_mode]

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

# A-scan input
set ascan_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 400 $ascan_in
set_input_delay {*}$core_clock -min 0 $ascan_in
set_output_delay {*}$core_clock -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# pixel output
set pixel_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 500 $pixel_out
set_output_delay {*}$core_clock -min 0 $pixel_out
set_input_delay {*}$core_clock -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# configuration ring
set ring_in [get_ports {ring_di ring_en ring_upd}]
set_input_delay {*}$ring_clock -max 4500 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_do]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_do]

# scan ports, idle in this mode
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
# The last chain ends on the ring-clock flops.
set_output_delay {*}$ring_clock -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# The core reset is asynchronous at the pin and reaches only the first stage
# of its synchroniser, so bound the wire to one core period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]

# The ring reset is asynchronous at the pin and reaches only the first stages
# of its synchronisers, one on rclk and one on clk, so bound the wire to one
# core period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rrst_n]
# Hold does not apply to an asynchronous pin.
set_false_path -hold -from [get_ports rrst_n]

# The ring shadow and its request cross to the core, where the request passes
# a two-flop synchroniser before the holding register loads the stable shadow.
# Bound every such wire to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]

# The status word, the acknowledge and the pull request cross to the ring in
# the same way, behind the ring's own synchronisers. Bound them alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
