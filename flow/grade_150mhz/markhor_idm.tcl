# markhor_idm at the 150 MHz speed grade (release 2.0): the settings that stand over the level's own

# Constraints at 6.6666 ns
set SDC_FILE constraints/markhor_idm_150mhz.func.sdc

# Synthesis
set SYNTH_EFFORT high

# Outline and pins of release 1.3's routed top, which the chip's floorplan holds
set FRAME_FILE flow/grade_150mhz/markhor_idm_frame.tcl

# Spare clusters, as at the partition (17,983 routed to 16,842 placed logic instances in the 2.0 build)
set SPARE_LOGIC_GROWTH 1.068
set SPARE_COUNT_TOLERANCE 1

# Clock tree
# The top has no bunch of gated branches, and its trunk cells keep the places that the tree builder gives them.
set TRUNK_CELL_PADDING 0
