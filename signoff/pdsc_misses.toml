# Pohang-DSC known misses: cases that the design fails today

include = "signoff/pdsc.toml"
name = "pdsc-misses"

# The corrected angle is flat across +X, and the frame ends 32 pixels short
# (Pohang-DSC design review, open findings).
[[extra_bench]]
top = "pdsc_tb"
files = ["tb/pdsc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=contrast +case=plateau"]
