# Constraints of one mode on a routed level of release 2.0, written out as the timer holds them

source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)

read_views slow
read_db $BUILD/final/$DESIGN_NAME.odb
source $SET_RC_TCL
# The functional mode takes the grade's constraints.
read_sdc [expr {$mode eq "func" ? $SDC_FILE : "constraints/$DESIGN_NAME.$mode.sdc"}]
read_spef $BUILD/final/$DESIGN_NAME.spef

file mkdir $BUILD/views
write_sdc -no_timestamp $BUILD/views/$DESIGN_NAME.$mode.sdc
