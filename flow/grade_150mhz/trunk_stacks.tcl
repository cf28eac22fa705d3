# Trunk jogs below Metal4 at a pin, put back on the pin's stack (release 2.2, Metal2 jogs from release 2.3)
#
# Where a trunk pin lies off the Metal4 tracks, the router may enter it with its via stack up to Metal3, run a
# short Metal3 wire to a track and only there go up to Metal4. The rule allows no wire below Metal4, so the
# Metal3 wire is taken out, its Via3 is moved onto the pin's stack, and a Metal4 wire of the trunk's own
# non-default rule runs from the stack to where the via stood. The stack's Metal3 landing alone is under the
# layer's minimum area (0.144 um2): a first trial left a Min_Area violation there, so a patch of 0.72 um by
# 0.2 um stays on the landing, inside the old wire's footprint, whose spacing the router had cleared. The
# routing and DRC checks of the layout judge the result, and the trunk report judges it again.
#
# A jog on Metal2, with Via2 and Via3 stacked where it ends, is mended the same way: both vias move onto the
# pin's stack, Metal2 and Metal3 patches of that size stay on its landings, and the router's Metal3 patch at the
# old place goes. The 2.3 top's only jog was such a one. The Metal3 patch lies outside the old wire's
# footprint, so the routing and DRC checks are what clears its spacing there. A plain Metal4 stub from the old
# place takes the trunk's rule as well.

proc jog_via_ops {ops point bottom top} {
    set found {}
    for {set i 0} {$i < [llength $ops] - 2} {incr i} {
        lassign [lindex $ops $i] kind layer
        lassign [lindex $ops [expr {$i + 1}]] point_kind x y
        lassign [lindex $ops [expr {$i + 2}]] via_kind via
        if {$kind eq "path" && $point_kind eq "point" && $via_kind eq "tech_via" && [list $x $y] eq $point
            && [[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
            lappend found $i
        }
    }
    return $found
}

# patches of one layer that start at a point: path, point, rect
proc point_patch_ops {ops layer_name point} {
    set found {}
    for {set i 0} {$i < [llength $ops] - 2} {incr i} {
        lassign [lindex $ops $i] kind layer
        lassign [lindex $ops [expr {$i + 1}]] point_kind x y
        if {$kind eq "path" && [$layer getName] eq $layer_name && $point_kind eq "point" && [list $x $y] eq $point
            && [lindex $ops [expr {$i + 2}] 0] eq "rect"} {
            lappend found $i
        }
    }
    return $found
}

set stacked {}
foreach net $trunk {
    set pins [trunk_rules::pin_boxes $net]
    set ops [wire_operations $net]
    set rule4 ""
    foreach item $ops {
        lassign $item kind layer type rule
        if {$kind eq "path" && [$layer getName] eq "Metal4" && $rule ne "NULL"} {
            set rule4 $rule
            break
        }
    }
    set changed 0
    for {set i 0} {$i < [llength $ops] - 2} {incr i} {
        lassign [lindex $ops $i] kind layer type rule
        lassign [lindex $ops [expr {$i + 1}]] first_kind ax ay
        lassign [lindex $ops [expr {$i + 2}]] second_kind bx by
        if {$kind ne "path" || [$layer getName] ni {Metal2 Metal3} || $first_kind ne "point" || $second_kind ne "point"} {
            continue
        }
        if {$i + 3 < [llength $ops] && [lindex $ops [expr {$i + 3}] 0] ne "path"} {
            continue
        }
        # one end on a pin, a Via3 at the other
        if {[trunk_rules::touches $bx $by $bx $by $pins]} {
            lassign [list $bx $by $ax $ay] ax ay bx by
        }
        if {![trunk_rules::touches $ax $ay $ax $ay $pins] || [trunk_rules::touches $bx $by $bx $by $pins]} {
            continue
        }
        set vias [jog_via_ops $ops [list $bx $by] Metal3 Metal4]
        if {[$layer getName] eq "Metal2"} {
            set lower [jog_via_ops $ops [list $bx $by] Metal2 Metal3]
        } else {
            set lower {}
        }
        if {[llength $vias] != 1 || $rule4 eq "" || ([$layer getName] eq "Metal2" && [llength $lower] != 1)} {
            puts "trunk stacks: [$net getName] jogs on [$layer getName] from ($ax $ay) to ($bx $by), left"
            continue
        }
        foreach via_at [concat $vias $lower] {
            lset ops [expr {$via_at + 1}] [list point $ax $ay]
        }
        set ops [lreplace $ops $i [expr {$i + 2}]]
        if {[$layer getName] eq "Metal2"} {
            foreach at [lsort -integer -decreasing [point_patch_ops $ops Metal3 [list $bx $by]]] {
                set ops [lreplace $ops $at [expr {$at + 2}]]
            }
            for {set k 0} {$k < [llength $ops] - 1} {incr k} {
                lassign [lindex $ops $k] kind path_layer type rule
                if {$kind eq "path" && [$path_layer getName] eq "Metal4" && $rule eq "NULL"
                    && [lindex $ops [expr {$k + 1}]] eq [list point $bx $by]} {
                    lset ops $k [list path $path_layer $type $rule4]
                }
            }
        }
        lappend ops [list path [$tech findLayer Metal4] ROUTED $rule4] [list point $ax $ay] [list point $bx $by]

        # landing patch towards where the via stood
        set half [expr {[$layer getWidth] / 2}]
        set reach [expr {min(abs($bx - $ax) + abs($by - $ay) + $half, 720 * [$block getDbUnitsPerMicron] / 1000 - $half)}]
        if {$ay == $by} {
            set rect [expr {$bx > $ax ? [list -$half -$half $reach $half] : [list -$reach -$half $half $half]}]
        } else {
            set rect [expr {$by > $ay ? [list -$half -$half $half $reach] : [list -$half -$reach $half $half]}]
        }
        lappend ops [list path $layer ROUTED NULL] [list point $ax $ay] [list rect {*}$rect]
        if {[$layer getName] eq "Metal2"} {
            lappend ops [list path [$tech findLayer Metal3] ROUTED NULL] [list point $ax $ay] [list rect {*}$rect]
        }
        puts "trunk stacks: [$net getName] [$layer getName] jog from ($ax $ay) to ($bx $by) replaced by a Metal4 wire"
        set changed 1
        set i -1
    }
    if {$changed} {
        write_operations $net $ops
        lappend stacked $net
    }
}
puts "trunk stacks: [llength $stacked] trunk nets put back on their pins' stacks"
