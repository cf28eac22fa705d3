# Global routing with double-width clock trunks, antenna repair and timing on the routes

source flow/common.tcl
set ::clock_tree_built 1
open_stage cts {slow fast}

# Clock trunks
route_clock_trunks

# Routes
# The router's table of resources, overflow and use by layer is kept as the congestion report. Overflow that it
# leaves at the end stands in that table, and the detailed router has to clear it or its stage fails.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
if {[info exists LAYER_ADJUSTMENTS]} {
    dict for {layer adjustment} $LAYER_ADJUSTMENTS {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
file delete $BUILD/reports/global_route_overflow.rpt
with_output_to_variable congestion {
    global_route -verbose -congestion_report_file $BUILD/reports/global_route_overflow.rpt
}
puts $congestion
set report [open $BUILD/reports/global_route_congestion.txt w]
puts $report $congestion
close $report
report_wire_length -summary -global_route

# Strip above the last partition
# At the top every wire to the east region passes the strip between the last partition and the notch, so the
# stage fails on any overflow there. The router writes no overflow report when it leaves none.
if {[info exists PARTITION_INSTANCES]} {
    source flow/outline_top.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [notch_corner $block] notch_x notch_y
    set last [[$block findInst [lindex $PARTITION_INSTANCES end]] getBBox]
    set strip [lmap value [list $notch_x [$last yMax] [$last xMax] $notch_y] { expr {double($value) / $dbu} }]
    lassign $strip sx0 sy0 sx1 sy1
    set in_strip 0
    set overflow_file $BUILD/reports/global_route_overflow.rpt
    if {[file exists $overflow_file]} {
        set stream [open $overflow_file]
        foreach {match x0 y0 x1 y1} [regexp -all -inline \
                {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]] {
            if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
                incr in_strip
            }
        }
        close $stream
    }
    puts [format "global route: %d overflowing gcell edges in the strip (%.2f %.2f) to (%.2f %.2f)" $in_strip {*}$strip]
    if {$in_strip} {
        error "global route: overflow in the strip above [lindex $PARTITION_INSTANCES end]"
    }
}

# Timing repair on the routes
# Hold is repaired again with the margin of the tree stage, since the routes take some of it back.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# Hold buffers can stand before long wires, so slews are mended once more. At a wide slew margin that repair
# rebuffers nets that hold repair had slowed, so a level can ask for hold to be repaired once more after it.
repair_design -slew_margin $SLEW_MARGIN
if {$HOLD_AFTER_SLEW_REPAIR} {
    repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
check_antennas -report_file $BUILD/reports/global_route_antennas.txt

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $BUILD/reports/global_route_electrical.txt
report_design_area

save_stage global_route
