# Pohang-DSC ECO settings

# The ECO round repairs against the extraction of the routed block and then
# routes every net again, which moves the figures it repaired. On the block
# of 843fe13 a repair to +6.4 ps of setup slack and no slew violation came
# out of the new route at -7.6 ps with 32 pins over the slew limit
# (runs/eco_reroute.rst), so setup and slew keep that much margin. Slew and
# capacitance margins are in percent of the limit.
set eco(setup_margin) 20
set eco(hold_margin) 10
set eco(slew_margin) 30
set eco(cap_margin) 20
