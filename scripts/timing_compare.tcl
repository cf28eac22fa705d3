# The worst setup endpoints of a routed level in func mode at the slow corner, timed on a given SPEF: the
# project's own wires (scaled as the hand-off's) or the sign-off run's extraction, to tell their differences by
# cause

source flow/common.tcl
set spef_file $::env(COMPARE_SPEF)
set report_file $::env(COMPARE_REPORT)
set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 10}]

set ::clock_tree_built 1
read_views slow
read_db $BUILD/final/$DESIGN_NAME.odb
source $SET_RC_TCL
read_spef $spef_file
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

set stream [open $report_file w]
puts $stream "$DESIGN_NAME, func, slow: $SDC_FILE on $spef_file"
puts $stream [format "%-64s %9s %9s %9s %9s" endpoint slack arrival required launch]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
                  -path_group clk] {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    puts $stream [format "%-64s %9.3f %9.3f %9.3f %9.3f" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [get_property $path arrival] [get_property $path required] $launch]
}
close $stream
