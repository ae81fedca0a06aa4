# Layout picture of a stage

source flow/lib/flow.tcl
set stage $::env(FLOW_PICTURE_STAGE)
read_db $flow(build)/$stage.odb

# list each cell's box in microns with its instance and master names
set block_db [ord::get_db_block]
set micron [$block_db getDbUnitsPerMicron]
set channel [open $flow(build)/${stage}_boxes.txt w]
set die [$block_db getDieArea]
puts $channel "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"
foreach inst [$block_db getInsts] {
    set box [$inst getBBox]
    puts $channel "[$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
close $channel
flow_log "picture: wrote $flow(build)/${stage}_boxes.txt"
