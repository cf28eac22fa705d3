# Decap, via stacks at the clock trunk pins, detailed routing and antenna check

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
# layers. Each trunk pin therefore gets a stack of vias from Metal1 to Metal4 first, at a point on the
# vertical tracks and the Metal3 tracks inside its Metal1 shape, which the router keeps and routes from. A pin
# with no such point is left to the router.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
lassign [[$block findTrackGrid [$tech findLayer Metal4]] getGridPatternX 0] x_origin x_count x_step
lassign [[$block findTrackGrid [$tech findLayer Metal3]] getGridPatternY 0] y_origin y_count y_step
set first_vias [lmap name [lindex $TRUNK_STACK_VIAS 0] { $tech findVia $name }]
set upper_vias [lmap name [lrange $TRUNK_STACK_VIAS 1 end] { $tech findVia $name }]

# Returns {x y via} for the first grid point of a pin where the first via's Metal1 enclosure fits inside one
# of the pin's Metal1 shapes, or nothing.
proc stack_point {iterm} {
    global first_vias x_origin x_step y_origin y_step
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            switch [$inst getOrient] {
                R0 {}
                MX { lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1 }
                MY { lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1 }
                default { return {} }
            }
            lappend shapes [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
        }
    }
    foreach via $first_vias {
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal1"} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ex0 ey0 ex1 ey1
            }
        }
        foreach shape $shapes {
            lassign $shape x0 y0 x1 y1
            set x [expr {$x_origin + int(ceil(double($x0 - $ex0 - $x_origin) / $x_step)) * $x_step}]
            set y [expr {$y_origin + int(ceil(double($y0 - $ey0 - $y_origin) / $y_step)) * $y_step}]
            if {$x + $ex1 <= $x1 && $y + $ey1 <= $y1} {
                return [list $x $y $via]
            }
        }
    }
    return {}
}

set stacked 0
set left {}
set metal1 [$tech findLayer Metal1]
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
    if {![llength $points]} {
        continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
        lassign $point x y via
        $encoder newPath $metal1 ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        foreach via $upper_vias {
            $encoder addTechVia $via
        }
    }
    $encoder end
    incr stacked [llength $points]
}
puts "clock: $stacked trunk pins with a via stack, [llength $left] left to the router"
foreach pin $left {
    puts "clock: no stack point in $pin"
}

# Routing
# A route that has not converged within the time limit stops with violations left, and the stage fails
# without a checkpoint.
detailed_route -output_drc $BUILD/reports/detail_route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
set violations [router_markers $BUILD/reports/detail_route_drc.rpt]
if {$violations} {
    error "detailed routing left $violations violations, see $BUILD/reports/detail_route_drc.rpt"
}
check_antennas -report_file $BUILD/reports/detail_route_antennas.txt

save_stage detail_route
