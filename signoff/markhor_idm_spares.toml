# markhor_idm release 1.2: spare cells on release 1.1's routed top, with the partition of release 1.2
include = "signoff/markhor_idm.limits.toml"
design = "designs/markhor_idm_lost_blocks.json"
name = "markhor_idm_spares"

# Build folder of both levels
[vars]
build = "build"

# The layout is built on the kit's own technology and cell LEF. The stock flow platform's copy, which sign-off
# reads by default, lacks their generated via rules (viaTop1Array and viaTop2Array on the supply straps).
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# Release 1.1's synthesis of its patched RTL, and the layout of the spare cells' last stage
[files]
synth = "$build/release-1.1/markhor_idm/synth/markhor_idm.v"
def = "$build/release-1.2/markhor_idm/final/markhor_idm.def"
gds = "$build/release-1.2/markhor_idm/final/markhor_idm.gds"

[[mode]]
name = "func"
sdc = ["constraints/markhor_idm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/markhor_idm.shift.sdc"]

# Port budgets beside the specification's
# The scan pins share the functional cycle evenly with the tester, as the partition's do.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.53]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.53]

# In shift mode the tester drives the chains and both resets at half of the 40 ns cycle less the setup
# uncertainty. The functional ports hold still and keep their functional budgets, of which 2.6 ns is the least.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 19.89]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 19.89]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 19.89]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The 1.2 partition, whose own run is that of its spare-cell configuration
[[macro]]
name = "idm_channel"
lef = "$build/release-1.2/idm_channel/views/idm_channel.lef"
gds = "$build/release-1.2/idm_channel/final/idm_channel.gds"
lib = { slow = "$build/release-1.2/idm_channel/views/idm_channel_slow.lib", typical = "$build/release-1.2/idm_channel/views/idm_channel_typ.lib", fast = "$build/release-1.2/idm_channel/views/idm_channel_fast.lib" }
report = "$build/signoff/idm_channel_spares/report.json"

# Register ring and core, func mode
# The ring and core exchange toggles alone, each through a three-stage idm_sync, and the interrupt status
# crosses as a level through a two-stage one.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle", "u_ring_core.ack_toggle", "u_regfile.irq_status"]
reason = "request and acknowledge toggles and the interrupt status level, each into its own idm_sync chain"

# The ring holds the request from before its toggle until the acknowledge, and the core copies it only on a
# change of the synchronized toggle.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "held request, taken in the core domain on the synchronized request toggle"

# The core holds its answer from the acknowledge until the next request, and the ring sends it only once the
# synchronized acknowledge has come back.
[[crossing]]
scheme = "qualified"
from = ["u_ring_core.resp_rdata", "u_ring_core.resp_error"]
reason = "held answer, sent in the ring domain after the synchronized acknowledge toggle"

# Resets
# Each pin reset asserts at once and is released through a synchronizer of its own clock. Test mode bypasses
# them from the pins, so the entries hold in func mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.stage"]
modes = ["func"]
reason = "core reset pin into its idm_reset_sync"

# The ring reset pin, as the core's.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ctrl.u_ring_sync.stage"]
modes = ["func"]
reason = "ring reset pin into its idm_reset_sync"

# Each domain sees the other's synchronized reset as a level, through a two-stage idm_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_stage_n", "u_reset_ctrl.u_ring_sync.stage[1]"]
modes = ["func"]
reason = "reset state of the other domain into u_core_seen_sync and u_ring_seen_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Release 1.1's routed top is the start, and everything but decap and the new cells stays.
[frozen]
start = "$build/release-1.1/markhor_idm/final/markhor_idm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_c*_flop*"]
reason = "release 1.2 adds spare cells to release 1.1's routed top as a base-layer ECO; the spare flops of every cluster (spare_cCC_flop0 and flop1) are new registers and clock-tree sinks by the check's rule, listed under except: each has its clock, data, reset and scan inputs on tie nets of its cluster and its output open, so no clock net gains a pin and no register of the function changes"

# Targets of the spare cells: 31 clusters of 12 spares and 5 tie cells, with 155 tie nets and 31 tied pins
# a cluster, and the two clock feeds of the partitions routed again under the trunk rule (specification,
# Spare cells)
[[goal]]
figure = "cells_added"
max = 527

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
max = 1118

# Faults of release 1.1's lost-block logic, each planted in the patched RTL of the build
[[fault]]
patch = "tests/faults/lost_w1c_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/lost_block_check.patch"
fails = "bench:run/test=noise_step"

[[fault]]
patch = "tests/faults/lost_run_endless.patch"
fails = "bench:run/test=noise_step"

[[fault]]
patch = "tests/faults/lost_irq_sync.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/lost_irq_mask.patch"
fails = "bench:run/test=registers"
