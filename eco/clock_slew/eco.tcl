# Routed repair of a level of release 2.4: the repairs of release 2.3, then repeaters on the SRAM clock taps
#
# Release 2.3's partition left the net from its SRAM tap buffer to the two SRAM clock buffers over the
# transition limit of clock paths (set_max_transition -clock_path 0.45 ns in the constraints): the tap buffer
# stands beside the clock root at the north-west corner, and the router took its wire down the west edge and
# round the east side of the SRAM stack to the channels, 3.0 mm for one buf_8. Its far pin read 0.48 ns on the
# flow's extracted wires at the slow corner and 0.58 ns in the sign-off's extraction.
#
# Each tap net that has a pin over CLOCK_SLEW_TARGET at the slow corner on the extracted wires gets a repeater
# of CLOCK_REPEATER_CELL beside its load nearest the tap's driver, which takes over all the net's loads. The
# tap's wire then ends there and the repeater drives the rest, so each net carries about half of the old
# wire. Every other cell keeps its place. The touched nets are routed again under the trunk rule, with the via
# stacks of the level's routing stage at their pins, and the trunk repairs of the routed stage run once more.
# The stage fails where a clock pin stays over the target, or where a net over it is not a tap net.

source flow/grade_150mhz/eco.tcl
source eco/clock_slew/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $BUILD/reports

# Procedures of a stage script, read from it so that both stages use the same ones
proc read_stage_procs {file names} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach name $names {
        if {![regexp -lineanchor "^proc $name \\{.*?^\\}$" $text body]} {
            error "clock slew: no proc $name in $file"
        }
        uplevel #0 $body
    }
}

# Extracted wires of the routed level, for timing in this session
proc extract_routed {name} {
    global RCX_RULES BUILD
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $BUILD/reports/$name.spef
    read_spef $BUILD/reports/$name.spef
}

# Names of the clock network's pins and ports, from the clock ports through buffers, inverters and clock gates
# to the sinks
proc clock_network_pins {} {
    set names {}
    lassign [clock_nets] trunk leaf
    foreach net [concat $trunk $leaf] {
        foreach iterm [$net getITerms] {
            dict set names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
        foreach bterm [$net getBTerms] {
            dict set names [$bterm getName] 1
        }
    }
    return $names
}

# Pins of the clock network over their transition limit at the slow corner, with the clock-path limit set to
# limit where one is given: a list of {pin slew}
proc clock_slew_misses {{limit ""}} {
    if {$limit ne ""} {
        set_max_transition -clock_path $limit [all_clocks]
    }
    set network [clock_network_pins]
    with_output_to_variable text {report_check_types -max_slew -violators -scenes slow -digits 3}
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin line_limit slew]
                && [dict exists $network $pin]} {
            lappend misses [list $pin $slew]
        }
    }
    return $misses
}

# Slow arrival of a pin, late edge
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
    if {![regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
        error "clock slew: no arrival at $pin"
    }
    return $late
}

extract_routed clock_slew_before
set report [open $BUILD/reports/clock_slew.txt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Net of a pin of the clock network whose driver's name matches a pattern (SRAM tap buffers by default), or
# nothing
proc tap_net {pin {pattern sram_tap_buffer*}} {
    global block
    if {[llength [split $pin /]] != 2} {
        return ""
    }
    lassign [split $pin /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
            return $net
        }
    }
    return ""
}

# Pins over the constraints' own limits that no repeater of this stage mends stop it.
foreach miss [clock_slew_misses] {
    if {[tap_net [lindex $miss 0]] eq ""} {
        error "clock slew: [lindex $miss 0] is over its limit at [lindex $miss 1] ns off any SRAM tap net"
    }
}

# Nets to repeat: the SRAM tap nets with a pin over the target. Other pins of the clock network over the
# target are under the constraints' limit on the flow's wires, and the clock-slew check of the sign-off runs
# judges them.
set misses [clock_slew_misses $CLOCK_SLEW_TARGET]
note "clock slew: [llength $misses] clock pins over $CLOCK_SLEW_TARGET ns at the slow corner on the flow's wires"
set nets {}
foreach miss $misses {
    lassign $miss pin slew
    set net [tap_net $pin]
    if {$net eq ""} {
        note "  before: $pin $slew ns, left: no SRAM tap net"
        continue
    }
    note "  before: $pin $slew ns, on the SRAM tap net [$net getName]"
    dict set nets [$net getName] $net
}

# SRAM clocks before, for the record
set sram_buffers [lsort [lmap inst [$block getInsts] {
    expr {[string match sram_clock_buffer* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set arrivals_before [dict create]
foreach name $sram_buffers {
    dict set arrivals_before $name [slow_arrival $name/X]
}

if {[dict size $nets]} {
    spare_global_route_settings
    global_route -start_incremental

    set released {}
    foreach inst [$block getInsts] {
        dict set released [$inst getName] [$inst getLocation]
    }
    set touched {}
    set repeaters {}
    dict for {name net} $nets {
        set driver_term ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_term $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 2} {
            error "clock slew: $name has [llength $loads] load, and a repeater beside it would take no wire off"
        }
        set driver_box [$driver_term getBBox]
        set nearest ""
        foreach load $loads {
            set box [$load getBBox]
            set distance [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $load]
            }
        }
        lassign [[lindex $nearest 1] getInst] near_inst
        lassign [$near_inst getLocation] x y
        set pins [lmap load $loads { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
        set repeater [insert_buffer -buffer_cell $CLOCK_REPEATER_CELL -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_repeater -net_name sram_repeat]
        set repeater [$block findInst [get_full_name $repeater]]
        lappend repeaters $repeater
        dict set touched $name $net
        set output_net [[$repeater findITerm X] getNet]
        dict set touched [$output_net getName] $output_net
        note [format "clock slew: %s on %s beside %s, which is %.0f um from the tap's driver %s" \
            [$repeater getName] $name [$near_inst getName] [expr {[lindex $nearest 0] / double($dbu)}] \
            [[$driver_term getInst] getName]]
    }

    # Room for the repeaters
    # The gaps beside the repeaters' places hold decap cells from the routing stage, which have no signal pins.
    # Those in a window round each place go, so that the repeater legalizes there while every other cell
    # stays locked. Fill takes the gaps that are left at the final stage.
    set window [expr {round($CLOCK_REPEATER_WINDOW * $dbu)}]
    set decaps_removed 0
    foreach repeater $repeaters {
        lassign [$repeater getLocation] x y
        foreach inst [$block getInsts] {
            if {![string match DECAP_* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] > $x - $window && [$box xMin] < $x + $window
                    && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
                dict unset released [$inst getName]
                odb::dbInst_destroy $inst
                incr decaps_removed
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement [list $CLOCK_REPEATER_WINDOW $CLOCK_REPEATER_WINDOW]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released $name] && [dict get $released $name] ne [$inst getLocation]} {
            incr moved
            note "clock slew: released cell $name moved"
        }
    }
    if {$moved} {
        error "clock slew: $moved released cells moved"
    }
    check_placement
    foreach repeater $repeaters {
        lassign [$repeater getLocation] x y
        note [format "clock slew: %s placed at (%.2f %.2f), %d decap cells taken out round the repeaters" \
            [$repeater getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $decaps_removed]
    }
    global_connect

    # Global routes of the touched nets, under the trunk rule and on its layers
    set names [lmap net [dict values $touched] { string map {[ \\[ ] \\]} [$net getName] }]
    foreach name $names {
        assign_ndr -ndr clock_trunk -net $name
    }
    route_nets_on_layers $CLOCK_TRUNK_LAYERS [get_nets $names]
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # Pin stacks of the touched nets, with the square landings of crowded stacks at every pin, since the
    # repeater's input and output stacks stand side by side
    read_stage_procs flow/detail_route.tcl {via_box placed_box first_track box_distance stack_point narrowed_wire \
        draw_pre_route}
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
    set pre_routes {}
    dict for {name net} $touched {
        set points {}
        foreach iterm [$net getITerms] {
            set point [stack_point $iterm]
            if {![llength $point]} {
                error "clock slew: no stack point at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend points [list {*}$point $crowded_vias]
        }
        dict set pre_routes $name [list $points {} {}]
        draw_pre_route $net
    }

    # Detailed routing, with narrowed pieces blocked and routed again as in the routing stage, and with the
    # routing stage's Metal5 blockages along the SRAMs' north and south edges, beyond which a trunk would drop
    # onto their supply pins' Metal4 ends nearer than its spacing
    set reach [expr {[$port_layer getWidth] + 2 * [$port_layer getSpacing]}]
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
    set round 0
    while 1 {
        detailed_route -output_drc $BUILD/reports/clock_slew_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
        set narrowed {}
        dict for {name net} $touched {
            foreach piece [narrowed_wire $net] {
                lassign $piece layer x0 y0 x1 y1
                set at_stack 0
                foreach point [lindex [dict get $pre_routes $name] 0] {
                    lassign $point x y
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set at_stack 1
                    }
                }
                note "clock slew: $name has [$layer getName] wire ($x0 $y0) to ($x1 $y1) off the trunk rule"
                if {[$layer getRoutingLevel] >= [$port_layer getRoutingLevel] || !$at_stack} {
                    lappend blockages [odb::dbObstruction_create $block {*}$piece]
                }
                dict set narrowed $name $net
            }
        }
        incr round
        note "clock slew: [dict size $narrowed] touched nets off the trunk rule after $round routing runs"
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
    set violations [router_markers $BUILD/reports/clock_slew_drc.rpt]
    if {$violations} {
        error "clock slew: detailed routing left $violations violations, see $BUILD/reports/clock_slew_drc.rpt"
    }

    # The routed stage's trunk work once more: widths, then patches and spacing
    lassign [clock_nets] trunk leaf
    widen_trunks $trunk {}
    if {[info exists ::env(TRUNK_REPAIR)]} {
        source flow/grade_150mhz/trunk_repair.tcl
    }
}

# Result on the extracted wires
set left {}
if {[dict size $nets]} {
    extract_routed clock_slew_after
    foreach miss [clock_slew_misses $CLOCK_SLEW_TARGET] {
        lassign $miss pin slew
        if {[tap_net $pin] ne "" || [tap_net $pin sram_repeater*] ne ""} {
            lappend left $miss
            note "  after: $pin $slew ns, on a repeated net"
        } else {
            note "  after: $pin $slew ns, left: no SRAM tap net"
        }
    }
}
foreach pin [concat [lmap name $sram_buffers { string cat $name /A }] \
        [lmap inst [$block getInsts] { expr {[string match sram_repeater* [$inst getName]] ? "[$inst getName]/A" : [continue]} }]] {
    with_output_to_variable text {report_slews $pin}
    note "clock slew: [string trim $text]"
}
foreach name $sram_buffers {
    set after [slow_arrival $name/X]
    note [format "clock slew: %s/X slow arrival %.3f ns, %.3f before" $name $after [dict get $arrivals_before $name]]
}
close $report
if {[llength $left]} {
    error "clock slew: [llength $left] clock pins still over $CLOCK_SLEW_TARGET ns, see $BUILD/reports/clock_slew.txt"
}
save_stage eco
