# Decap, pre-routes of the clock trunks, detailed routing and antenna check

source flow/common.tcl
set ::clock_tree_built 1
open_stage global_route {slow fast}

# Clock trunks
set trunk [route_clock_trunks]

# Decap
# The gaps between cells take decap cells now, while no wire stands beside them.
filler_placement -prefix DECAP_ $DECAP_CELLS
global_connect
check_placement

# Trunk pin stacks
# Left to itself the router enters a trunk pin off the track grid and jogs on Metal2 or Metal3 to the trunk
# layers. Each trunk pin therefore gets a stack of vias from Metal1 to Metal4 first, at a crossing of the
# vertical tracks and the Metal3 tracks, which the router keeps and routes from. The router drops a stack that
# stands off those tracks and routes the pin anew.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
lassign [[$block findTrackGrid [$tech findLayer Metal4]] getGridPatternX 0] x_origin x_count x_step
lassign [[$block findTrackGrid [$tech findLayer Metal3]] getGridPatternY 0] y_origin y_count y_step
set metal1 [$tech findLayer Metal1]
set metal1_spacing [$metal1 getSpacing]
set first_vias [lmap name [lindex $TRUNK_STACK_VIAS 0] { $tech findVia $name }]
set upper_vias [lmap name [lrange $TRUNK_STACK_VIAS 1 end] { $tech findVia $name }]

proc via_box {via layer} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc placed_box {transform box} {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# First track at or above low
proc first_track {low origin step} {
    expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}
}

proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    expr {hypot($dx, $dy)}
}

# Returns {x y via} for a trunk pin, or nothing. A first via whose Metal1 enclosure fits inside one of the
# pin's Metal1 shapes is taken where there is one. Otherwise the via's cut must stand inside the pin, and its
# own enclosure may reach past the pin's edge. Of such points the one farthest from the cell's other Metal1
# shapes is taken, and never one nearer than their spacing or outside the cell. The CLK pin of sg13g2_slgcp_1
# needs this, being too short for an enclosure at its Metal3 tracks, and so does the pin of the antenna
# diode, whose shapes fall between the vertical tracks.
proc stack_point {iterm} {
    global first_vias x_origin x_step y_origin y_step metal1_spacing
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set cell [$inst getBBox]
    set pin_shapes {}
    set other_shapes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                if {[$mterm getName] eq [[$iterm getMTerm] getName]} {
                    lappend pin_shapes [placed_box $transform $box]
                } else {
                    lappend other_shapes [placed_box $transform $box]
                }
            }
        }
    }
    foreach box [[$inst getMaster] getObstructions] {
        if {[[$box getTechLayer] getName] eq "Metal1"} {
            lappend other_shapes [placed_box $transform $box]
        }
    }

    set best {}
    set best_clearance $metal1_spacing
    foreach via $first_vias {
        lassign [via_box $via Metal1] ex0 ey0 ex1 ey1
        lassign [via_box $via Via1] cx0 cy0 cx1 cy1
        foreach shape $pin_shapes {
            lassign $shape x0 y0 x1 y1
            set x [first_track [expr {$x0 - $ex0}] $x_origin $x_step]
            set y [first_track [expr {$y0 - $ey0}] $y_origin $y_step]
            if {$x + $ex1 <= $x1 && $y + $ey1 <= $y1} {
                return [list $x $y $via]
            }
            for {set x [first_track [expr {$x0 - $cx0}] $x_origin $x_step]} {$x + $cx1 <= $x1} {incr x $x_step} {
                for {set y [first_track [expr {$y0 - $cy0}] $y_origin $y_step]} {$y + $cy1 <= $y1} {incr y $y_step} {
                    set pad [list [expr {$x + $ex0}] [expr {$y + $ey0}] [expr {$x + $ex1}] [expr {$y + $ey1}]]
                    lassign $pad px0 py0 px1 py1
                    if {$px0 < [$cell xMin] || $py0 < [$cell yMin] || $px1 > [$cell xMax] || $py1 > [$cell yMax]} {
                        continue
                    }
                    set clearance [tcl::mathfunc::min {*}[lmap other $other_shapes { box_distance $pad $other }] inf]
                    if {$clearance > $best_clearance} {
                        set best_clearance $clearance
                        set best [list $x $y $via]
                    }
                }
            }
        }
    }
    return $best
}

# Clock ports
# From a clock port the router runs the trunk along the die's edge at the default width. Each trunk port on
# the north or south edge therefore gets a trunk-wide wire from the middle of its pin straight into the die,
# to a Metal5 track at least TRUNK_PORT_STUB um inside the pin, which the router keeps and routes from.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set port_layer [$tech findLayer [lindex [split $CLOCK_TRUNK_LAYERS -] 0]]
set upper_layer [$tech findLayer [lindex [split $CLOCK_TRUNK_LAYERS -] 1]]
set port_stub [expr {round($TRUNK_PORT_STUB * [$block getDbUnitsPerMicron])}]
lassign [[$block findTrackGrid $upper_layer] getGridPatternY 0] upper_origin upper_count upper_step
set die [$block getDieArea]
set port_wires {}
foreach net $trunk {
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$pin_box getTechLayer] ne $port_layer} {
            puts "clock: port [$port getName] left to the router"
        } elseif {[$box yMax] == [$die yMax]} {
            set end [expr {[first_track [expr {[$box yMin] - $port_stub}] $upper_origin $upper_step] - $upper_step}]
            dict lappend port_wires [$net getName] [list $x $y $end]
        } elseif {[$box yMin] == [$die yMin]} {
            set end [first_track [expr {[$box yMax] + $port_stub}] $upper_origin $upper_step]
            dict lappend port_wires [$net getName] [list $x $y $end]
        } else {
            puts "clock: port [$port getName] left to the router"
        }
    }
}

set pre_routes {}
set stacked 0
set left {}
foreach net $trunk {
    set points {}
    foreach iterm [$net getITerms] {
        set point [stack_point $iterm]
        if {[llength $point]} {
            lappend points $point
        } else {
            lappend left "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set wires [expr {[dict exists $port_wires [$net getName]] ? [dict get $port_wires [$net getName]] : {}}]
    dict set pre_routes [$net getName] [list $points {} $wires]
    incr stacked [llength $points]
}
puts "clock: $stacked trunk pins with a via stack, [llength $left] left to the router"
foreach pin $left {
    puts "clock: no stack point in $pin"
}

# Crowded stacks
# The long Metal3 landings of two nets' stacks 0.96 um apart, as at the input and output of a buffer, stand
# nearer than the trunk's spacing. The router drops such stacks and routes their pins anew at the default
# width, so they take the square landings of TRUNK_CROWDED_VIAS instead. Elsewhere the long landings are kept,
# since they block fewer Metal3 tracks.
set crowded_vias [lmap name $TRUNK_CROWDED_VIAS { $tech findVia $name }]
set landings [lmap via $upper_vias { list [$via getTopLayer] {*}[via_box $via [[$via getTopLayer] getName]] }]
set window [expr {2 * [$block getDbUnitsPerMicron]}]
set stacks {}
dict for {name pre_route} $pre_routes {
    foreach point [lindex $pre_route 0] {
        lappend stacks [list $name {*}[lrange $point 0 1]]
    }
}
set stacks [lsort -integer -index 1 $stacks]
set crowded {}
for {set i 0} {$i < [llength $stacks]} {incr i} {
    set stack [lindex $stacks $i]
    lassign $stack name x y
    foreach other [lrange $stacks [expr {$i + 1}] end] {
        lassign $other other_name other_x other_y
        if {$other_x - $x > $window} {
            break
        }
        if {$other_name eq $name || abs($other_y - $y) > $window} {
            continue
        }
        foreach landing $landings {
            lassign $landing layer lx0 ly0 lx1 ly1
            set near [list [expr {$x + $lx0}] [expr {$y + $ly0}] [expr {$x + $lx1}] [expr {$y + $ly1}]]
            set far [list [expr {$other_x + $lx0}] [expr {$other_y + $ly0}] [expr {$other_x + $lx1}] \
                [expr {$other_y + $ly1}]]
            if {[box_distance $near $far] < 2 * [$layer getSpacing]} {
                dict set crowded $stack 1
                dict set crowded $other 1
            }
        }
    }
}
dict for {name pre_route} $pre_routes {
    lassign $pre_route points joins wires
    set points [lmap point $points {
        set key [list $name {*}[lrange $point 0 1]]
        list {*}$point [expr {[dict exists $crowded $key] ? $crowded_vias : $upper_vias}]
    }]
    dict set pre_routes $name [list $points $joins $wires]
}
puts "clock: [dict size $crowded] crowded stacks"

# Joins
# The router joins two stacks of one net that stand close together on Metal2 or Metal3, which is cheaper for
# it. Such stacks are therefore joined first on the trunk layers at the trunk's width: along a shared track on
# Metal4 or Metal5, or else by a turn from Metal4 to Metal5. Pairs are taken shortest first and only where they
# join parts not yet joined. A join keeps the trunk's spacing from the supply shapes and from the stacks and
# joins of other nets, or it is left out: the router drops a join that stands too near other shapes, and the
# stacks with it.
set join_via [$tech findVia $TRUNK_JOIN_VIA]
set join_distance [expr {round($TRUNK_JOIN_DISTANCE * [$block getDbUnitsPerMicron])}]
set reach [expr {[$port_layer getWidth] + 2 * [$port_layer getSpacing]}]

set obstacles {}
foreach supply [$block getNets] {
    if {![$supply isSpecial]} {
        continue
    }
    foreach swire [$supply getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend obstacles [list [$supply getName] [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] \
                    [$sbox xMax] [$sbox yMax]]
                continue
            }
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            lassign [$sbox getViaXY] vx vy
            foreach box [$via getBoxes] {
                lappend obstacles [list [$supply getName] [$box getTechLayer] [expr {[$box xMin] + $vx}] \
                    [expr {[$box yMin] + $vy}] [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
            }
        }
    }
}
dict for {name pre_route} $pre_routes {
    foreach point [lindex $pre_route 0] {
        lassign $point x y via uppers
        lassign [via_box [lindex $uppers end] [$port_layer getName]] px0 py0 px1 py1
        lappend obstacles [list $name $port_layer [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] \
            [expr {$y + $py1}]]
    }
}
set obstacles [lmap obstacle $obstacles {
    expr {[lindex $obstacle 1] in [list $port_layer $upper_layer] ? $obstacle : [continue]}
}]

dict for {name wires} $port_wires {
    foreach wire $wires {
        lassign $wire x y end
        lappend obstacles [list $name $port_layer [expr {$x - [$port_layer getWidth]}] [expr {min($y, $end)}] \
            [expr {$x + [$port_layer getWidth]}] [expr {max($y, $end)}]]
    }
}

# Whether a join of net name on layer, from first to second, keeps the trunk's spacing from every obstacle
# but the shapes of its own net that it ends on
proc join_is_clear {name layer first second} {
    global obstacles reach
    lassign [concat $first $second] ax ay bx by
    set x0 [expr {min($ax, $bx) - $reach}]
    set x1 [expr {max($ax, $bx) + $reach}]
    set y0 [expr {min($ay, $by) - $reach}]
    set y1 [expr {max($ay, $by) + $reach}]
    foreach obstacle $obstacles {
        lassign $obstacle owner shape_layer bx0 by0 bx1 by1
        if {$shape_layer ne $layer || $bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
            continue
        }
        set touched 0
        foreach point [list $first $second] {
            lassign $point x y
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                set touched 1
            }
        }
        if {$owner ne $name || !$touched} {
            return 0
        }
    }
    return 1
}

# Segments {layer first second} and Metal5 via points of a join from a to b, or nothing where none is clear
proc join_path {name a b} {
    global port_layer upper_layer
    lassign [concat $a $b] ax ay bx by
    if {$ay == $by} {
        set ways [list [list [list [list $upper_layer $a $b]] [list $a $b]]]
    } elseif {$ax == $bx} {
        set ways [list [list [list [list $port_layer $a $b]] {}]]
    } else {
        set ways [list \
            [list [list [list $port_layer $a [list $ax $by]] [list $upper_layer [list $ax $by] $b]] \
                [list [list $ax $by] $b]] \
            [list [list [list $upper_layer $a [list $bx $ay]] [list $port_layer [list $bx $ay] $b]] \
                [list $a [list $bx $ay]]]]
    }
    foreach way $ways {
        set clear 1
        foreach segment [lindex $way 0] {
            if {![join_is_clear $name {*}$segment]} {
                set clear 0
            }
        }
        if {$clear} {
            return $way
        }
    }
    return {}
}

proc join_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

set joined 0
foreach net $trunk {
    set name [$net getName]
    lassign [dict get $pre_routes $name] points joins wires
    set pairs {}
    for {set i 0} {$i < [llength $points]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
            lassign [concat [lrange [lindex $points $i] 0 1] [lrange [lindex $points $j] 0 1]] ax ay bx by
            if {abs($ax - $bx) <= $join_distance && abs($ay - $by) <= $join_distance} {
                lappend pairs [list [expr {abs($ax - $bx) + abs($ay - $by)}] $i $j]
            }
        }
    }
    set parents {}
    for {set i 0} {$i < [llength $points]} {incr i} {
        lappend parents $i
    }
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair length i j
        set root_i [join_root $parents $i]
        set root_j [join_root $parents $j]
        if {$root_i == $root_j} {
            continue
        }
        set way [join_path $name [lrange [lindex $points $i] 0 1] [lrange [lindex $points $j] 0 1]]
        if {![llength $way]} {
            continue
        }
        lset parents $root_i $root_j
        lappend joins $way
        foreach segment [lindex $way 0] {
            lassign $segment layer first second
            lassign [concat $first $second] ax ay bx by
            lappend obstacles [list $name $layer [expr {min($ax, $bx) - [$layer getWidth]}] \
                [expr {min($ay, $by) - [$layer getWidth]}] [expr {max($ax, $bx) + [$layer getWidth]}] \
                [expr {max($ay, $by) + [$layer getWidth]}]]
        }
    }
    dict set pre_routes $name [list $points $joins $wires]
    incr joined [llength $joins]
}
puts "clock: $joined pairs of stacks joined"

# Draws the stacks, joins and port wires of a trunk net as its only wire
proc draw_pre_route {net} {
    global pre_routes metal1 port_layer upper_layer trunk_rule join_via
    lassign [dict get $pre_routes [$net getName]] points joins wires
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $points] && ![llength $wires]} {
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
        lassign $point x y via uppers
        $encoder newPath $metal1 ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        foreach upper $uppers {
            $encoder addTechVia $upper
        }
    }
    foreach join $joins {
        lassign $join segments via_points
        foreach point $via_points {
            $encoder newPath $port_layer ROUTED
            $encoder addPoint {*}$point
            $encoder addTechVia $join_via
        }
        foreach segment $segments {
            lassign $segment layer first second
            $encoder newPath $layer ROUTED [$trunk_rule getLayerRule $layer]
            $encoder addPoint {*}$first
            $encoder addPoint {*}$second
        }
    }
    foreach wire $wires {
        lassign $wire x y end
        $encoder newPath $port_layer ROUTED [$trunk_rule getLayerRule $port_layer]
        $encoder addPoint $x $y
        $encoder addPoint $x $end
    }
    $encoder end
}

foreach net $trunk {
    draw_pre_route $net
}

# Macro edges
# The supply pins of the SRAMs reach their north and south edges on Metal4. A trunk on the first Metal5 track
# beyond such an edge drops onto it on Metal4 nearer to them than its spacing, and the router narrows that
# end. During routing a blockage on Metal5 along these edges keeps the trunks far enough out.
set blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $MACROS} {
        continue
    }
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $upper_layer [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + $reach}]]
    lappend blockages [odb::dbObstruction_create $block $upper_layer [$box xMin] [expr {[$box yMin] - $reach}] \
        [$box xMax] [$box yMin]]
}

# Wire of a trunk net that lies below the trunk layers or is narrower than the trunk, the router's patches
# aside, as a list of {layer xMin yMin xMax yMax}
proc narrowed_wire {net} {
    global port_layer upper_layer
    set pieces {}
    if {[$net getWire] eq "NULL"} {
        return $pieces
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} {
            continue
        }
        set layer [$shape getTechLayer]
        set level [$layer getRoutingLevel]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        if {$level < [$port_layer getRoutingLevel] || $level > [$upper_layer getRoutingLevel]
                || $width < 2 * [$layer getWidth]} {
            lappend pieces [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $pieces
}

# Routing
# A route that has not converged within the time limit stops with violations left, and the stage fails
# without a checkpoint.
detailed_route -output_drc $BUILD/reports/detail_route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT

# Narrowed trunks
# Where a trunk cannot keep its spacing, mostly beside the pads of the supply straps on Metal5, the router
# narrows a short piece of it to the default width. Such a net is routed again from its stacks with a
# blockage over that piece, for up to TRUNK_REROUTE_ROUNDS rounds. A piece below the trunk layers that
# touches a stack gets no blockage. One that touches none is a jog between two trunk wires, where the router
# found no room on the trunk layers, as at a supply via: it is blocked too, so that the next run goes round.
set round 0
while 1 {
    set narrowed {}
    foreach net $trunk {
        set pieces [narrowed_wire $net]
        if {![llength $pieces]} {
            continue
        }
        foreach piece $pieces {
            if {[[lindex $piece 0] getRoutingLevel] >= [$port_layer getRoutingLevel]} {
                lappend blockages [odb::dbObstruction_create $block {*}$piece]
            } else {
                lassign $piece layer x0 y0 x1 y1
                set at_stack 0
                foreach point [lindex [dict get $pre_routes [$net getName]] 0] {
                    lassign $point x y
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set at_stack 1
                    }
                }
                if {!$at_stack} {
                    lappend blockages [odb::dbObstruction_create $block {*}$piece]
                    puts "clock: [$net getName] routed again with its jog on [$layer getName] blocked"
                }
            }
        }
        lappend narrowed $net
    }

    puts "clock: [llength $narrowed] narrowed trunk nets after [incr round] routing runs"
    if {![llength $narrowed] || $round > $TRUNK_REROUTE_ROUNDS} {
        break
    }
    foreach net $narrowed {
        draw_pre_route $net
    }
    detailed_route -output_drc $BUILD/reports/detail_route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

set violations [router_markers $BUILD/reports/detail_route_drc.rpt]
if {$violations} {
    error "detailed routing left $violations violations, see $BUILD/reports/detail_route_drc.rpt"
}
check_antennas -report_file $BUILD/reports/detail_route_antennas.txt

save_stage detail_route
