# markhor_idm settings, by stage

# Design
set DESIGN_NAME markhor_idm
set SDC_FILE constraints/markhor_idm.func.sdc
set MACROS {RM_IHPSG13_1P_256x32_c2_bm_bist}
set BLOCKS {idm_channel}
set PARTITION idm_channel
set PARTITION_INSTANCES {u_chan0 u_chan1 u_chan2 u_chan3}
set SCHEDULER_SRAM RM_IHPSG13_1P_256x32_c2_bm_bist

# Floorplan
# Utilization counts the top's cells with every flop at its scan size, the scheduler SRAM and the footprints
# of the four partitions, over the L's core area.
set CORE_UTILIZATION 54
set OUTLINE_ASPECT 2.0
set NOTCH_WIDTH_SHARE 0.35
set NOTCH_HEIGHT_SHARE 0.40
set CORE_MARGIN_X 4.8
set CORE_MARGIN_Y 3.78
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# The strip between partition 3 and the notch carries every wire to the east region, so the outline is
# refused below this height.
set STRIP_MIN_HEIGHT 40

# All partition pins but the decoded output lie in this span at the west of its north edge.
set PARTITION_PIN_SPAN 280

# Macros
# Narrow channels keep partition 3's pin span west of the notch; the channel between partitions 2 and 3
# still takes the 21 ring wires on Metal2 and Metal4.
set PARTITION_CHANNEL 16
set PARTITION_HALO 4
set SRAM_HALO 10

# Keep-out over the north end of the ring's channel: margin beside the channel and height above the row, in um
set RING_MOUTH_KEEPOUT {20 30}

# The scheduler SRAM stands this far west of the notch and above the strip's mouth. The decoded outputs of
# three partitions pass under it to the strip, and at 60 um their corridor overflowed at the SRAM's west
# edge (route-04).
set SRAM_NOTCH_CLEARANCE 120

# Pins
set IO_PLACER_V Metal2
set IO_PLACER_H Metal3
set PIN_CORNER_CLEARANCE 20
set PIN_STREET_CLEARANCE 30

# Power grid
# The TopMetal1 pitch is the whole fraction of the partition pitch nearest to PDN_TM1_PITCH.
set PDN_RAIL_WIDTH 0.44
set PDN_TM1_WIDTH 2.2
set PDN_TM1_PITCH 75.6
set PDN_TM2_WIDTH 8.0
set PDN_TM2_PITCH 75.6
set SUPPLY_PIN_LAYER TopMetal2

# Placement
set PLACE_DENSITY 0.45
set TIE_SEPARATION 5
set TIE_SHARE_DISTANCE 40
set TIE_MAX_FANOUT 8

# Scan
# Chains 0 to 15 run through the partitions and are wired in the RTL. The top stitches its core flops into
# chains 16 and 17 and the ring domain's into chain 18, and no chain may end on a synchronizer's first stage.
set SCAN_CHAINS {clk {16 17} ring_clk {18}}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_BAND_ROWS 8
set SCAN_SYNC_FIRST_STAGE {*stage\[0\]*}

# Repair
# The long wires across the L move by up to half a nanosecond between global routing and the extracted layout
# on the partitions' views (dec_ready of partition 0, from the east edge, went from +0.58 to +0.06 ns between
# two runs of route-05), so setup is repaired to a margin.
set SETUP_SLACK_MARGIN 0.2

# Repair estimates wires without their coupling. On the long nets from the west-edge input buffers to their
# hold buffers the extracted capacitance came out 1.7 times the estimate (0.152 against 0.09 pF) and the slew
# 0.97 ns against the 0.9 ns limit (route-05), so repair keeps 40% of the limit back.
set SLEW_MARGIN 40

# That repair took the delay out of the sample inputs' hold buffers (-0.054 ns at smp1_q[6], route-05), so hold
# is repaired again after it at global routing.
set HOLD_AFTER_SLEW_REPAIR 1

# On the routed layout, nets whose extracted slew comes within 20% of the limit are repaired once more.
set ECO_SLEW_MARGIN 20
set ECO_HOLD_MARGIN 0.04

# Clock tree
# The library's fanout limit of 8 binds the clock nets too. The scheduler SRAM's clock is taken from the tree
# SRAM_CLOCK_ADVANCE ahead of the flops' mean arrival, for its read path and the hold of its inputs.
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.15
set SRAM_CLOCK_BUFFER sg13g2_buf_8
set SRAM_CLOCK_PIN A_CLK
set SRAM_CLOCK_ADVANCE 0.5
set HOLD_SLACK_MARGIN 0.1
set CLOCK_PORT_BUFFER sg13g2_buf_16
set CLOCK_PORT_BUFFER_DISTANCE 100

# Routing
# Clock trunks use the two upper signal layers at twice the minimum width and spacing. The via stacks under
# the TopMetal1 straps take horizontal tracks in the corridor under the SRAM, so the horizontal layers keep
# back only 15% of their capacity there as everywhere.
set ROUTING_LAYER_ADJUSTMENT 0.3
set LAYER_ADJUSTMENTS {Metal3 0.15 Metal5 0.15}
set CLOCK_TRUNK_LAYERS Metal4-Metal5
set ANTENNA_RATIO_MARGIN 10
set DETAIL_ROUTE_TIME_LIMIT 5400

# Floorplan check
# Repair adds a little to the top's own cells, which are a twentieth of the area, so the placed utilization
# stays within two points of the target.
set CHECK_UTILIZATION_TOLERANCE 2.0
set CHECK_CHANNEL_MAX 30
set CHECK_KEEPOUTS [list $PARTITION $PARTITION_HALO $SCHEDULER_SRAM $SRAM_HALO]
set CHECK_PIN_EDGES {
    west {smp* rp*}
    east {dec*}
    notch {period_strobe period_number* slot_valid slot_index*}
    south {ring_*}
    north {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set CHECK_SCAN_CHAINS 19
set CHECK_STRIP_MAX_SHARE 0.70
