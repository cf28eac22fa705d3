# ECO lost_blocks, second stage: detailed routing of the touched nets
#
# The router goes on from what is left of the touched nets' wires. A trunk that gained a leaf buffer has lost
# its wire with the incremental global route, so each of its pins gets the trunk's via stack again, as in 1.0's
# routing stage, and the router joins them on the trunk layers.

source flow/common.tcl
set ::clock_tree_built 1
source eco/lost_blocks/settings.tcl
set ECO_BUILD $::env(ECO_BUILD)

read_views {slow fast}
read_db $ECO_BUILD/patch.odb
source $SET_RC_TCL
read_sdc $SDC_FILE
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS

# Trunks keep to their rule and layers, as in 1.0's routing
set trunk [route_clock_trunks]

# Procedures of 1.0's routing stage for the trunk pin stacks and the trunk rule, read from its script so that
# both releases use the same ones
proc released_procs {file names} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    foreach name $names {
        set start [lsearch -regexp $lines "^proc $name "]
        if {$start < 0} {
            error "route: no proc $name in $file"
        }
        set body ""
        foreach line [lrange $lines $start end] {
            append body $line \n
            if {[info complete $body]} {
                break
            }
        }
        uplevel #0 $body
    }
}
released_procs flow/detail_route.tcl {via_box placed_box first_track box_distance stack_point narrowed_wire \
    draw_pre_route}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
lassign [[$block findTrackGrid [$tech findLayer Metal4]] getGridPatternX 0] x_origin x_count x_step
lassign [[$block findTrackGrid [$tech findLayer Metal3]] getGridPatternY 0] y_origin y_count y_step
set metal1 [$tech findLayer Metal1]
set metal1_spacing [$metal1 getSpacing]
set first_vias [lmap name [lindex $TRUNK_STACK_VIAS 0] { $tech findVia $name }]
set crowded_vias [lmap name $TRUNK_CROWDED_VIAS { $tech findVia $name }]
set port_layer [$tech findLayer [lindex [split $CLOCK_TRUNK_LAYERS -] 0]]
set upper_layer [$tech findLayer [lindex [split $CLOCK_TRUNK_LAYERS -] 1]]

set trunk_rule [$block findNonDefaultRule clock_trunk]
set join_via [$tech findVia $TRUNK_JOIN_VIA]

# Stacks of the trunks that gained a pin
# Every stack takes the square landings of 1.0's crowded stacks, which keep the trunk's spacing from any stack
# beside it.
set stream [open $ECO_BUILD/reports/patch_trunks.txt]
set trunk_names [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set pre_routes {}
foreach name $trunk_names {
    set net [$block findNet $name]
    set points {}
    foreach iterm [$net getITerms] {
        set point [stack_point $iterm]
        if {![llength $point]} {
            error "route: no stack point at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend points [list {*}$point $crowded_vias]
    }
    dict set pre_routes $name [list $points {} {}]
    draw_pre_route $net
    puts "route: $name drawn with [llength $points] stacks"
}

# Routing
# As in 1.0, a changed trunk that the router narrowed or took below the trunk layers away from a stack is
# routed again from its stacks with that piece blocked, up to TRUNK_REROUTE_ROUNDS times.
set blockages {}
set round 0
while 1 {
    detailed_route -output_drc $ECO_BUILD/reports/route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
    set narrowed {}
    foreach name $trunk_names {
        set net [$block findNet $name]
        foreach piece [narrowed_wire $net] {
            lassign $piece layer x0 y0 x1 y1
            set at_stack 0
            foreach point [lindex [dict get $pre_routes $name] 0] {
                lassign $point x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set at_stack 1
                }
            }
            puts "route: $name has [$layer getName] wire ($x0 $y0) to ($x1 $y1) off the trunk rule"
            if {[$layer getRoutingLevel] >= [$port_layer getRoutingLevel] || !$at_stack} {
                lappend blockages [odb::dbObstruction_create $block {*}$piece]
            }
            dict set narrowed $name $net
        }
    }
    incr round
    puts "route: [dict size $narrowed] changed trunks off the trunk rule after $round routing runs"
    if {![dict size $narrowed] || $round > $TRUNK_REROUTE_ROUNDS} {
        break
    }
    foreach net [dict values $narrowed] {
        draw_pre_route $net
    }
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

write_db $ECO_BUILD/route.odb
