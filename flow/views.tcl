# Views of the partition for the level above, from one stage in one corner: the timing model of that corner
# and, with the slow one, the LEF abstract

source flow/common.tcl
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

# A driving cell on the clock port would count into every arc of the timing model, so the constraints are
# read here without their driving cells. A routed stage is timed on its tree and its extracted wires.
if {$stage ne "detail_place"} {
    set ::clock_tree_built 1
}
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} {}
open_stage $stage $corner
rename set_driving_cell {}
rename ::views_set_driving_cell set_driving_cell

if {$stage eq "detail_place"} {
    estimate_parasitics -placement
} else {
    read_spef $BUILD/final/$DESIGN_NAME.spef
}
file mkdir $BUILD/views
write_timing_model -library_name ${DESIGN_NAME}_$corner $BUILD/views/${DESIGN_NAME}_$corner.lib

# Every layer in use is blocked over the whole partition, so the top's router never runs over it below the
# top's own layers.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $BUILD/views/$DESIGN_NAME.lef
}
