# Clock trunks under the whole trunk rule on the routed level, at the end of the routed repairs (release 2.1)
#
# The trunk report judges every shape of a trunk, the router's patches and the spacing to other nets included.
# The routed 2.0 top missed it in two ways: a pin stack that the router patched at minimum width on Metal4, and
# trunk wires nearer than twice the minimum spacing to another net's wire or to a supply via's landing. This
# step mends both and routes what it touched again. The routed repair stage sources it after its own trunk work.

source scripts/clock_feeds.tcl
source scripts/trunk_rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_nets] trunk leaf
lappend trunk {*}[block_clock_feeds $leaf]
set limits [trunk_layer_limits]

# A net's wire as a list of operations, and back
proc wire_operations {net} {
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
                lset ops end end [$decoder getRule]
            } $::odb::dbWireDecoder_END_DECODE {
                break
            } default {
                error "trunk repair: [$net getName]: wire operation $op is not handled"
            }
    }
    return $ops
}

proc write_operations {net ops} {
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
}

# Spacing
# A trunk shape nearer than the rule spacing to another net's wire: that net is routed again around a blockage
# over the trunk shape. Near a fixed shape (a supply via's landing, a pin), the trunk net is routed again around
# a blockage over that shape instead; the feeds of the partitions are then widened at their tapers as after
# detailed routing, so the blockage reaches that much further.
proc spacing_misses {trunk limits} {
    set shapes {}
    foreach net $trunk {
        dict set shapes [$net getName] [trunk_wire_shapes $net]
    }
    return [trunk_spacing_misses $shapes $limits]
}

set shapes_before {}
foreach net $trunk {
    dict set shapes_before [$net getName] [trunk_wire_shapes $net]
}
set misses [trunk_spacing_misses $shapes_before $limits]

# Patches at minimum width on a trunk layer
# Where the router dropped a trunk pin's stack and entered the pin anew with plain vias, a stack that goes on to
# Metal5 has only the Via3 landing on Metal4, which it patches for area at minimum width. The patch is widened to
# the rule's width about its centre line; the neighbours nearer than the rule spacing to it are routed again
# below.
set rule_width [dict get $limits Metal4 rule_width]
set restacked {}
foreach net $trunk {
    set patched 0
    foreach miss [trunk_shape_misses $net $limits] {
        if {[lindex $miss 1] eq "patch"} {
            set patched 1
        }
    }
    if {!$patched} {
        continue
    }
    set ops {}
    set layer ""
    foreach item [wire_operations $net] {
        switch -- [lindex $item 0] {
            path {
                set layer [lindex $item 1]
            }
            tech_via {
                set via [lindex $item 1]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            rect {
                lassign [lrange $item 1 end] x0 y0 x1 y1
                if {[dict exists $limits [$layer getName]]} {
                    set grow [expr {($rule_width - min(abs($x1 - $x0), abs($y1 - $y0)) + 1) / 2}]
                    if {$grow > 0 && abs($x1 - $x0) < abs($y1 - $y0)} {
                        set item [list rect [expr {min($x0, $x1) - $grow}] $y0 [expr {max($x0, $x1) + $grow}] $y1]
                    } elseif {$grow > 0} {
                        set item [list rect $x0 [expr {min($y0, $y1) - $grow}] $x1 [expr {max($y0, $y1) + $grow}]]
                    }
                }
            }
        }
        lappend ops $item
    }
    write_operations $net $ops
    lappend restacked $net
}
puts "trunk repair: [llength $restacked] trunk nets with patches widened"

puts "trunk repair: [llength $misses] trunk shapes nearer than the rule spacing"
set blockages {}
set neighbours {}
set feeds_near_fixed 0
set feed_names [lmap net [block_clock_feeds $leaf] { $net getName }]
foreach miss $misses {
    lassign $miss name index layer_name distance x y label kind nx0 ny0 nx1 ny1
    set layer [$tech findLayer $layer_name]
    set grow [expr {[dict get $limits $layer_name rule_spacing] - [dict get $limits $layer_name min_spacing]}]
    if {[string match "net *" $label] && $kind in {wire patch via}} {
        set item [lindex [dict get $shapes_before $name] $index]
        lassign [lrange $item 2 5] x0 y0 x1 y1
        lappend blockages [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
            [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        lappend neighbours [string range $label 4 end]
        puts "trunk repair: $name $layer_name [format %.3f [expr {$distance / double($dbu)}]] um from $label ($kind), which is routed again"
    } elseif {$name in $feed_names} {
        set grow [expr {$grow + ($rule_width - [dict get $limits $layer_name min_width]) / 2}]
        lappend blockages [odb::dbObstruction_create $block $layer [expr {$nx0 - $grow}] [expr {$ny0 - $grow}] \
            [expr {$nx1 + $grow}] [expr {$ny1 + $grow}]]
        set feeds_near_fixed 1
        puts "trunk repair: $name $layer_name [format %.3f [expr {$distance / double($dbu)}]] um from $label ($kind), the feed is routed again"
    } else {
        puts "trunk repair: $name $layer_name [format %.3f [expr {$distance / double($dbu)}]] um from $label ($kind) is left"
    }
}
# A feed's jog below the trunk layers at its driver, where the feeds' own routing entered the pin off the
# stacks: the jog is blocked on Metal2 and Metal3, and the feed is routed again.
foreach net [block_clock_feeds $leaf] {
    foreach miss [trunk_shape_misses $net $limits] {
        lassign $miss rule kind name figure x0 y0 x1 y1
        if {$rule ne "layer" || $kind ne "wire"} {
            continue
        }
        foreach layer_name {Metal2 Metal3} {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
        }
        set feeds_near_fixed 1
        puts "trunk repair: [$net getName] jogs on $name at the driver, the feed is routed again"
    }
}

set neighbours [lsort -unique $neighbours]
if {[llength $neighbours]} {
    global_route -start_incremental
    foreach name $neighbours {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
if {$feeds_near_fixed} {
    route_feeds_under_rule $leaf $BUILD/reports/trunk_repair_feeds_drc.rpt
}

detailed_route -output_drc $BUILD/reports/trunk_repair_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
set violations [router_markers $BUILD/reports/trunk_repair_drc.rpt]
if {$violations} {
    error "trunk repair: routing left $violations violations, see $BUILD/reports/trunk_repair_drc.rpt"
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# From release 2.2 on, jogs below Metal4 at a pin as well
if {[info exists ::env(TRUNK_STACKS)]} {
    source flow/grade_150mhz/trunk_stacks.tcl
}

# What is left
set off_rule 0
foreach net $trunk {
    incr off_rule [llength [trunk_shape_misses $net $limits]]
}
puts "trunk repair: $off_rule trunk shapes off the layer or width rule, [llength [spacing_misses $trunk $limits]] nearer than the rule spacing"

