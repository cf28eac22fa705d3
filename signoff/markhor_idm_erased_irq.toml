# markhor_idm release 1.3: the erased-period interrupt, a metal-only change on release 1.2's routed top, with the
# partition of release 1.2
include = "signoff/markhor_idm.limits.toml"
design = "designs/markhor_idm_erased_irq.json"
name = "markhor_idm_erased_irq"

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

# The synthesis of the 1.3 RTL, and the layout of the change's last stage
[files]
synth = "$build/release-1.3/markhor_idm/synth/markhor_idm.v"
def = "$build/release-1.3/markhor_idm/final/markhor_idm.def"
gds = "$build/release-1.3/markhor_idm/final/markhor_idm.gds"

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

# Release 1.2's routed top is the start. Every cell and the masks from Via4 up stay.
[frozen]
start = "$build/release-1.2/markhor_idm/final/markhor_idm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_c11_flop0", "spare_c11_flop1"]
reason = "release 1.3 wires spares of release 1.2's top into the register file with every cell and the masks from Via4 up as released; Metal1 is held by base_layers and the change's own Via1 check, since this check counts a via under both of its layers; the two spare flops that become STATUS bit 6 and IRQ_MASK bit 6 join existing leaf nets of clk and are new clock-tree sinks, listed under except"

# Targets of the change: no cell added, removed, moved or resized, and at most the 38 nets that the netlist
# edit touches and the one net released for the router (specification, Release 1.3)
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

[[goal]]
figure = "nets_rerouted"
max = 39

# Faults of release 1.3's period_erased logic, each planted in the patched RTL of the build
[[fault]]
patch = "tests/faults/erased_w1c_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/erased_irq_mask.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/erased_status_bit.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/erased_sticky.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/erased_ring_reset.patch"
fails = "bench:run/test=registers"
