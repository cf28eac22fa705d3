# Pins of the top, by edge

source flow/common.tcl
source flow/outline_top.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign [notch_corner $block] notch_x notch_y
set notch_x [expr {double($notch_x) / $dbu}]
set notch_y [expr {double($notch_y) / $dbu}]
set partitions [instances_of $block $PARTITION]
set sram [instances_of $block $SCHEDULER_SRAM]

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Step of a layer's tracks across its direction, in microns
proc track_step {layer} {
    global block
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        return [microns [lindex [$grid getGridPatternX 0] 2]]
    }
    return [microns [lindex [$grid getGridPatternY 0] 2]]
}
set step_x [track_step $IO_PLACER_V]
set step_y [track_step $IO_PLACER_H]

# Clocks
# clk enters on the north edge above the middle of the partition row, and ring_clk on the south edge at the
# middle of the channel between partitions 2 and 3. Both pins are on the lower trunk layer at the trunk's
# width, so that the trunk reaches them at its own width and without a wire below it.
set trunk_layer [lindex [split $CLOCK_TRUNK_LAYERS -] 0]
set trunk_width [microns [expr {2 * [[[ord::get_db_tech] findLayer $trunk_layer] getWidth]}]]
set clock_pin_size [list $trunk_width 1.0]
set row_west [microns [[[lindex $partitions 0] getBBox] xMin]]
set row_east [microns [[[lindex $partitions end] getBBox] xMax]]
set clock_x [expr {round(($row_west + $row_east) / 2 / $step_x) * $step_x}]
place_pin -pin_name clk -layer $trunk_layer -location [list $clock_x [expr {$die_height - 0.5}]] \
    -pin_size $clock_pin_size

set mouth_west [microns [[[lindex $partitions 2] getBBox] xMax]]
set mouth_east [microns [[[lindex $partitions 3] getBBox] xMin]]
set ring_clock_x [expr {round(($mouth_west + $mouth_east) / 2 / $step_x) * $step_x}]
place_pin -pin_name ring_clk -layer $trunk_layer -location [list $ring_clock_x 0.5] -pin_size $clock_pin_size

# Notch
# The period strobe and the slot command meet the sequencer on the notch's inner vertical edge, just above
# the SRAM, so that none of them runs through the strip. place_pin takes a pin's centre, so each pin is set
# half its length inside the edge, four tracks from the next.
set pin_length 0.72
set y [expr {ceil(([microns [[$sram getBBox] yMax]] + $PIN_STREET_CLEARANCE) / $step_y) * $step_y}]
foreach name [port_names {period_strobe period_number[*] slot_valid slot_index[*]}] {
    place_pin -pin_name $name -layer $IO_PLACER_H -location [list [expr {$notch_x - $pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.2]
    set y [expr {$y + 4 * $step_y}]
}

# West
# Samples and range profiles enter the street above partition 0.
set partition_top [microns [[[lindex $partitions 0] getBBox] yMax]]
set low [expr {$partition_top + $PIN_STREET_CLEARANCE}]
set high [expr {$die_height - $PIN_CORNER_CLEARANCE}]
set_io_pin_constraint -region left:$low-$high -pin_names [port_names {smp* rp*}]

# East
# Decoded outputs leave the east region under the notch.
set high [expr {$notch_y - $PIN_CORNER_CLEARANCE}]
set_io_pin_constraint -region right:$PIN_CORNER_CLEARANCE-$high -pin_names [port_names dec*]

# North
# Reset, test and scan sit on the north edge of the left leg, beside the clock.
set high [expr {$notch_x - $PIN_CORNER_CLEARANCE}]
set_io_pin_constraint -region top:$PIN_CORNER_CLEARANCE-$high \
    -pin_names [port_names {rst_n test_mode scan_en scan_in[*] scan_out[*]}]

# South
# The ring enters at the mouth of the channel between partitions 2 and 3 and runs up that channel.
set_io_pin_constraint -region bottom:$mouth_west-$mouth_east \
    -pin_names [port_names {ring_rst_n ring_in_* ring_out_* ring_irq}]

# Every port belongs to one edge, or place_pins would choose one for it.
set grouped [concat clk ring_clk [port_names {period_strobe period_number[*] slot_valid slot_index[*] smp* rp* dec*}] \
    [port_names {rst_n test_mode scan_en scan_in[*] scan_out[*] ring_rst_n ring_in_* ring_out_* ring_irq}]]
set missing [lmap name [port_names *] { expr {$name in $grouped ? [continue] : $name} }]
if {[llength $missing] || [llength $grouped] != [llength [lsort -unique $grouped]]} {
    error "pins: ports on no edge or on two: $missing"
}

place_pins -hor_layers "$IO_PLACER_H Metal5" -ver_layers "$IO_PLACER_V Metal4" \
    -corner_avoidance $PIN_CORNER_CLEARANCE -min_distance 2 -min_distance_in_tracks

save_stage pins
