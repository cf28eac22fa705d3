# idm_channel: trial of a metal-only change with the spares of release 1.2
include = "signoff/idm_channel.limits.toml"
design = "designs/idm_channel.json"
name = "idm_channel_metal_trial"

# Release 1.0's synthesis, and the layout of the trial
[files]
synth = "build/idm_channel/synth/idm_channel.v"
def = "build/release-1.2/idm_channel/trial/trial.def"

# The kit's own technology and cell LEF, as in release 1.2's configuration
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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Release 1.2's routed partition is the start. Only wires and vias from Via1 to Via4 and from Metal2 to Metal5
# may change, and the cells and the supply layers stay.
# Metal1 is not held here because the check counts a via under both of its layers, so every new Via1 would fail
# it. The cells' Metal1 is held by base_layers, and the trial stage fails on any Metal1 wire or Via1 landing
# outside a pin.
[frozen]
start = "build/release-1.2/idm_channel/final/idm_channel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change wires spares of release 1.2 into the logic with the base layers as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
