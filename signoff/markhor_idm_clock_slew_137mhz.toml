# markhor_idm release 2.4 at 137.5 MHz: release 2.3's top, laid out at the 150 MHz speed grade with the mend of
# range profiles cut by a core reset, inside the outline, ports and pins of release 1.3's top, with the 2.4
# partition, judged against the 137.5 MHz limits with the constraints and the bench at 137.5 MHz
include = "signoff/markhor_idm.limits.toml"
design = "designs/markhor_idm_cut_profiles_137mhz.json"
name = "markhor_idm_clock_slew_137mhz"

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

# The synthesis of the 2.4 build, and its routed layout
[files]
synth = "$build/release-2.4/markhor_idm/synth/markhor_idm.v"
def = "$build/release-2.4/markhor_idm/final/markhor_idm.def"
gds = "$build/release-2.4/markhor_idm/final/markhor_idm.gds"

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

# The 2.4 partition, with its own run at 137.5 MHz
[[macro]]
name = "idm_channel"
lef = "$build/release-2.4/idm_channel/views/idm_channel.lef"
gds = "$build/release-2.4/idm_channel/final/idm_channel.gds"
lib = { slow = "$build/release-2.4/idm_channel/views/idm_channel_slow.lib", typical = "$build/release-2.4/idm_channel/views/idm_channel_typ.lib", fast = "$build/release-2.4/idm_channel/views/idm_channel_fast.lib" }
report = "$build/signoff/idm_channel_clock_slew_137mhz/report.json"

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

# The ring reset pin also asserts at once in the core domain and is released through a synchronizer of clk, so
# that the core knows when both resets are low together.
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_ctrl.u_ring_core_sync.stage"]
modes = ["func"]
reason = "ring reset pin into its idm_reset_sync of the core clock"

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

# The top is a drop-in for release 1.3's: the same outline, ports and pins in the same order, so that the
# chip's floorplan does not change (specification, The 150 MHz speed grade, and its sections on releases 2.3 and 2.4).
[frozen]
start = "$build/release-1.3/markhor_idm/final/markhor_idm.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 places and routes the top again from the RTL inside release 1.3's outline, ports and pins, so that the chip's floorplan does not change"

# Faults of release 1.1's lost-block logic and of release 1.3's period_erased logic, each carried onto 2.3's
# sources (tests/faults/release-2.3) and planted there. Each names the run that catches it at 7.2727 ns.
[[fault]]
patch = "tests/faults/release-2.3/lost_w1c_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/release-2.3/lost_block_check.patch"
fails = "bench:run/test=noise_step"

[[fault]]
patch = "tests/faults/release-2.3/lost_run_endless.patch"
fails = "bench:run/test=noise_step"

[[fault]]
patch = "tests/faults/release-2.3/lost_irq_sync.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/release-2.3/lost_irq_mask.patch"
fails = "bench:run/test=decoder"

[[fault]]
patch = "tests/faults/release-2.3/erased_w1c_wins.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/release-2.3/erased_irq_mask.patch"
fails = "bench:run/test=decoder"

[[fault]]
patch = "tests/faults/release-2.3/erased_status_bit.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/release-2.3/erased_sticky.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/release-2.3/erased_ring_reset.patch"
fails = "bench:run/test=core_reset"

# Whether a profile was in progress at the pins cleared by a core reset alone: the rest of a profile cut by the
# reset is then taken as a new profile, as release 2.2 took it, and the run of such a rest must fail.
[[fault]]
patch = "tests/faults/release-2.3/cut_forgotten.patch"
fails = "bench:run/test=cut_by_reset"
