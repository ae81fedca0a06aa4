# Pohang-DSC clock tree settings

# The platform's clock buffers in their SLVT flavour and a strong root. With
# LVT buffers the tree reached 388 ps over the flops against 350. Buffers
# below a closed clock gate leak but do not switch in idle.
set clock(buffers) [lmap name $tech(cts_buffers) {regsub {_L$} $name _SL}]
set clock(root_buffer) [regsub {_L$} [lindex $tech(cts_root) 0] _SL]

# The 16 macro clock pins are taken off the tree before it is built and hung
# on the register tree after it, so that the tool does not give the macros a
# tree of their own with a different latency.
set clock(macro_pins) {clk rclk wclk}
set clock(macro_pin_count) 16

# A macro pin may be clocked this many ps after the registers' mean before
# its buffer is tapped higher up the tree, at most three buffers and never
# past a clock gate.
set clock(macro_late) 15

# A register leaf whose latest clock pin comes clock(register_late) ps
# after the registers' mean is moved up the tree, or its clock gate is, and
# one whose earliest pin comes clock(register_early) ps before it is delayed
# by a buffer. In the run of c1590fc a register's arrival, taken from the
# mean, moved by 4.4 ps (standard deviation, at most 24 ps) between this
# stage's estimate and the routed block, so these bounds leave 25 ps of the
# 80 ps skew to the route.
set clock(register_late) 25
set clock(register_early) 30

# Build the tree without a non-default rule, because repair_timing after the
# tree can stop on one (ODB-0445).
set clock(ndr) none

# Registers that one clock gate may clock. Larger gates are cloned, so that
# the tree after each gate stays at two levels or so.
set clock(gate_sinks) 48

# Registers of one clock gate or clone spread at most this many um. The tree
# builder pads every branch to the latency of its slowest one, and in the run
# of 8894e59 one clone of the rotation unit with 32 registers across 108 um
# set that latency, so 20,000 registers came about 90 ps later than needed.
set clock(gate_span) 50

# Leaf clusters at most 25 um across. At the tool's 50 um, leaves reached
# across a 16.7 um bank and along the profile store, and 169 clock pins read
# over 60 ps of slew at the typical corner after routing.
set clock(leaf_diameter) 25

# Leaf buffers that drive only clock gates, at most this many, take the
# smallest tree buffer.
set clock(gate_leaf_loads) 8

# Leaf buffers further than clock(leaf_offset) um from the middle of their
# loads are moved there, with a repeater on an input wire longer than
# clock(repeater_distance) um. Sign-off holds every clock pin to 60 ps of
# slew at the typical corner, and the tree is built to that at the slow
# corner, where loads further than clock(split_distance) um from a driver
# whose pins miss it get a buffer of their own.
set clock(leaf_offset) 15
set clock(repeater_distance) 40
set clock(slew) 60
set clock(split_distance) 30

# Each chain of the core clock starts and ends on the flop, among its first
# and last clock(port_choice), clocked closest to the registers' mean.
set clock(port_choice) 200
