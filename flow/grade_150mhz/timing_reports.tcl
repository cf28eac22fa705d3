# Derated timing of a routed level of a release of the grade in one mode at one corner, for the hand-off.
# FUNC_SDC_FILE names other functional constraints than the grade's (those of the 137.5 MHz clock), and
# HANDOFF_REPORTS_DIR another folder for the reports.

source flow/common.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {[info exists ::env(FUNC_SDC_FILE)]} {
    set SDC_FILE $::env(FUNC_SDC_FILE)
}
set reports_dir [expr {[info exists ::env(HANDOFF_REPORTS_DIR)] ? $::env(HANDOFF_REPORTS_DIR) : "$BUILD/reports"}]
# The functional mode takes the grade's constraints.
set sdc_file [expr {$mode eq "func" ? $SDC_FILE : "constraints/$DESIGN_NAME.$mode.sdc"}]
set spef_file $BUILD/final/${DESIGN_NAME}_$corner.spef
file mkdir $reports_dir
set prefix $reports_dir/handoff_${mode}_$corner

# Layout, wires and constraints
# The constraints are read after the wires, so that the port budgets count from this corner's clock arrivals on
# the routed tree.
set ::clock_tree_built 1
read_views $corner
read_db $BUILD/final/$DESIGN_NAME.odb
source $SET_RC_TCL
read_spef $spef_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > ${prefix}_hold.txt

# Worst slack, total negative slack and failing endpoints of one path group, one path per endpoint
proc group_slacks {group side} {
    set worst ""
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

# Summary by path group
set summary [open ${prefix}_summary.txt w]
puts $summary "$DESIGN_NAME, mode $mode, corner $corner: $sdc_file on the final layout with $spef_file"
puts $summary [format "%-6s %-14s %12s %12s %9s" check group "worst (ns)" "TNS (ns)" failing]
foreach {check side} {setup max hold min} {
    foreach group [lsort [sta::path_group_names]] {
        lassign [group_slacks $group $side] worst total failing
        if {$worst eq ""} {
            continue
        }
        puts $summary [format "%-6s %-14s %12.3f %12.3f %9d" $check $group $worst $total $failing]
    }
}
close $summary
