# Pohang-DSC known misses and cases beyond the sign-off's bench

include = "signoff/pdsc.toml"
name = "pdsc-misses"

# The corrected angle is flat across +X, where the old start rule ended the
# frame 32 pixels short (Pohang-DSC design review, R6-1). It runs here
# because the sign-off's twelve bench runs are taken.
[[extra_bench]]
top = "pdsc_tb"
files = ["tb/pdsc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=contrast +case=plateau"]
