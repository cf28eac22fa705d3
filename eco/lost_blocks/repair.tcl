# ECO lost_blocks, third and fourth stages: repair on the extracted wires of the routed ECO
#
# In the functional mode slew, capacitance and fanout come first, then setup and hold; the shift mode's stage
# then repairs hold with its own constraints, as 1.0's last stages did. Both repair hold to the margin of 1.0's
# repairs on routed wires, which the released paths already meet, so that only the ECO's paths get buffers.
# Every released cell keeps its cell and place: the repairs may add buffers and size only the ECO's cells. The
# shift stage writes the checkpoint that 1.0's final stage opens.

source flow/common.tcl
set ::clock_tree_built 1
source eco/lost_blocks/settings.tcl
set ECO_BUILD $::env(ECO_BUILD)

read_views {slow fast}
set mode $::env(ECO_MODE)
read_db $ECO_BUILD/[dict get {func route shift repair} $mode].odb
source $SET_RC_TCL
set block [ord::get_db_block]

# Released cells stay as they are
# Each is locked in its place and marked do-not-touch for the repairs, and gets its own marks back after them.
source $::env(ECO_PATCH)
set changeable {}
foreach entry $patch_registers {
    dict set changeable [lindex $entry 0] 1
}
proc hold_released {} {
    global block changeable
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match eco_* $name] || [dict exists $changeable $name] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    return $held
}

proc release_held {held} {
    foreach entry $held {
        lassign $entry inst status untouched
        $inst setPlacementStatus $status
        $inst setDoNotTouch $untouched
    }
}

set held [hold_released]
if {$mode eq "func"} {
    read_sdc $SDC_FILE
    unset_case_analysis [get_ports scan_en]
    set_dont_use $DONT_USE_CELLS
    repair_routed_limits $ECO_SLEW_MARGIN $RCX_RULES
    repair_routed_hold $ECO_HOLD_MARGIN $RCX_RULES
} else {
    read_sdc constraints/$DESIGN_NAME.shift.sdc
    set_dont_use $DONT_USE_CELLS
    repair_routed_hold $ECO_HOLD_MARGIN $RCX_RULES
}
release_held $held

save_stage [dict get {func repair shift eco} $mode]
