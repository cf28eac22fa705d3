# Electromigration of one level's supply grid, from the static currents of its sign-off run

source flow/common.tcl
source scripts/final_layout.tcl
set run $::env(EM_RUN)
set report_file $::env(EM_REPORT)

# Layout
# The currents are those of the sign-off run's own copy of the layout, so it must be the final one.
set final $BUILD/final/$DESIGN_NAME
foreach file [list $final.def $run/layout/final.def] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}
if {![same_file $final.def $run/layout/final.def]} {
    error "the sign-off run in $run judged another layout than $final.def"
}
read_final_layout $final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Limits
# DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width on a routing layer and in mA per cut on a cut
# layer, as the kit gives them. A table of limits by width is not read.
set limits {}
set stream [open $TECH_LEF]
set layer ""
foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {[string match DCCURRENTDENSITY* $line]} {
        if {![regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$} $line -> value] || $layer eq ""} {
            error "unparsed limit in $TECH_LEF: $line"
        }
        dict set limits $layer $value
    }
}
close $stream

# Shapes of a supply net by layer
# The grid's wires and via landings, the net's pins and the supply pins of its macros, each as {xmin ymin xmax
# ymax} in um, the supply pins of its cells apart from them, and the via arrays with their cut counts, all filed
# in square bins so that a point finds them quickly.
set BIN 20.0

proc add_shape {layer xmin ymin xmax ymax} {
    global shapes bins BIN dbu
    set box [lmap value [list $xmin $ymin $xmax $ymax] { expr {double($value) / $dbu} }]
    set index [llength [dict get $shapes $layer]]
    dict lappend shapes $layer $box
    lassign $box x0 y0 x1 y1
    for {set i [expr {int(floor($x0 / $BIN))}]} {$i <= int(floor($x1 / $BIN))} {incr i} {
        for {set j [expr {int(floor($y0 / $BIN))}]} {$j <= int(floor($y1 / $BIN))} {incr j} {
            dict lappend bins $layer,$i,$j $index
        }
    }
}

proc add_via {cut count xmin ymin xmax ymax} {
    global vias via_bins BIN dbu
    set box [lmap value [list $xmin $ymin $xmax $ymax] { expr {double($value) / $dbu} }]
    set index [llength $vias]
    lappend vias [list $cut $count {*}$box]
    lassign $box x0 y0 x1 y1
    for {set i [expr {int(floor($x0 / $BIN))}]} {$i <= int(floor($x1 / $BIN))} {incr i} {
        for {set j [expr {int(floor($y0 / $BIN))}]} {$j <= int(floor($y1 / $BIN))} {incr j} {
            dict lappend via_bins $cut,$i,$j $index
        }
    }
}

proc load_net {net} {
    global shapes bins vias via_bins
    set shapes {}
    set bins {}
    set vias {}
    set via_bins {}
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set shapes [$layer getName] {}
        dict set shapes "cell [$layer getName]" {}
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set cuts {}
            foreach part [$box getViaBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict incr cuts [$layer getName]
                } else {
                    add_shape [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
                }
            }
            dict for {cut count} $cuts {
                add_via $cut $count [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "" : "cell "}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            add_shape "$kind[$layer getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# The widest shape of a layer that holds every point given, as its width in um, or 0
proc width_at {layer points} {
    global shapes bins BIN
    lassign [lindex $points 0] x y
    set key $layer,[expr {int(floor($x / $BIN))}],[expr {int(floor($y / $BIN))}]
    if {![dict exists $bins $key]} {
        return 0
    }
    set best 0
    foreach index [dict get $bins $key] {
        lassign [lindex [dict get $shapes $layer] $index] x0 y0 x1 y1
        set inside 1
        foreach point $points {
            lassign $point px py
            if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} {
                set inside 0
                break
            }
        }
        if {$inside} {
            set best [expr {max($best, min($x1 - $x0, $y1 - $y0))}]
        }
    }
    return $best
}

# The via array of a cut layer around a point, as its index in vias, or -1
proc via_at {cut x y} {
    global vias via_bins BIN
    set key $cut,[expr {int(floor($x / $BIN))}],[expr {int(floor($y / $BIN))}]
    if {![dict exists $via_bins $key]} {
        return -1
    }
    foreach index [dict get $via_bins $key] {
        lassign [lindex $vias $index] layer count x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
    }
    return -1
}

proc cut_between {first second} {
    foreach {lower upper} [list $first $second $second $first] {
        set cut [[[ord::get_db_tech] findLayer $lower] getUpperLayer]
        if {$cut ne "NULL" && [$cut getUpperLayer] eq [[ord::get_db_tech] findLayer $upper]} {
            return [$cut getName]
        }
    }
    error "no single cut layer joins $first and $second"
}

# Currents
# Each row of NET.current.csv is one resistor of the grid in amperes: a wire on one layer, or a via between two.
# A wire is taken at the width of a grid shape that holds both its ends, or else at the narrower of the shapes
# at its ends. Rows that end in one via array are summed and shared evenly among its cuts. A wire that does not
# lie on the net's shapes is taken at the layer's minimum width and a via outside every array as one cut, so
# that such rows can only look worse, and their count is reported.
#
# The solver joins each cell to the rail at one node of its supply pin and sends the cell's whole current
# through it, where the cell spreads it over all its source contacts. Wires that end inside a cell's own pin
# are therefore reported on their own and not judged against the limit.
set HEADER "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set worst {}
set estimated {}
set rows {}
set supplies [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]} }]
if {![llength $supplies]} {
    error "$DESIGN_NAME has no supply net"
}

proc judge {net layer ratio text} {
    global worst
    if {![dict exists $worst $net $layer] || $ratio > [lindex [dict get $worst $net $layer] 0]} {
        dict set worst $net $layer [list $ratio $text]
    }
}

foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supplies] {
    set name [$net getName]
    set csv $run/ir/$name.current.csv
    if {![file exists $csv]} {
        error "$csv is missing"
    }
    load_net $net
    set via_current {}
    set stream [open $csv]
    if {[gets $stream] ne $HEADER} {
        error "$csv does not begin with the columns $HEADER"
    }
    set count 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        lassign $fields lower x0 y0 upper x1 y1 current
        if {[llength $fields] != 7 || ![string is double -strict $current] || $current < 0
                || ![string is double -strict $x0] || ![string is double -strict $y0]
                || ![string is double -strict $x1] || ![string is double -strict $y1]} {
            close $stream
            error "unparsed line of $csv: $line"
        }
        incr count
        set milliamperes [expr {$current * 1000.0}]
        if {$lower eq $upper} {
            if {![dict exists $limits $lower]} {
                error "$lower carries current but has no limit in $TECH_LEF"
            }
            set key $lower
            set width [width_at $lower [list [list $x0 $y0] [list $x1 $y1]]]
            if {$width == 0} {
                set ends [list [width_at $lower [list [list $x0 $y0]]] [width_at $lower [list [list $x1 $y1]]]]
                if {0 ni $ends} {
                    set width [tcl::mathfunc::min {*}$ends]
                }
            }
            if {$width == 0} {
                set ends {}
                foreach point [list [list $x0 $y0] [list $x1 $y1]] {
                    lappend ends [expr {max([width_at $lower [list $point]], [width_at "cell $lower" [list $point]])}]
                }
                if {0 ni $ends} {
                    set key "cell $lower"
                    set width [tcl::mathfunc::min {*}$ends]
                }
            }
            if {$width == 0} {
                set width [expr {double([[$tech findLayer $lower] getWidth]) / $dbu}]
                dict incr estimated "$name $lower"
            }
            set ratio [expr {$milliamperes / $width / [dict get $limits $lower]}]
            judge $name $key $ratio [format "%.4f mA in %.2f um at (%s %s) to (%s %s)" $milliamperes $width \
                $x0 $y0 $x1 $y1]
        } else {
            set cut [cut_between $lower $upper]
            set via [via_at $cut $x1 $y1]
            if {$via < 0} {
                set via [via_at $cut $x0 $y0]
            }
            if {$via < 0} {
                if {![dict exists $limits $cut]} {
                    error "$cut carries current but has no limit in $TECH_LEF"
                }
                dict incr estimated "$name $cut"
                set ratio [expr {$milliamperes / [dict get $limits $cut]}]
                judge $name $cut $ratio [format "%.4f mA taken as one cut at (%s %s)" $milliamperes $x1 $y1]
            } else {
                dict set via_current $via [expr {([dict exists $via_current $via] ? [dict get $via_current $via] : 0) \
                    + $milliamperes}]
            }
        }
    }
    close $stream
    if {!$count} {
        error "$csv has no rows"
    }
    dict set rows $name $count
    dict for {via milliamperes} $via_current {
        lassign [lindex $vias $via] cut cuts x0 y0 x1 y1
        if {![dict exists $limits $cut]} {
            error "$cut carries current but has no limit in $TECH_LEF"
        }
        set ratio [expr {$milliamperes / $cuts / [dict get $limits $cut]}]
        judge $name $cut $ratio [format "%.4f mA over %d cuts at (%.2f %.2f)" $milliamperes $cuts \
            [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
}

# Report
file mkdir [file dirname $report_file]
set record [open $report_file w]
puts $record "$DESIGN_NAME supply grid against the DC current limits of [file tail $TECH_LEF], currents of $run/ir"
puts $record [format "%-4s %-4s %-10s %6s %9s  %s" "" net layer limit ratio worst]
set failures 0
dict for {name layers} $worst {
    foreach layer [lsort -command {apply {{a b} {
        expr {[[[ord::get_db_tech] findLayer $a] getNumber] - [[[ord::get_db_tech] findLayer $b] getNumber]}
    }}} [lsearch -all -inline -not [dict keys $layers] {cell *}]] {
        lassign [dict get $layers $layer] ratio text
        set passed [expr {$ratio <= 1.0}]
        if {!$passed} {
            incr failures
        }
        puts $record [format "%-4s %-4s %-10s %6s %9.3f  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $layer \
            [dict get $limits $layer] $ratio $text]
    }
}
dict for {name layers} $worst {
    foreach key [lsort [lsearch -all -inline [dict keys $layers] {cell *}]] {
        lassign [dict get $layers $key] ratio text
        puts $record [format "note: %s %s in a cell's pin, not judged, ratio %.3f, %s" $name [lindex $key 1] \
            $ratio $text]
    }
}
dict for {key count} $estimated {
    puts $record "note: $count rows of $key lie on no shape of the net, taken at the minimum width or as one cut"
}
puts $record "[join [lmap {name count} $rows { expr {"$name $count rows"} }] {, }], layers over their limit: $failures"
close $record
if {$failures} {
    error "em check: $failures layers of $DESIGN_NAME over their DC current limit"
}
