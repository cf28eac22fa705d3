# Views of the placed partition for the level above: LEF abstract and slow timing model

source flow/common.tcl

# A driving cell on the clock port would count into every arc of the timing model, so the constraints are
# read here without their driving cells.
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} {}
open_stage detail_place
rename set_driving_cell {}
rename ::views_set_driving_cell set_driving_cell

estimate_parasitics -placement
file mkdir $BUILD/views
write_abstract_lef $BUILD/views/$DESIGN_NAME.lef
write_timing_model -library_name ${DESIGN_NAME}_slow $BUILD/views/${DESIGN_NAME}_slow.lib
