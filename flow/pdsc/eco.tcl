# Pohang-DSC ECO settings

# The ECO round repairs against the extraction of the routed block and then
# routes every net again, which moves the figures it repaired. On the block
# of 843fe13 a repair to +6.4 ps of setup slack came out of the new route at
# -7.6 ps, so setup keeps that much margin (runs/eco_reroute.rst). A slew
# margin of 30% buffered 141 nets that met the limit, with hold cells as
# repeaters, and the block lost 158 ps of setup (runs/release_third.rst), so
# slew and capacitance keep 10% (percent of the limit).
set eco(setup_margin) 20
set eco(hold_margin) 10
set eco(macro_hold_margin) 30
set eco(slew_margin) 10
set eco(cap_margin) 10

# The touch-up after the round acts on register clock pins over 55 ps of
# slew at the slow corner, which read 67.6 ps at typical against sign-off's
# 60 (u_comp/cw_data[42] on the block of 1bf43fa, 70.5 ps slow), and on
# chain ends more than 35 ps from the mean arrival, against sign-off's 50.
# An endpoint that hold repair leaves gets one delay cell when it keeps
# 50 ps of setup slack.
set eco(clock_slew) 55
set eco(port_skew) 35
set eco(pad_cell) HB1xp67_ASAP7_75t_R
set eco(pad_setup) 50
