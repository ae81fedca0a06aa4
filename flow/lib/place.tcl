# Placement stage

source flow/lib/flow.tcl
flow_open 3_1_global_place

# buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report at the slow corner
estimate_parasitics -placement
flow_check_constraints 3_place
flow_report_timing 3_place
flow_vt_share 3_place
report_design_area
flow_save 3_place
