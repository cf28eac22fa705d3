# markhor_idm at the 150 MHz speed grade (release 2.0): the settings that stand over the level's own

# Constraints at 6.6666 ns
set SDC_FILE constraints/markhor_idm_150mhz.func.sdc

# Synthesis
set SYNTH_EFFORT high

# Outline and pins of release 1.3's routed top, which the chip's floorplan holds
set FRAME_FILE flow/grade_150mhz/markhor_idm_frame.tcl

# Spare clusters, as at the partition (18,680 routed to 16,547 placed logic instances in the 2.0 build)
set SPARE_LOGIC_GROWTH 1.129
set SPARE_COUNT_TOLERANCE 1

# Clock tree
# The top has no bunch of gated branches, and its trunk cells keep the places that the tree builder gives them.
set TRUNK_CELL_PADDING 0

# Routed repair
# Setup margin on the flow's nominal extraction, for the sign-off's capacitance at the slow corner. The wires
# from the top's period control and decoded-output slices to the partitions' pins run up to 3 mm through
# chains of buf_2, and their paths lost 0.42 ns from the nominal extraction (+0.204 ns) to its capacitance
# scaled by 1.12 (-0.213 ns) in the 2.0 build with a margin of 0.2 ns.
set ECO_SETUP_MARGIN 0.5

# Wire values with the technology LEF's cut resistances (see the file)
set SET_RC_TCL flow/grade_150mhz/rc.tcl
