# Routed repair of a level of releases 2.0 and 2.1, then its clock feeds and trunks under the trunk rule again
#
# The repairs of the routed layout route the nets that they touch again, and their neighbours with them. The
# router narrowed the feed of u_chan3 there anew in the first 2.0 builds (four patches at minimum width after
# the shift-mode repair), so the feeds are routed again under the rule on the last routed stage, and narrowed
# trunks are widened as after detailed routing.

source flow/eco.tcl
source flow/grade_150mhz/trunk_widen.tcl

# Setup on extracted wires
# The top's long wires across the L (sweep_start into u_chan0, the decoded outputs of u_chan0 to the east edge)
# lose up to 0.15 ns more between the flow's extraction and the sign-off's slow corner, which scales their
# capacitance by 1.12: -0.053 ns in the hand-off timing of the first 2.0 build with trunks under the rule, for
# +0.097 ns in the flow's own. Where the level's settings give ECO_SETUP_MARGIN, setup is repaired on the
# routed layout to that margin, and hold kept to ECO_HOLD_MARGIN.
if {[info exists ECO_SETUP_MARGIN]} {
    repair_routed_setup $ECO_SETUP_MARGIN $ECO_HOLD_MARGIN $RCX_RULES

    # The setup repair sizes cells down where it can, and in the first 2.1 build it left six pins of the adder
    # tree's inputs (a buf_1 on a 0.55 mm wire from u_chan3's mag_a[16] among them) at up to 0.84 ns on the
    # flow's wires, 0.935 ns at the sign-off's slow corner, whose capacitance is 1.12 times the flow's. The
    # routed repair's margin acts only once a pin is over the limit itself. From release 2.1 on, the limits are
    # repaired again after the setup repair against the data limit of 0.9 ns divided by that scale.
    if {[info exists ::env(LIMITS_AFTER_SETUP)]} {
        set_max_transition [expr {0.9 / 1.12}] [current_design]
        repair_routed_limits $ECO_SLEW_MARGIN $RCX_RULES
    }
}

# A level without that setup repair keeps the routed repair's margin alone, which acts only on pins over the
# limit itself. 2.2's first partition left three pins over 0.9 ns at the sign-off's slow corner, up to 0.933 ns
# (remap9088/A2, beside a scan input of the Hadamard stage's capture[8]). From release 2.2 on, such a level
# repairs the limits again against 0.9 ns / 1.12 as well.
if {[info exists ::env(LIMITS_ROUTED)] && ![info exists ECO_SETUP_MARGIN]} {
    set_max_transition [expr {0.9 / 1.12}] [current_design]
    repair_routed_limits $ECO_SLEW_MARGIN $RCX_RULES
}

lassign [clock_nets] trunk leaf
set feeds [route_feeds_under_rule $leaf $BUILD/reports/eco_feeds_drc.rpt]
widen_trunks $trunk $feeds

# From release 2.1 on, the trunks' patches and spacing as well
if {[info exists ::env(TRUNK_REPAIR)]} {
    source flow/grade_150mhz/trunk_repair.tcl
}
save_stage eco
