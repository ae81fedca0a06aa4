# Pohang-DSC cases beyond the sign-off's bench

include = "signoff/pdsc.toml"
name = "pdsc-cases"

# The sign-off bench's twelve runs are taken, so the cases of the design
# review's findings R6-1 to R6-4 and R7-2 to R7-4 run here, on the RTL,
# under make test and make signoff, beside the twelve runs of
# signoff/pdsc.toml, which this file includes. short_turn
# draws the pixels past r_N from lines N-1 and N while the slots hold lines
# N-15 to N (R7-2). exact_hold keeps every line that a piece needs after a
# full window's exact judgement (R7-3). held_update commits a ring update
# while a marked A-scan's first beat waits in the holding register, and
# expects that A-scan and its frame to keep the earlier word (R7-4).
[[extra_bench]]
top = "pdsc_tb"
files = ["tb/pdsc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=contrast +case=plateau", "+test=contrast +case=steep_rise",
            "+test=contrast +case=corner_gap", "+test=contrast +case=late_split",
            "+test=contrast +case=ray_gap", "+test=contrast +case=ray_gap_mirror",
            "+test=contrast +case=window_hold",
            "+test=contrast +case=short_turn +progress=20000",
            "+test=contrast +case=exact_hold +progress=50000", "+test=held_update"]
