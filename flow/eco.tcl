# Repair of the transition and capacitance limits on the routed layout

source flow/common.tcl
set ::clock_tree_built 1
open_stage eco_shift {slow fast}

# Limits on extracted wires
# The router takes some long nets at the top through a crowded band with a layer change every few tracks, and
# their slew is then far above the estimate that repair worked from (load_slew5281 of the top: 0.96 ns on the
# flow's extraction, 1.07 ns at sign-off, for 0.9). Each such net is repaired on the extracted wires, with
# ECO_SLEW_MARGIN percent of the limit kept back, since the sign-off extraction counts the cuts' resistance
# higher. Only the touched nets are routed again, and the log gives the pins over the limits before and after.
repair_routed_limits $ECO_SLEW_MARGIN $RCX_RULES

save_stage eco
