# Views of a level for the level above, from one stage in one corner: the timing model of that corner and,
# with the slow one, the LEF abstract

source flow/common.tcl
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

# A driving cell on the clock port would count into every arc of the timing model, so the constraints are
# read here without their driving cells. A routed stage is timed on its tree and on its extracted wires as
# scaled for the corner.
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
    read_spef $BUILD/final/${DESIGN_NAME}_$corner.spef
}
file mkdir $BUILD/views
write_timing_model -library_name ${DESIGN_NAME}_$corner $BUILD/views/${DESIGN_NAME}_$corner.lib

# Abstract
# The abstract blocks every layer in use over the whole bounding box. Its obstructions are drawn again over the
# outline alone, so that an L's notch stays free, with the outline also on the OVERLAP layer. On the layer of
# the supply pins (SUPPLY_PIN_LAYER) the columns of the pins are cut out, so the level above reaches them: the
# partition's pins are whole TopMetal1 straps, the top's are the ends of its TopMetal2 straps on the outline.
if {$corner eq "slow"} {
    set lef_file $BUILD/views/$DESIGN_NAME.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline {}
    if {[info exists PARTITION_INSTANCES]} {
        source flow/outline_top.tcl
        lassign [notch_corner $block] notch_x notch_y
        lappend outline [list [$die xMin] [$die yMin] [$die xMax] $notch_y]
        lappend outline [list [$die xMin] $notch_y $notch_x [$die yMax]]
    } else {
        lappend outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }

    set pins {}
    foreach port [$block getBTerms] {
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $SUPPLY_PIN_LAYER} {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    proc lef_rect {x0 y0 x1 y1} {
        upvar dbu dbu
        format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]             [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
    }

    set stream [open $lef_file]
    set lef [read $stream]
    close $stream
    if {![regexp {
  OBS
(.*?)
  END
} $lef match body]} {
        error "views: the abstract has no obstructions"
    }
    set layers [regexp -all -inline {LAYER (\S+) ;} $body]
    set obstructions [list "    LAYER OVERLAP ;" {*}[lmap rect $outline { lef_rect {*}$rect }]]
    set cut 0
    foreach {text layer} $layers {
        if {$layer eq "OVERLAP"} {
            continue
        }
        lappend obstructions "    LAYER $layer ;"
        foreach rect $outline {
            lassign $rect x0 y0 x1 y1
            if {$layer ne $SUPPLY_PIN_LAYER} {
                lappend obstructions [lef_rect $x0 $y0 $x1 $y1]
                continue
            }
            set x $x0
            foreach pin [lsort -integer -index 0 $pins] {
                lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
                if {$pin_y1 <= $y0 || $pin_y0 >= $y1 || $pin_x1 <= $x0 || $pin_x0 >= $x1} {
                    continue
                }
                if {$pin_x0 > $x} {
                    lappend obstructions [lef_rect $x $y0 $pin_x0 $y1]
                }
                set x [expr {max($x, $pin_x1)}]
                incr cut
            }
            if {$x < $x1} {
                lappend obstructions [lef_rect $x $y0 $x1 $y1]
            }
        }
    }
    if {!$cut} {
        error "views: no supply pin on $SUPPLY_PIN_LAYER"
    }
    set lef [string map [list $match "\n  OBS\n[join $obstructions \n]\n  END\n"] $lef]
    set stream [open $lef_file w]
    puts -nonewline $stream $lef
    close $stream
}
