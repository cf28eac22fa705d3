# idm_channel release 1.2: spare cells on release 1.0's routed partition
include = "signoff/idm_channel.limits.toml"
design = "designs/idm_channel.json"
name = "idm_channel_spares"

# Release 1.0's synthesis, and the layout of the spare cells' last stage
[files]
synth = "build/idm_channel/synth/idm_channel.v"
def = "build/release-1.2/idm_channel/final/idm_channel.def"
gds = "build/release-1.2/idm_channel/final/idm_channel.gds"

# The layout is built on the kit's own technology and cell LEF. The stock flow platform's copy, which sign-off
# reads by default, lacks their generated via rules (viaTop1Array and viaTop2Array on the supply straps).
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/idm_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idm_channel.shift.sdc"]

# Port budgets of release 1.0
# Every input is registered at the pin and every output leaves a flop, so the partition and the top share the
# cycle evenly, each side taking half of the period less the setup uncertainty.
[[timing.port]]
name = "dec*"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.53]
output_ns = [0.0, 3.53]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 19.89]
output_ns = [0.0, 19.89]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's scheduler SRAM, for the top's testbench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# The partition keeps test_mode in its port list, as the top's scan ports do, but its resets come already
# bypassed from the top in test mode, so nothing inside reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top bypasses the reset synchronizers in test mode; the partition's port only completes its test port list"

# Release 1.0's routed partition is the start, and everything but decap and the new cells stays.
[frozen]
start = "build/idm_channel/final/idm_channel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_c*_flop*"]
reason = "release 1.2 adds spare cells to release 1.0's routed partition as a base-layer ECO; the spare flops of every cluster (spare_cCC_flop0 and flop1) are new registers and clock-tree sinks by the check's rule, listed under except: each has its clock, data, reset and scan inputs on tie nets of its cluster and its output open, so no clock net gains a pin and no register of the function changes"

# Targets of the spare cells: 28 clusters of 12 spares and 5 tie cells, with 140 tie nets and 31 tied pins
# a cluster (specification, Spare cells)
[[goal]]
figure = "cells_added"
max = 476

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1008
