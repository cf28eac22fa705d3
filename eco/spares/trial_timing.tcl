# Limits, slack and clock arrival of one mode at one corner on the extracted wires, before or after the trial

source flow/common.tcl
set ::clock_tree_built 1

set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set output $::env(TRIAL_REPORT)
read_views $corner
read_db $::env(TRIAL_INPUT)
source $SET_RC_TCL
source $BUILD/trial/trial_points.tcl
set block [ord::get_db_block]

# The timer takes the extracted wires once they are read back from SPEF.
extract_parasitics -ext_model_file $RCX_RULES
write_spef $output.spef
read_spef $output.spef
file delete $output.spef

read_sdc constraints/$DESIGN_NAME.$mode.sdc
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

set report [open $output w]
file delete $output.paths
proc note {text} {
    global report
    puts $text
    puts $report $text
}

set counts [lmap kind {slew capacitance fanout} { sta::max_${kind}_violation_count }]
note [format "%s %s: %d slew, %d capacitance and %d fanout violations, setup %.3f ns, hold %.3f ns" $mode $corner \
    {*}$counts [worst_slack -max] [worst_slack -min]]

# Clock arrival of the trial flop and of the flops on the feed's other leaf nets
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set neighbours {}
foreach iterm [[$block findNet $trial_feed] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isOutputSignal] || [$buffer getName] eq $trial_buffer} {
        continue
    }
    foreach sink [[[$buffer findITerm X] getNet] getITerms] {
        if {![$sink isOutputSignal]} {
            lappend neighbours [arrival [get_pins [string map {[ \\[ ] \\]} [$sink getName]]]]
        }
    }
}
set neighbours [lsearch -all -inline -not -exact $neighbours ""]
lassign [flop_arrivals clk default] least mean most
note [format "%s %s: every clk flop %.3f to %.3f ns, mean %.3f ns; the feed's %d other flops %.3f to %.3f ns,\
    mean %.3f ns" $mode $corner $least $most $mean [llength $neighbours] [tcl::mathfunc::min {*}$neighbours] \
    [tcl::mathfunc::max {*}$neighbours] [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}]]

set flop_clock [arrival [get_pins $trial_flop/CLK]]
if {$flop_clock ne ""} {
    note [format "%s %s: %s clock %.3f ns, %+.3f ns from the feed's other flops' mean, %+.3f ns from every flop's mean" \
        $mode $corner $trial_flop $flop_clock [expr {$flop_clock - [tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}] \
        [expr {$flop_clock - $mean}]]
    foreach pin {D SCD} {
        set pin_object [get_pins $trial_flop/$pin]
        note [format "%s %s: %s/%s setup %.3f ns, hold %.3f ns" $mode $corner $trial_flop $pin \
            [get_property $pin_object slack_max] [get_property $pin_object slack_min]]
    }
    report_checks -path_delay max -to $trial_flop/D -format full_clock_expanded -digits 3 >> $output.paths
    report_checks -path_delay min -to $trial_flop/D -format full_clock_expanded -digits 3 >> $output.paths
}
set next [get_pins [string map {[ \\[ ] \\]} $trial_next]/SCD]
note [format "%s %s: %s/SCD setup %.3f ns, hold %.3f ns" $mode $corner $trial_next [get_property $next slack_max] \
    [get_property $next slack_min]]
report_checks -path_delay max -group_path_count 3 -digits 3 >> $output.paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $output.paths
close $report
