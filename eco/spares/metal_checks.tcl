# Checks of a metal-only change

# Metal1 of a net's cell pins, one list of rectangles a pin
proc pin_metal1 {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set rects {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
                    set rect [$box getBox]
                    $transform apply $rect
                    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        lappend pins $rects
    }
    return $pins
}

# Whether the rectangles together cover a box
# The box is cut at the rectangles' edges, and the centre of every piece must lie in one of them.
proc covered {box rects} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect left bottom right top
        foreach x [list $left $right] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $bottom $top] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set x [expr {($xa + $xb) / 2.0}]
            set y [expr {($ya + $yb) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# Via1 cuts of a net's wire text, and those whose Metal1 landing lies outside the Metal1 of each of the net's
# cell pins, as {cuts strays}
proc via1_landings {net text} {
    set tech [ord::get_db_tech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins [pin_metal1 $net]
    set cuts 0
    set strays {}
    foreach {layer x0 y0 x1 y1} $text {
        set via [$tech findVia $layer]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
            continue
        }
        incr cuts
        set boxes [$via getBoxes]
        set x [expr {$x0 - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]
        set y [expr {$y0 - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]
        foreach box $boxes {
            if {[$box getTechLayer] ne [$via getBottomLayer]} {
                continue
            }
            set landing [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                [expr {$y + [$box yMax]}]]
            if {1 ni [lmap rects $pins { covered $landing $rects }]} {
                lappend strays [format "%s (%s at %g %g)" [$net getName] [$via getName] [expr {$x / double($dbu)}] \
                    [expr {$y / double($dbu)}]]
                break
            }
        }
    }
    return [list $cuts $strays]
}

# Loads of a net, ports included
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Cells added, removed, moved and resized against a dict of name to master, location and orientation
proc cell_changes {block cells_before} {
    set added 0
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr added
            continue
        }
        lassign [dict get $cells_before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
    return [list $added $removed $moved $resized]
}
