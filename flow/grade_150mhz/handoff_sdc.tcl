# Constraints of one mode on a routed level of a release of the grade, written out as the timer holds them.
# FUNC_SDC_FILE names other functional constraints than the grade's (those of the 137.5 MHz clock), and
# HANDOFF_VIEWS_DIR another folder for the file.

source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
if {[info exists ::env(FUNC_SDC_FILE)]} {
    set SDC_FILE $::env(FUNC_SDC_FILE)
}
set views_dir [expr {[info exists ::env(HANDOFF_VIEWS_DIR)] ? $::env(HANDOFF_VIEWS_DIR) : "$BUILD/views"}]

read_views slow
read_db $BUILD/final/$DESIGN_NAME.odb
source $SET_RC_TCL
# The functional mode takes the grade's constraints.
read_sdc [expr {$mode eq "func" ? $SDC_FILE : "constraints/$DESIGN_NAME.$mode.sdc"}]
read_spef $BUILD/final/$DESIGN_NAME.spef

file mkdir $views_dir
write_sdc -no_timestamp $views_dir/$DESIGN_NAME.$mode.sdc
