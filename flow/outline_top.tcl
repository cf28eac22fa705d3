# Reading the top's L outline back from the database

# Inner corner of the northeast notch, the only vertex of the die that lies inside its bounding box
proc notch_corner {block} {
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            return [list $x $y]
        }
    }
    error "outline: the die has no notch"
}

# Instances of one master, by name
proc instances_of {block master} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}
