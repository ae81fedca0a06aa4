# Pohang-DSC known misses and cases beyond the sign-off's bench

include = "signoff/pdsc.toml"
name = "pdsc-misses"

# The corrected angle is flat across +X, where the old start rule ended the
# frame 32 pixels short (Pohang-DSC design review, R6-1). The cases of R6-2,
# R6-3 and R6-4 follow it. They run here because the sign-off's twelve bench
# runs are taken.
[[extra_bench]]
top = "pdsc_tb"
files = ["tb/pdsc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=contrast +case=plateau", "+test=contrast +case=steep_rise",
            "+test=contrast +case=corner_gap", "+test=contrast +case=late_split",
            "+test=contrast +case=ray_gap", "+test=contrast +case=ray_gap_mirror",
            "+test=contrast +case=window_hold"]
