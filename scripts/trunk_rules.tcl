# Clock trunk rule: shapes of the trunk nets, judged by layer, width and spacing

namespace eval trunk_rules {
    variable bin_size 5000
    variable coarse_size 50000
    variable nearest {}
    variable walked 0
    variable pin_reach 0
}

# Smallest spacing of a routing layer in the technology LEF
# With a spacing table this is its first value (width 0, parallel run 0), which the table holds for any wire of
# that width. Returns {spacing source}.
proc trunk_rules::layer_spacing {layer} {
    if {[$layer hasV55SpacingRules]} {
        return [list [$layer findV55Spacing 0 0] "SPACINGTABLE, first value"]
    }
    return [list [$layer getSpacing] SPACING]
}

# Limits of each trunk layer in database units: layer name to a dict of min_width, rule_width, min_spacing,
# rule_spacing and spacing_source
proc trunk_layer_limits {} {
    global CLOCK_TRUNK_LAYERS
    set tech [ord::get_db_tech]
    lassign [split $CLOCK_TRUNK_LAYERS -] lowest highest
    set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
    set highest_level [[$tech findLayer $highest] getRoutingLevel]
    set limits {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $lowest_level || $level > $highest_level} {
            continue
        }
        lassign [trunk_rules::layer_spacing $layer] spacing source
        dict set limits [$layer getName] [dict create min_width [$layer getWidth] \
            rule_width [expr {2 * [$layer getWidth]}] min_spacing $spacing rule_spacing [expr {2 * $spacing}] \
            spacing_source $source]
    }
    return $limits
}

# Metal of a via on routing layers, relative to its origin: {layer x0 y0 x1 y1 ...}
proc trunk_rules::via_metal {via} {
    variable via_metal
    if {![info exists via_metal($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > 0} {
                lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        set via_metal($via) $boxes
    }
    return $via_metal($via)
}

proc trunk_rules::shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

# Shapes of a net's wire
# Each is {kind name x0 y0 x1 y1 metal}: kind is wire, patch or via, name is the layer or the via, and metal
# lists the shape's boxes as {layer x0 y0 x1 y1}, a via's on each of its metal layers.
proc trunk_wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    set shape [odb::dbShape]
    while {[$walk next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [trunk_rules::shape_via $shape]
            lassign [$shape getViaXY] x y
            set metal {}
            foreach {layer x0 y0 x1 y1} [trunk_rules::via_metal $via] {
                lappend metal [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
            lappend shapes [list via [$via getName] {*}$box $metal]
        } else {
            set layer [[$shape getTechLayer] getName]
            set kind [expr {[$walk isPatch] ? "patch" : "wire"}]
            lappend shapes [list $kind $layer {*}$box [list [list $layer {*}$box]]]
        }
    }
    return $shapes
}

# Boxes of a net's pins: {x0 y0 x1 y1} of each instance pin and port
proc trunk_rules::pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Whether a box touches or overlaps any of a list of boxes, each {x0 y0 x1 y1}
proc trunk_rules::touches {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            return 1
        }
    }
    return 0
}

# Layer and width misses of a trunk net
# Returns {unrouted} for a net without wire, or else one {rule kind name figure x0 y0 x1 y1} for each wire or
# patch off the trunk layers (rule layer) or narrower than the rule (rule width, figure its width), and for
# each via with metal off the trunk layers that stands on none of the net's pins (rule layer). Vias are not
# held to the rule width. A patch below the trunk layers that the router put on the landing of such a via, for
# the landing's area, belongs to the via stack at the pin and passes with it.
proc trunk_shape_misses {net {limits {}} {shapes {}}} {
    if {[$net getWire] eq "NULL"} {
        return [list unrouted]
    }
    if {![llength $limits]} {
        set limits [trunk_layer_limits]
    }
    if {![llength $shapes]} {
        set shapes [trunk_wire_shapes $net]
    }
    set pins [trunk_rules::pin_boxes $net]
    set pin_vias {}
    foreach item $shapes {
        lassign $item kind name x0 y0 x1 y1
        if {$kind eq "via" && [trunk_rules::touches $x0 $y0 $x1 $y1 $pins]} {
            lappend pin_vias [list $x0 $y0 $x1 $y1]
        }
    }
    set misses {}
    foreach item $shapes {
        lassign $item kind name x0 y0 x1 y1 metal
        if {$kind eq "via"} {
            set off 0
            foreach box $metal {
                if {![dict exists $limits [lindex $box 0]]} {
                    set off 1
                }
            }
            if {$off && ![trunk_rules::touches $x0 $y0 $x1 $y1 $pins]} {
                lappend misses [list layer via $name 0 $x0 $y0 $x1 $y1]
            }
            continue
        }
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {![dict exists $limits $name]} {
            if {$kind eq "patch" && [trunk_rules::touches $x0 $y0 $x1 $y1 $pin_vias]} {
                continue
            }
            lappend misses [list layer $kind $name $width $x0 $y0 $x1 $y1]
        } elseif {$width < [dict get $limits $name rule_width]} {
            lappend misses [list width $kind $name $width $x0 $y0 $x1 $y1]
        }
    }
    return $misses
}

# Spacing index
# A whole-block walk that compares every shape with every trunk shape is too slow at the top, so the trunk
# shapes are binned by location instead. Items are boxes, each {owner layer x0 y0 x1 y1}, where owner is the
# net whose own shapes are no neighbours (empty for none). Each item goes into the 5 um bins that it reaches
# when grown by margin, and into 50 um bins by which whole wires and special wires far from every item are
# passed over.
proc trunk_rules::index {items margin} {
    variable bin_size
    variable coarse_size
    variable item
    variable bin
    variable coarse
    variable reach
    variable pin_reach
    variable hit
    array unset item
    array unset bin
    array unset coarse
    array unset hit
    set reach $margin
    set pin_reach $margin
    set id 0
    foreach entry $items {
        lassign $entry owner layer x0 y0 x1 y1
        set item($id) $entry
        for {set i [expr {($x0 - $margin) / $bin_size}]} {$i <= ($x1 + $margin) / $bin_size} {incr i} {
            for {set j [expr {($y0 - $margin) / $bin_size}]} {$j <= ($y1 + $margin) / $bin_size} {incr j} {
                lappend bin($layer,$i,$j) $id
            }
        }
        for {set i [expr {($x0 - $margin) / $coarse_size}]} {$i <= ($x1 + $margin) / $coarse_size} {incr i} {
            for {set j [expr {($y0 - $margin) / $coarse_size}]} {$j <= ($y1 + $margin) / $coarse_size} {incr j} {
                set coarse($i,$j) 1
            }
        }
        incr id
    }
    return $id
}

# Box around a wire as {x0 y0 x1 y1}, or empty where the database gives none
proc trunk_rules::wire_box {wire} {
    if {[catch {
        set box [$wire getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }]} {
        return {}
    }
    return $corners
}

# Whether a box reaches any coarse bin of the index
proc trunk_rules::reaches {x0 y0 x1 y1} {
    variable coarse_size
    variable coarse
    for {set i [expr {$x0 / $coarse_size}]} {$i <= $x1 / $coarse_size} {incr i} {
        for {set j [expr {$y0 / $coarse_size}]} {$j <= $y1 / $coarse_size} {incr j} {
            if {[info exists coarse($i,$j)]} {
                return 1
            }
        }
    }
    return 0
}

# Gap between two boxes: 0 where they touch or overlap, the corner-to-corner distance where they are apart in
# both directions. Returns {gap x y}, the point midway across the gap.
proc trunk_rules::gap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set dx [expr {max(0, $ax0 - $bx1, $bx0 - $ax1)}]
    set dy [expr {max(0, $ay0 - $by1, $by0 - $ay1)}]
    set x [expr {($ax0 > $bx1) ? ($ax0 + $bx1) / 2.0 : (($bx0 > $ax1) ? ($bx0 + $ax1) / 2.0 \
        : (max($ax0, $bx0) + min($ax1, $bx1)) / 2.0)}]
    set y [expr {($ay0 > $by1) ? ($ay0 + $by1) / 2.0 : (($by0 > $ay1) ? ($by0 + $ay1) / 2.0 \
        : (max($ay0, $by0) + min($ay1, $by1)) / 2.0)}]
    list [expr {hypot($dx, $dy)}] $x $y
}

# Compares one shape of a neighbour with the items in its bins and keeps, for each item and neighbour, the
# nearest shape within the margin
proc trunk_rules::compare {layer x0 y0 x1 y1 net label kind {skip {}}} {
    variable bin_size
    variable item
    variable bin
    variable reach
    variable hit
    set seen {}
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
            if {![info exists bin($layer,$i,$j)]} {
                continue
            }
            foreach id $bin($layer,$i,$j) {
                if {[dict exists $seen $id]} {
                    continue
                }
                dict set seen $id 1
                lassign $item($id) owner - ax0 ay0 ax1 ay1
                if {$owner ne "" && $owner eq $net} {
                    continue
                }
                lassign [gap $ax0 $ay0 $ax1 $ay1 $x0 $y0 $x1 $y1] distance x y
                if {$distance >= $reach} {
                    continue
                }
                if {$skip ne "" && [{*}$skip $id]} {
                    continue
                }
                if {![info exists hit($id,$label)] || $distance < [lindex $hit($id,$label) 0]} {
                    set hit($id,$label) [list $distance $x $y $kind $x0 $y0 $x1 $y1]
                }
            }
        }
    }
}

# Metal of the trunk layers in a master, by instance pin and obstruction: {pin name layer x0 y0 x1 y1 ...}
proc trunk_rules::master_metal {master layers} {
    variable master_metal
    if {![info exists master_metal($master)]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in $layers} {
                        lappend boxes pin [$mterm getName] [$layer getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layers} {
                lappend boxes obstruction "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        set master_metal($master) $boxes
    }
    return $master_metal($master)
}

# Whether an item lies within pin_reach of its own net's pin on the instance being compared
proc trunk_rules::at_own_pin {id} {
    variable item
    variable pin_reach
    variable own_pins
    lassign $item($id) owner layer ax0 ay0 ax1 ay1
    if {![dict exists $own_pins $owner $layer]} {
        return 0
    }
    foreach pin [dict get $own_pins $owner $layer] {
        if {[lindex [gap $ax0 $ay0 $ax1 $ay1 {*}$pin] 0] < $pin_reach} {
            return 1
        }
    }
    return 0
}

# Neighbours of the indexed items on the given layers
# An instance's obstruction is not compared with an item within pin_reach (the margin unless set after the
# index) of the item's own pin on that instance, because an abstract covers its pins with obstruction. Returns {id label distance x y kind x0 y0 x1
# y1} for each item and neighbour within the margin, with the neighbour's nearest shape, and counts the nets
# whose wire was walked in the variable walked.
proc trunk_rules::neighbours {layers} {
    variable hit
    variable walked 0
    variable own_pins
    set block [ord::get_db_block]
    set layer_names {}
    foreach layer $layers {
        dict set layer_names [[ord::get_db_tech] findLayer $layer] $layer
    }
    set shape [odb::dbShape]

    # signal wires
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [wire_box $wire]
            if {![llength $box] || [reaches {*}$box]} {
                incr walked
                set name [$net getName]
                set walk [odb::dbWireShapeItr]
                $walk begin $wire
                while {[$walk next $shape]} {
                    if {[$shape isVia]} {
                        set via [shape_via $shape]
                        set metal [via_metal $via]
                        if {![llength $metal]} {
                            continue
                        }
                        lassign [$shape getViaXY] x y
                        foreach {layer x0 y0 x1 y1} $metal {
                            if {$layer in $layers} {
                                compare $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
                                    [expr {$y + $y1}] $name "net $name" "via [$via getName]"
                            }
                        }
                    } else {
                        set layer [$shape getTechLayer]
                        if {![dict exists $layer_names $layer]} {
                            continue
                        }
                        compare [dict get $layer_names $layer] [$shape xMin] [$shape yMin] [$shape xMax] \
                            [$shape yMax] $name "net $name" [expr {[$walk isPatch] ? "patch" : "wire"}]
                    }
                }
            }
        }

        # special wires
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![reaches [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    continue
                }
                set name [$net getName]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach part [$box getViaBoxes] {
                        set layer [$part getTechLayer]
                        if {[dict exists $layer_names $layer]} {
                            compare [dict get $layer_names $layer] [$part xMin] [$part yMin] [$part xMax] \
                                [$part yMax] $name "net $name" "special via [$via getName]"
                        }
                    }
                } elseif {[dict exists $layer_names [$box getTechLayer]]} {
                    compare [dict get $layer_names [$box getTechLayer]] [$box xMin] [$box yMin] [$box xMax] \
                        [$box yMax] $name "net $name" "special wire"
                }
            }
        }
    }

    # instance pins and obstructions
    set rect [odb::Rect 0 0 0 0]
    foreach inst [$block getInsts] {
        set metal [master_metal [$inst getMaster] $layers]
        if {![llength $metal]} {
            continue
        }
        set transform [$inst getTransform]
        set inst_name [$inst getName]
        set master_name [[$inst getMaster] getName]
        set pin_nets {}
        set own_pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set pin_nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        set placed {}
        foreach {kind pin layer x0 y0 x1 y1} $metal {
            $rect init $x0 $y0 $x1 $y1
            $transform apply $rect
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend placed $kind $pin $layer $box
            if {$kind eq "pin" && [dict exists $pin_nets $pin]} {
                set net [dict get $pin_nets $pin]
                set boxes [expr {[dict exists $own_pins $net $layer] ? [dict get $own_pins $net $layer] : {}}]
                dict set own_pins $net $layer [linsert $boxes end $box]
            }
        }
        foreach {kind pin layer box} $placed {
            if {![reaches {*}$box]} {
                continue
            }
            if {$kind eq "pin"} {
                set net [expr {[dict exists $pin_nets $pin] ? [dict get $pin_nets $pin] : ""}]
                compare $layer {*}$box $net "pin $inst_name/$pin ($master_name)" pin
            } else {
                compare $layer {*}$box "" "obstruction of $inst_name ($master_name)" obstruction \
                    trunk_rules::at_own_pin
            }
        }
    }

    # ports
    foreach bterm [$block getBTerms] {
        set net [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[dict exists $layer_names $layer]} {
                    compare [dict get $layer_names $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        $net "port [$bterm getName]" port
                }
            }
        }
    }

    set found {}
    foreach key [array names hit] {
        set split [string first , $key]
        lappend found [list [string range $key 0 [expr {$split - 1}]] [string range $key [expr {$split + 1}] end] \
            {*}$hit($key)]
    }
    return $found
}

# Spacing misses of trunk shapes
# shapes maps each net name to its trunk_wire_shapes. Each shape's metal on a trunk layer is compared with
# every shape of another net on that layer. Returns {net shape layer distance x y neighbour kind x0 y0 x1 y1}
# for each trunk shape and neighbour nearer than twice the layer's minimum spacing, where shape is the
# shape's place in its net's list. The search reaches twice as far, and the nearest neighbour within that
# reach is kept as {distance layer} in trunk_rules::nearest, or empty.
proc trunk_spacing_misses {shapes limits} {
    set items {}
    set origins {}
    set rule_margin 0
    dict for {layer limit} $limits {
        set rule_margin [expr {max($rule_margin, [dict get $limit rule_spacing])}]
    }
    dict for {net list} $shapes {
        set index 0
        foreach shape $list {
            foreach box [lindex $shape 6] {
                if {[dict exists $limits [lindex $box 0]]} {
                    lappend items [list $net {*}$box]
                    lappend origins [list $net $index]
                }
            }
            incr index
        }
    }
    trunk_rules::index $items [expr {2 * $rule_margin}]
    set trunk_rules::pin_reach $rule_margin
    set misses {}
    set trunk_rules::nearest {}
    foreach found [trunk_rules::neighbours [dict keys $limits]] {
        lassign $found id label distance x y kind
        lassign [lindex $items $id] net layer
        if {![llength $trunk_rules::nearest] || $distance < [lindex $trunk_rules::nearest 0]} {
            set trunk_rules::nearest [list $distance $layer]
        }
        if {$distance < [dict get $limits $layer rule_spacing]} {
            lappend misses [list {*}[lindex $origins $id] $layer $distance $x $y $label $kind {*}[lrange $found 6 9]]
        }
    }
    return $misses
}
