# Detailed routing of a level of release 2.0, the trunks' last jogs, then the top's clock feeds of the partitions
# under the trunk rule
#
# The level's own stage routes every net. The nets from the top's last clock buffers into the partitions' clk
# pins load no register, so the trunk rule holds for them, but the level's stage takes a partition's pin for a
# sink and routes them as leaf nets. As in release 1.2's ECO, they are routed again with the trunk rule on the
# trunk layers, and the router's tapers into the partitions' pins are widened to the rule.

source flow/detail_route.tcl
source flow/grade_150mhz/trunk_widen.tcl

# Jogs left on Metal2 and Metal3
# The level's stage blocks a trunk's jog on the one layer that it took, and the router then jogs on the other.
# A jog that is left is blocked on both layers at once. Where the router left a stack's top at once and ran on
# Metal3 to another Metal4 track in the pin (top net clknet_8_45__f_clk in the first 2.0 builds, after four
# rounds), the stack moves to the end of that run, inside the pin. Each round routes such nets again, for up
# to TRUNK_REROUTE_ROUNDS rounds.
set lower_layers [lmap name {Metal2 Metal3} { $tech findLayer $name }]
set jog_blockages {}
for {set round 1} {$round <= $TRUNK_REROUTE_ROUNDS} {incr round} {
    set jogged {}
    foreach net $trunk {
        set name [$net getName]
        lassign [dict get $pre_routes $name] points joins wires
        set changed 0
        foreach piece [narrowed_wire $net] {
            lassign $piece layer x0 y0 x1 y1
            if {$layer ni $lower_layers} {
                continue
            }
            set index -1
            set at_stack -1
            foreach point $points {
                incr index
                lassign $point x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set at_stack $index
                }
            }
            if {$at_stack < 0} {
                foreach layer $lower_layers {
                    lappend jog_blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
                }
                set changed 1
                continue
            }
            lassign [lindex $points $at_stack] x y via uppers
            set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
            if {$x1 - $x0 > $y1 - $y0} {
                set far [expr {abs($x - $x0) < abs($x - $x1) ? $x1 - $half : $x0 + $half}]
                set moved [list $far $y]
            } else {
                set far [expr {abs($y - $y0) < abs($y - $y1) ? $y1 - $half : $y0 + $half}]
                set moved [list $x $far]
            }
            set inside 0
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                lassign $moved mx my
                if {$mx >= [$box xMin] && $mx <= [$box xMax] && $my >= [$box yMin] && $my <= [$box yMax]} {
                    set inside 1
                }
            }
            if {$inside} {
                lset points $at_stack [list {*}$moved $via $uppers]
                puts "clock: $name stack moved from ($x $y) to ($moved) along its run on [$layer getName]"
                set changed 1
            }
        }
        if {$changed} {
            dict set pre_routes $name [list $points $joins $wires]
            lappend jogged $net
            draw_pre_route $net
        }
    }
    puts "clock: [llength $jogged] trunk nets with jogs below the trunk layers, round $round"
    if {![llength $jogged]} {
        break
    }
    detailed_route -output_drc $BUILD/reports/detail_route_jogs_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
    if {[router_markers $BUILD/reports/detail_route_jogs_drc.rpt]} {
        error "detailed routing of the jogged trunks left violations, see $BUILD/reports/detail_route_jogs_drc.rpt"
    }
}
foreach blockage $jog_blockages {
    odb::dbObstruction_destroy $blockage
}

# Clock feeds of the partitions (top only)
set feeds [route_feeds_under_rule [lindex [clock_nets] 1] $BUILD/reports/detail_route_feeds_drc.rpt]

# Trunks and feeds off the rule
widen_trunks $trunk $feeds
save_stage detail_route
