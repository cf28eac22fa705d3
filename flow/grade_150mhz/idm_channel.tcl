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
# is scaled by SPARE_LOGIC_GROWTH, the ratio of the routed level's logic instances to the placed level's.
set SPARE_LOGIC_GROWTH 1.158
