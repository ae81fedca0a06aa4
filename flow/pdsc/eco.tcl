# Pohang-DSC ECO settings

# The ECO round repairs against extracted parasitics, the same that the
# sign-off reads, so its margins only cover the reroute of what it touched.
set eco(setup_margin) 5
set eco(hold_margin) 5
