# Views of the partition for the level above, from one stage in one corner: the timing model of that corner
# and, with the slow one, the LEF abstract

source flow/common.tcl
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

# A driving cell on the clock port would count into every arc of the timing model, so the constraints are
# read here without their driving cells. A routed stage is timed on its tree and its extracted wires.
if {$stage ne "detail_place"} {
    set ::clock_tree_built 1
}
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} {}
open_stage $stage $corner
rename set_driving_cell {}
rename ::views_set_driving_cell set_driving_cell

if {$stage eq "detail_place"} {
    estimate_parasitics -placement
} else {
    read_spef $BUILD/final/$DESIGN_NAME.spef
}
file mkdir $BUILD/views
write_timing_model -library_name ${DESIGN_NAME}_$corner $BUILD/views/${DESIGN_NAME}_$corner.lib

# Every layer in use is blocked over the whole partition, so the top's router never runs over it below the
# top's own layers.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $BUILD/views/$DESIGN_NAME.lef
}

# TopMetal1 holds only the supply pins, which the top joins from TopMetal2. The abstract blocks that layer over
# the whole partition too, pins included, so its block is cut into the strips between the pins.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    foreach port [$block getBTerms] {
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend pins [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set strips {}
    set x [$die xMin]
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x0 x1
        if {$x0 > $x} {
            lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double($x0) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        }
        set x [expr {max($x, $x1)}]
    }
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    set stream [open $BUILD/views/$DESIGN_NAME.lef]
    set lef [read $stream]
    close $stream
    if {![regsub {(\n    LAYER TopMetal1 ;\n)     RECT [^\n]*\n} $lef "\\1[join $strips \n]\n" lef]} {
        error "views: the abstract has no TopMetal1 block"
    }
    set stream [open $BUILD/views/$DESIGN_NAME.lef w]
    puts -nonewline $stream $lef
    close $stream
}
