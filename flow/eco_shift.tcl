# Hold of scan shift on the routed layout

source flow/common.tcl
set ::clock_tree_built 1
read_views {slow fast}
read_db $BUILD/detail_route.odb
source $SET_RC_TCL
read_sdc constraints/$DESIGN_NAME.shift.sdc
set_dont_use $DONT_USE_CELLS

# The earlier stages time the functional mode, where the reset pins have no hold check. In shift the reset
# synchronizers are bypassed and the pins' removal at their flops is timed against clk, which only sign-off
# saw (0.037 ns at the top's synchronizer, -0.003 ns in flat timing). Hold is repaired once more here with the
# shift mode's constraints; the limits stage that follows times the functional mode again.
repair_routed_hold $ECO_HOLD_MARGIN $RCX_RULES

save_stage eco_shift
