# idm_channel settings, by stage

# Design
set DESIGN_NAME idm_channel
set SDC_FILE constraints/idm_channel.func.sdc
set MACROS {RM_IHPSG13_2P_256x32_c2_bm_bist}

# Floorplan
# Utilization counts the cells with every flop at its scan size, and the four SRAMs. From synthesis to the
# routed layout the cell area grew by 12% in route-03, mostly clock tree and hold buffers.
set CORE_UTILIZATION 52
set CELL_AREA_GROWTH 1.12
set CORE_ASPECT_RATIO 1.5
set CORE_MARGIN 3.36
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# Pins
# All pins are on the north edge. The groups fill its west 280 um from west to east in this order, each in a
# stretch as wide as its share of the pins: the range profiles lead into the west column that runs down to the
# SRAMs, and the sample and seed pins sit over the correlator array. The decoded output has the east third.
set IO_PLACER_V Metal4
set IO_PLACER_H Metal3
set PIN_WEST_SPAN 280
set PIN_WEST_GROUPS {
    {rp_* sts_*}
    {erase_*}
    {clk rst_n test_mode scan_*}
    {smp_* period_* sweep_start}
    {cfg_*}
    {mag_*}
}
set PIN_DECODED_PORTS {dec_*}

# Macros
# Two facing pairs of SRAM strips: the row of period m of a block is in SRAM m, rows 0 and 1 share the
# southern channel and rows 2 and 3 the one above it.
set MACRO_PAIRS {{0 1} {2 3}}
set MACRO_CHANNEL 60
set MACRO_PAIR_GAP 8
set MACRO_SOUTH_MARGIN 0
set MACRO_PLACE_HALO {4 4}

# Power grid
# The Metal5 pitch is shorter than the SRAMs' VDD! pins (47 um) less a strap, so a strap of each supply crosses
# every Metal4 supply pin of a strip in either orientation.
set PDN_RAIL_WIDTH 0.44
set PDN_M5_WIDTH 2.2
set PDN_M5_PITCH 37.8
set PDN_M5_OFFSET 9.45
set PDN_TM1_WIDTH 2.2
set PDN_TM1_PITCH 75.6
set PDN_TM1_OFFSET 18.9
set SUPPLY_PIN_LAYER TopMetal1

# Placement
set PLACE_DENSITY 0.62
set TIE_SEPARATION 5
set TIE_SHARE_DISTANCE 40
set TIE_MAX_FANOUT 8

# Scan
# Chains by clock, each with the indexes of its scan_in and scan_out bits. The flops are taken in bands of
# eight rows, east and west by turns, from north to south, and the run is cut into chains of equal length.
# The wrappers' synchronizers hold their first stage in bit 0 of a register named stage, and no chain may end
# there.
set SCAN_CHAINS {clk {0 1 2 3}}
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_BAND_ROWS 8
set SCAN_SYNC_FIRST_STAGE {*stage\[0\]*}

# Repair
# SLEW_MARGIN is the share of the transition limit, in percent, that repair_design keeps back.
set SETUP_SLACK_MARGIN 0.0
set SLEW_MARGIN 0
set HOLD_AFTER_SLEW_REPAIR 0
set ECO_SLEW_MARGIN 20
set ECO_HOLD_MARGIN 0.04

# Clock tree
# The library's fanout limit of 8 binds the clock nets too, so no sink cluster is larger. The skew bound keeps
# the registers at the pins near the mean arrival that the port budgets count from. The SRAMs' clocks are
# taken from the tree SRAM_CLOCK_ADVANCE ahead of that mean, which gives the read path into the capture flops
# and the hold of the write inputs the same margin. SRAM_TAP_DELAY is the delay of the buffer that joins them
# to the tree, with its wire to the channels: 0.45 ns at the slow corner brought the SRAM clock pins 0.49 ns
# ahead of the flops' mean on the routed partition. Hold repair keeps HOLD_SLACK_MARGIN on the placement's wire
# estimates; routing took up to 0.055 ns of that from the range-profile inputs into the slice.
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.15
set SRAM_CLOCK_BUFFER sg13g2_buf_8
set SRAM_CLOCK_ADVANCE 0.5
set SRAM_TAP_DELAY 0.45
set HOLD_SLACK_MARGIN 0.14

# Routing
# The tracks are those of the floorplan, and 30% of each layer's capacity is kept back for the detailed
# router. Clock trunks use the two upper signal layers at twice the minimum width and spacing.
set ROUTING_LAYER_ADJUSTMENT 0.3
set CLOCK_TRUNK_LAYERS Metal4-Metal5
set ANTENNA_RATIO_MARGIN 10
set DETAIL_ROUTE_TIME_LIMIT 5400

# Floorplan check
# Repair adds buffers to the placed cells, so the placed utilization may stand two points over the target.
set CHECK_UTILIZATION_TOLERANCE 2.0
set CHECK_KEEPOUTS [list [lindex $MACROS 0] [lindex $MACRO_PLACE_HALO 0]]
set CHECK_SCAN_CHAINS 4
