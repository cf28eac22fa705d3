# markhor_idm at the 150 MHz speed grade (release 2.0): the settings that stand over the level's own

# Constraints at 6.6666 ns
set SDC_FILE constraints/markhor_idm_150mhz.func.sdc

# Synthesis
set SYNTH_EFFORT high

# Outline and pins of release 1.3's routed top, which the chip's floorplan holds
set FRAME_FILE flow/grade_150mhz/markhor_idm_frame.tcl

# Spare clusters, as at the partition
set SPARE_LOGIC_GROWTH 1.122
