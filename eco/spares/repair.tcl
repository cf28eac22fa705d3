# Spare cells of release 1.2, third and fourth stages: limits and slack on the extracted wires
#
# The tie nets are short and the neighbours that the router moved keep their cells, so these stages are mostly
# a check. The functional stage reads slew, capacitance, fanout, setup and hold, the shift stage setup and hold,
# each at the slow and fast corners in a session of its own. Only where something fails are the repairs run,
# with every released cell and every spare locked and marked do-not-touch, so that only new buffers can serve.
# The shift stage writes the checkpoint that 1.0's final stage opens.

source flow/common.tcl
set ::clock_tree_built 1
source eco/spares/settings.tcl

set mode $::env(SPARE_MODE)
read_views {slow fast}
read_db $BUILD/[dict get {func spares_route shift spares_repair} $mode].odb
source $SET_RC_TCL
set block [ord::get_db_block]
set report [open $BUILD/reports/spares_repair_$mode.txt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Violations of the limits and slack of one mode, as {slew cap fanout setup hold}
proc mode_figures {mode} {
    global DESIGN_NAME DONT_USE_CELLS
    read_sdc constraints/$DESIGN_NAME.$mode.sdc
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
    }
    set_dont_use $DONT_USE_CELLS
    set figures {}
    foreach kind {slew capacitance fanout} {
        lappend figures [sta::max_${kind}_violation_count]
    }
    lappend figures [worst_slack -max] [worst_slack -min]
    return $figures
}

# The timer takes the extracted wires once they are read back from SPEF.
proc extract {} {
    global RCX_RULES BUILD
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $BUILD/reports/spares_repair.spef
    read_spef $BUILD/reports/spares_repair.spef
    file delete $BUILD/reports/spares_repair.spef
}

extract
lassign [mode_figures $mode] slew cap fanout setup hold
note [format "repair: %s mode before, %d slew, %d capacitance and %d fanout violations, setup %.3f ns, hold %.3f ns" \
    $mode $slew $cap $fanout $setup $hold]

# Repairs where needed
if {$slew || $cap || $fanout || $setup < 0 || $hold < $ECO_HOLD_MARGIN} {
    set held {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    if {$mode eq "func"} {
        repair_routed_limits $ECO_SLEW_MARGIN $RCX_RULES
    }
    repair_routed_hold $ECO_HOLD_MARGIN $RCX_RULES
    foreach entry $held {
        lassign $entry inst status untouched
        $inst setPlacementStatus $status
        $inst setDoNotTouch $untouched
    }
    extract
    lassign [mode_figures $mode] slew cap fanout setup hold
    note [format "repair: %s mode after, %d slew, %d capacitance and %d fanout violations, setup %.3f ns, hold %.3f ns" \
        $mode $slew $cap $fanout $setup $hold]
} else {
    note "repair: nothing to repair in $mode mode"
}
close $report
save_stage [dict get {func spares_repair shift eco} $mode]
