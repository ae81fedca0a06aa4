# Pohang-DSC clock tree settings

# The root clock gates of u_clkrst are the first level of the tree, so the
# tree below them is built to 320 ps of insertion, within the 350 ps target
# with room for the gate level's spread, and to 80 ps of skew.
set clock(insertion_target) 320
set clock(skew_target) 80

# The platform's clock buffers in their SLVT flavour, a strong root, and
# wire estimated on M5. With LVT buffers the tree reached 388 ps over the
# flops against 350. Buffers below a closed clock gate leak but do not
# switch in idle.
set clock(buffers) [lmap name $tech(cts_buffers) {regsub {_L$} $name _SL}]
set clock(root_buffer) [regsub {_L$} [lindex $tech(cts_root) 0] _SL]
set clock(wire_layer) M5

# The 16 macro clock pins are taken off the tree before it is built and hung
# on the register tree after it, so that the tool does not give the macros a
# tree of their own with a different latency.
set clock(macro_pins) {clk rclk wclk}
set clock(macro_pin_count) 16

# Build the tree without a non-default rule, because repair_timing after the
# tree can stop on one (ODB-0445).
set clock(ndr) none

# Registers that one clock gate may clock. Larger gates are cloned, so that
# the tree after each gate stays at two levels or so.
set clock(gate_sinks) 48
