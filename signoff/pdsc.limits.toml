# Pohang-DSC sign-off limits, from the Pohang-DSC requirements (Size, Targets, Technology set-up)

kind = "block"
kit = "asap7"

# planned instances with one lane; the size check allows 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# A-scan input, front end adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# pixel output, frame-buffer DMA across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_pixel_duty_pct"
min = 90.0

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# die outline at the 53% starting utilization in a 3:2 rectangle, fixed at RTL freeze (271.62 x 182.52 um)
[[goal]]
figure = "die_area_um2"
max = 49577.0
