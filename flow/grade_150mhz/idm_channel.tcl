# idm_channel at the 150 MHz speed grade (release 2.0): the settings that stand over the level's own

# Constraints at 6.6666 ns
set SDC_FILE constraints/idm_channel_150mhz.func.sdc

# Synthesis
set SYNTH_EFFORT high

# Outline and pins of release 1.2's routed partition, which the top's floorplan of release 1.3 holds
set FRAME_FILE flow/grade_150mhz/idm_channel_frame.tcl

# Spare clusters
# The flow puts them in after detailed placement by the rule of release 1.2, which counts the logic instances
# of the routed level. The clock tree and the repairs after placement add to them, so the count at placement
# is scaled by SPARE_LOGIC_GROWTH, the ratio of the routed level's logic instances to the placed level's
# (16,356 to 14,203 in the 2.0 build).
set SPARE_LOGIC_GROWTH 1.152
# The routed logic moves by a few hundred instances from build to build, about one cluster's share, so the
# floorplan check allows one cluster more or less than the routed count gives.
set SPARE_COUNT_TOLERANCE 1


# Clock tree
# The profile store's clock gates (twelve in 2.0, thirteen in 2.1) bunch the roots of their branches, so every
# trunk cell keeps three sites of room on each side (see the stage's note on trunk cells).
set TRUNK_CELL_PADDING 3

# Routed repair
# Hold at the fast corner came out 0.010 ns at sign-off on scan_in[2] into a scan input of the profile buffer,
# for 0.04 ns kept on the flow's extraction, so the routed hold repair keeps twice that.
set ECO_HOLD_MARGIN 0.08

# Wire values with the technology LEF's cut resistances (see the file)
set SET_RC_TCL flow/grade_150mhz/rc.tcl
