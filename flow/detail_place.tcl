# Port buffers, electrical repair, detailed placement and timing repair

source flow/common.tcl
open_stage scan_stitch

estimate_parasitics -placement
buffer_ports

# Electrical repair
# test_mode is held at 0 in the layout, and the timer leaves a constant net as it is. It is freed for this
# repair alone, so that its net is buffered against the transition limit like any other.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $SLEW_MARGIN
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $BUILD/reports/detail_place_electrical.txt
report_checks -path_delay max -format end -group_path_count 100 > $BUILD/reports/detail_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $BUILD/reports/detail_place_paths.txt
report_cell_usage > $BUILD/reports/detail_place_cells.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $BUILD/reports/detail_place_summary.txt w]
puts $summary [format "outline      %.2f x %.2f um core, %.2f x %.2f um die" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $summary [format "cells        %d, %.0f um2" $cells $cell_area]
puts $summary [format "macros       %.0f um2" $macro_area]
puts $summary [format "utilization  %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
with_output_to_variable slack {report_worst_slack -max -digits 3}
with_output_to_variable total {report_tns -digits 3}
puts $summary "setup        [string trim $slack], [string trim $total] (slow corner, ideal clocks)"
close $summary

global_connect
save_stage detail_place
write_def $BUILD/detail_place.def
