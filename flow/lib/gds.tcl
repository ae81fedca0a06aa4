# GDS stream-out

# Usage: tclsh flow/lib/gds.tcl BUILD TECH
# The layer technology file names its LEFs relative to the DEF's folder, so
# a copy is written beside the DEF. The SRAM views of the kit have no
# layout, so their cells are allowed to stay empty.
lassign $argv build tech_dir
source $tech_dir/platform.tcl
source flow/pdsc/setup.tcl

set lefs [concat [list $tech(tech_lef)] $tech(cell_lefs)]
foreach macro [dict keys $block(macros)] {
    lappend lefs [dict get $block(macros) $macro lef]
}
set gds_files [lsort [glob $tech(kit)/gds/asap7sc7p5t_28_*_220121a.gds]]

# write the layer technology beside the DEF
puts "gds: writing $build/klayout.lyt"
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $tech(kit)/KLayout/asap7.lyt \
    --output $build/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $build >@ stdout 2>@ stderr

# merge the cells' layout under the routed DEF
puts "gds: streaming $build/6_final.def to $build/6_final.gds"
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$block(top) \
    -rd in_def=$build/6_final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build/6_final.gds]} {
    error "gds: no $build/6_final.gds"
}
puts "gds: wrote $build/6_final.gds, [file size $build/6_final.gds] bytes"
