# Routing stage

# This stage is not built yet. It opens the database of the stage before and
# stops, so that make fails here instead of handing on an unfinished block.
source flow/lib/flow.tcl
flow_open 4_cts
error "route: the stage that writes 5_route.odb is not written yet"
