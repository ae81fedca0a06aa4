# Pohang-DSC ECO settings

# An ECO round reads the sign-off parasitics of each corner, repairs against
# the routing margins and reroutes only the nets that it touched.
set eco(corners) $block(corners)
set eco(setup_margin) [dict get $block(margin,route) setup]
set eco(hold_margin) [dict get $block(margin,route) hold]
