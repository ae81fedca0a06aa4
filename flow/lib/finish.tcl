# Finishing stage

# This stage is not built yet. It opens the database of the stage before and
# stops, so that make fails here instead of handing on an unfinished block.
source flow/lib/flow.tcl
flow_open 5_route
source flow/$flow(block)/eco.tcl
error "finish: the stage that writes 6_final.odb is not written yet"
