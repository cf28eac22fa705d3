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
with_output_to_variable congestion {
    global_route -verbose -congestion_report_file $BUILD/reports/global_route_overflow.rpt
}
puts $congestion
set report [open $BUILD/reports/global_route_congestion.txt w]
puts $report $congestion
close $report
report_wire_length -summary -global_route

# Timing repair on the routes
# Hold is repaired again with the margin of the tree stage, since the routes take some of it back.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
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
