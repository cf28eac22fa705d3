# Constraints of one mode on the routed level, written out as the timer holds them, for the level above

source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)

read_views slow
read_db $BUILD/final/$DESIGN_NAME.odb
source $SET_RC_TCL
read_sdc constraints/$DESIGN_NAME.$mode.sdc
read_spef $BUILD/final/$DESIGN_NAME.spef

file mkdir $BUILD/views
write_sdc -no_timestamp $BUILD/views/$DESIGN_NAME.$mode.sdc
