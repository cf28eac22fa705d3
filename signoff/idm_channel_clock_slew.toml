# idm_channel release 2.4: release 2.3's partition, whose RTL is release 2.2's, laid out again at the 150 MHz
# speed grade inside the outline and pins of release 1.2's partition, with a repeater on its SRAM clock tap
include = "signoff/idm_channel_150mhz.limits.toml"
design = "designs/idm_channel_cut_profiles.json"
name = "idm_channel_clock_slew"

# Build folder of both levels
[vars]
build = "build"

# The synthesis of the 2.4 build, and its routed layout
[files]
synth = "$build/release-2.4/idm_channel/synth/idm_channel.v"
def = "$build/release-2.4/idm_channel/final/idm_channel.def"
gds = "$build/release-2.4/idm_channel/final/idm_channel.gds"

# The layout is built on the kit's own technology and cell LEF. The stock flow platform's copy, which sign-off
# reads by default, lacks their generated via rules (viaTop1Array and viaTop2Array on the supply straps).
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/idm_channel_150mhz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idm_channel.shift.sdc"]

# Port budgets
# Every input is registered at the pin and every output leaves a flop, so the partition and the top share the
# cycle evenly, each side taking half of the period less the setup uncertainty: (6.6666 - 0.22) / 2 = 3.22 ns.
[[timing.port]]
name = "dec*"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.22]
output_ns = [0.0, 3.22]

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

# The partition is a drop-in for release 1.2's: the same outline and the same pins in the same order
# (specification, The 150 MHz speed grade, and its section on release 2.4).
[frozen]
start = "$build/release-1.2/idm_channel/final/idm_channel.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 places and routes the partition again from the RTL inside release 1.2's outline and pins, so that the top's floorplan keeps its partitions"

# The top's count of the strobes while a first bin waits taken out: a first bin that waited until its profile was
# more than 15 periods old is judged by its number alone, as release 2.1 judged it, and the run of a repeat that
# waits across a Doppler hold must fail.
[[fault]]
patch = "tests/faults/release-2.3/uncounted_wait.patch"
fails = "bench:run/test=repeat_after_hold"
