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
set eco(slew_margin) 10
set eco(cap_margin) 10
