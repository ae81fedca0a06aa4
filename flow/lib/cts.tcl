# Clock tree stage

# This stage is not built yet. It opens the database of the stage before and
# stops, so that make fails here instead of handing on an unfinished block.
source flow/lib/flow.tcl
flow_open 3_place
source flow/$flow(block)/clock.tcl
error "cts: the stage that writes 4_cts.odb is not written yet"
