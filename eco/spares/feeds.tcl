# Routing of release 1.2's ECO: global-route settings of 1.0's flow, and the top's clock feeds of the
# partitions under the trunk rule
#
# The nets from the top's last clock buffers into the partitions' clk pins load no register, latch or SRAM,
# so the trunk rule holds for them (specification, Clock), but 1.0's flow routed them as leaf nets at minimum
# width. Release 1.2 routes them again with the trunk rule: twice the minimum width and spacing, on the trunk
# layers alone. The router narrows any rule-bound wire to the layer's minimum where it enters a pin (it tapers),
# and a partition's clk pin lies on Metal4 at the partition's edge, so the wire into it comes out at minimum
# width; such a wire is widened afterwards to the rule's width, which the clk pin's own width (0.4 um) equals,
# as are the few short jogs that the router leaves at minimum width inside the rule-wide wire.

source scripts/clock_feeds.tcl

# Global-route settings of 1.0's flow, for an incremental global route
proc spare_global_route_settings {} {
    global MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT LAYER_ADJUSTMENTS
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
    if {[info exists LAYER_ADJUSTMENTS]} {
        dict for {layer adjustment} $LAYER_ADJUSTMENTS {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
}

# Puts the feeds under the trunk rule and its layers and takes their wires away, inside an incremental global
# route that then gives them new routes. Returns the feeds.
proc reroute_clock_feeds {leaf} {
    global CLOCK_TRUNK_LAYERS
    set feeds [block_clock_feeds $leaf]
    if {![llength $feeds]} {
        return {}
    }
    spare_global_route_settings
    global_route -start_incremental
    set names [lmap net $feeds { string map {[ \\[ ] \\]} [$net getName] }]
    foreach name $names {
        assign_ndr -ndr clock_trunk -net $name
    }
    route_nets_on_layers $CLOCK_TRUNK_LAYERS [get_nets $names]
    foreach net $feeds {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    return $feeds
}

# Widens the feeds' wires that the router left at minimum width
# A path of a feed on the trunk layers without the rule's width is written again with the rule's layer width:
# the router's taper into a block's pin ("pin"), and short jogs at a bend that the rule-wide wire around them
# covers ("wire"). Every other part of the wire is written back as it was. The layout's routing and DRC checks
# judge the widened wire. Returns the widened paths as {net layer place x0 y0 x1 y1} in database units.
proc widen_feed_wires {feeds} {
    global CLOCK_TRUNK_LAYERS BLOCKS
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set ndr [$block findNonDefaultRule clock_trunk]
    lassign [split $CLOCK_TRUNK_LAYERS -] lowest highest
    set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
    set highest_level [[$tech findLayer $highest] getRoutingLevel]
    set widened {}
    foreach net $feeds {
        # the blocks' pins of the net (the box around each pin's shapes), by the layers of its shapes
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $BLOCKS} {
                continue
            }
            set rect [$iterm getBBox]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    dict lappend pins [[$box getTechLayer] getName] \
                        [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }

        # the wire as a list of operations
        # The router writes each path from its own start, so junctions and extended points are not expected, and
        # a wire that holds one stops the stage rather than being written back wrongly.
        set ops {}
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {1} {
            set op [$decoder next]
            switch -- $op \
                $::odb::dbWireDecoder_PATH {
                    lappend ops [list path [$decoder getLayer] [$decoder getWireType] [$decoder getRule]]
                } $::odb::dbWireDecoder_POINT {
                    lappend ops [list point {*}[$decoder getPoint]]
                } $::odb::dbWireDecoder_TECH_VIA {
                    lappend ops [list tech_via [$decoder getTechVia]]
                } $::odb::dbWireDecoder_VIA {
                    lappend ops [list via [$decoder getVia]]
                } $::odb::dbWireDecoder_RECT {
                    lappend ops [list rect {*}[$decoder getRect]]
                } $::odb::dbWireDecoder_RULE {
                    # the rule of the path just begun
                    if {[lindex $ops end 0] ne "path"} {
                        error "feeds: [$net getName]: a rule outside a path's start"
                    }
                    lset ops end end [$decoder getRule]
                } $::odb::dbWireDecoder_END_DECODE {
                    break
                } default {
                    error "feeds: [$net getName]: wire operation $op is not handled"
                }
        }

        # narrow paths: a path's points on a trunk layer, without rule
        set count [llength $ops]
        for {set i 0} {$i < $count} {incr i} {
            set item [lindex $ops $i]
            if {[lindex $item 0] ne "path"} {
                continue
            }
            lassign [lrange $item end-2 end] layer type rule
            set level [$layer getRoutingLevel]
            if {$rule ne "NULL" || $level < $lowest_level || $level > $highest_level} {
                continue
            }
            set points {}
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set next [lindex $ops $j]
                if {[lindex $next 0] eq "point"} {
                    lappend points [lrange $next 1 2]
                } elseif {[lindex $next 0] ne "rect"} {
                    break
                }
            }
            if {[llength $points] < 2} {
                continue
            }
            set xs [lmap point $points { lindex $point 0 }]
            set ys [lmap point $points { lindex $point 1 }]
            set x0 [tcl::mathfunc::min {*}$xs]
            set x1 [tcl::mathfunc::max {*}$xs]
            set y0 [tcl::mathfunc::min {*}$ys]
            set y1 [tcl::mathfunc::max {*}$ys]
            set place "wire"
            foreach pin [expr {[dict exists $pins [$layer getName]] ? [dict get $pins [$layer getName]] : {}}] {
                lassign $pin px0 py0 px1 py1
                if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
                    set place "pin"
                }
            }
            set layer_rule [$ndr getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                error "feeds: the trunk rule has no width on [$layer getName]"
            }
            lset ops $i end $layer_rule
            lappend widened [list [$net getName] [$layer getName] $place $x0 $y0 $x1 $y1]
        }

        # the wire written again
        set shapes_before [wire_shapes $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin [$net getWire]
        foreach item $ops {
            set args [lrange $item 1 end]
            switch -- [lindex $item 0] {
                path {
                    lassign $args layer type rule
                    if {$rule eq "NULL"} {
                        $encoder newPath $layer $type
                    } else {
                        $encoder newPath $layer $type $rule
                    }
                }
                point { $encoder addPoint {*}$args }
                tech_via { $encoder addTechVia {*}$args }
                via { $encoder addVia {*}$args }
                rect { $encoder addRect {*}$args }
            }
        }
        $encoder end

        # Every shape but the widened segments must come back as it was.
        set shapes_after [wire_shapes $net]
        set changed [llength [lmap shape $shapes_after { expr {$shape in $shapes_before ? [continue] : $shape} }]]
        set expected [llength [lsearch -all -index 0 $widened [$net getName]]]
        if {[llength $shapes_after] != [llength $shapes_before] || $changed != $expected} {
            error "feeds: [$net getName]: the rewritten wire has [llength $shapes_after] shapes for\
                [llength $shapes_before], $changed changed for $expected widened"
        }
    }
    return $widened
}

# A net's wire as text: layer or via and box of each shape
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set text {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        lappend text $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    return $text
}

proc wire_shapes {net} {
    lmap {layer x0 y0 x1 y1} [wire_text $net] { list $layer $x0 $y0 $x1 $y1 }
}

# Layers of a trunk net's wire pieces off the trunk rule: outside the trunk layers, or narrower than twice the
# layer's minimum width. Vias and the router's patches are left out.
proc trunk_rule_misses {net} {
    global CLOCK_TRUNK_LAYERS
    if {[$net getWire] eq "NULL"} {
        return unrouted
    }
    set tech [ord::get_db_tech]
    lassign [split $CLOCK_TRUNK_LAYERS -] lowest highest
    set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
    set highest_level [[$tech findLayer $highest] getRoutingLevel]
    set misses {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} {
            continue
        }
        set layer [$shape getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < $lowest_level || $level > $highest_level
                || min([$shape getDX], [$shape getDY]) < 2 * [$layer getWidth]} {
            lappend misses [$layer getName]
        }
    }
    return $misses
}
