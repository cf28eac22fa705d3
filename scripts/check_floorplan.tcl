# Floorplan and scan check of one placed level: one line per check, a non-zero exit on any failure

source flow/common.tcl

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$BUILD/detail_place.odb"}]
if {[file extension $input] eq ".def"} {
    read_layout_views
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare-cell rule of release 1.2, checked where its settings are given
set spare_rule [info exists ::env(SPARE_SETTINGS)]
if {$spare_rule} {
    source $::env(SPARE_SETTINGS)
    source [file join [file dirname $::env(SPARE_SETTINGS)] rules.tcl]
}

proc is_spare {inst} {
    global spare_rule SPARE_PREFIX
    expr {$spare_rule && [string match ${SPARE_PREFIX}_c* [$inst getName]]}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [expr {[info exists BLOCKS] && [llength $BLOCKS] > 0}]
set failures 0

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

file mkdir $BUILD/reports
set record [open $BUILD/reports/floorplan_check.txt w]

proc report {name passed figure} {
    global failures record
    set line [format "%-4s %-15s %s" [expr {$passed ? "PASS" : "FAIL"}] $name [string trim $figure]]
    puts $line
    puts $record $line
    if {!$passed} {
        incr failures
    }
}

# A check that stops with an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not run: [lindex [split $message \n] 0]"
    }
}

# Boxes are lists {xmin ymin xmax ymax} in database units.
proc box {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}
}

proc instances_of {master} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $master [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

proc signal_net {net} {
    expr {[$net getSigType] ni {POWER GROUND}}
}

# Outline
# At the top the notch's inner corner is the one vertex of the die inside its bounding box, and the core's
# notch is that corner moved in by the core's top and right margins. The other checks use this geometry.
check outline {
    if {$top_level} {
        foreach point [[$block getDieAreaPolygon] getPoints] {
            lassign $point x y
            if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
                set notch_x $x
                set notch_y $y
            }
        }
        if {![info exists notch_x]} {
            error "the die has no notch"
        }
        set core_notch_x [expr {$notch_x - ([$die xMax] - [$core xMax])}]
        set core_notch_y [expr {$notch_y - ([$die yMax] - [$core yMax])}]
        set core_area [expr {[microns [$core dx]] * [microns [$core dy]]
            - [microns [expr {[$core xMax] - $core_notch_x}]] * [microns [expr {[$core yMax] - $core_notch_y}]]}]

        set aspect [expr {double([$die dx]) / [$die dy]}]
        set width_share [expr {double([$die xMax] - $notch_x) / [$die dx]}]
        set height_share [expr {double([$die yMax] - $notch_y) / [$die dy]}]
        set passed [expr {abs($aspect / $OUTLINE_ASPECT - 1) < 0.01
            && abs($width_share - $NOTCH_WIDTH_SHARE) < 0.01 && abs($height_share - $NOTCH_HEIGHT_SHARE) < 0.01}]
        report outline $passed [format "die %.2f x %.2f um, width %.3f x height, notch %.3f of width and %.3f of height" \
            [microns [$die dx]] [microns [$die dy]] $aspect $width_share $height_share]
    } else {
        set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
        set aspect [expr {double([$core dy]) / [$core dx]}]
        report outline [expr {abs($aspect / $CORE_ASPECT_RATIO - 1) < 0.01}] \
            [format "core %.2f x %.2f um, height %.3f x width" [microns [$core dx]] [microns [$core dy]] $aspect]
    }
}

# Utilization
# Cells, SRAMs and partitions over the core, the L's core at the top. Fill and decap cells of a routed layout
# are left out.
check utilization {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    report utilization [expr {abs($utilization - $CORE_UTILIZATION) <= $CHECK_UTILIZATION_TOLERANCE}] \
        [format "%.1f%% (target %s%% within %s), cells %.0f um2, macros %.0f um2, core %.0f um2" \
            $utilization $CORE_UTILIZATION $CHECK_UTILIZATION_TOLERANCE $cell_area $macro_area $core_area]
}

# Channels between partitions
# The partitions stand in name order from the core's west edge along its south edge.
if {$top_level} {
    check channels {
        set partitions [instances_of $PARTITION]
        set names [lmap inst $partitions { $inst getName }]
        set problems {}
        if {$names ne $PARTITION_INSTANCES} {
            lappend problems "partitions are {$names}"
        }
        set widest 0
        set previous ""
        foreach inst $partitions {
            set box [$inst getBBox]
            if {[$box yMin] != [$core yMin]} {
                lappend problems "[$inst getName] is off the south edge"
            }
            if {$previous eq ""} {
                if {[$box xMin] != [$core xMin]} {
                    lappend problems "[$inst getName] is off the west edge"
                }
            } else {
                set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
                set widest [expr {max($widest, $gap)}]
                if {$gap < 0 || [microns $gap] > $CHECK_CHANNEL_MAX} {
                    lappend problems "[format %.2f [microns $gap]] um between [$previous getName] and [$inst getName]"
                }
            }
            set previous $inst
        }
        report channels [expr {[llength $problems] == 0}] \
            [format "widest %.2f um (at most %s) %s" [microns $widest] $CHECK_CHANNEL_MAX [join $problems {, }]]
    }
}

# Keep-outs
# No cell within the halo of a macro, no row or cell in the notch, and at the top no TopMetal1 supply wire over
# a partition, whose own grid owns that layer.
check keep-outs {
    set halos {}
    foreach {master halo} $CHECK_KEEPOUTS {
        foreach inst [instances_of $master] {
            lassign [box [$inst getBBox]] x0 y0 x1 y1
            set margin [expr {round($halo * $dbu)}]
            lappend halos [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    if {[llength $halos] == 0} {
        error "no instance matches CHECK_KEEPOUTS"
    }
    set problems {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [box [$inst getBBox]]
        foreach halo $halos {
            if {[overlaps $cell $halo]} {
                lappend problems "[$inst getName] in a macro halo"
                break
            }
        }
        if {$top_level && [lindex $cell 2] > $notch_x && [lindex $cell 3] > $notch_y} {
            lappend problems "[$inst getName] in the notch"
        }
    }
    if {$top_level} {
        set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
        foreach row [$block getRows] {
            if {[overlaps [box [$row getBBox]] $notch]} {
                lappend problems "row [$row getName] in the notch"
            }
        }
        set partition_boxes [lmap inst [instances_of $PARTITION] { box [$inst getBBox] }]
        foreach name {VDD VSS} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                        continue
                    }
                    foreach partition $partition_boxes {
                        if {[overlaps [box $wire] $partition]} {
                            lappend problems "$name TopMetal1 over a partition"
                        }
                    }
                }
            }
        }
    }
    report keep-outs [expr {[llength $problems] == 0}] \
        "[llength $problems] intrusions into [llength $halos] halos[expr {$top_level ? ", the notch and the partitions' TopMetal1" : ""}] [join [lrange $problems 0 4] {, }]"
}

# Pin sides
# Each signal port lies on the edge that its group names. At the top the ring also keeps to the mouth of the
# channel between partitions 2 and 3; in the partition every pin is on the north edge, the decoded output in
# the east third and the rest in the west span.
proc port_edge {box} {
    global die top_level notch_x notch_y
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {$top_level && [$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
        return notch
    } elseif {$top_level && [$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        return notch
    }
    return inside
}

check pin-sides {
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![signal_net [$bterm getNet]]} {
            continue
        }
        incr count
        set name [$bterm getName]
        set box [$bterm getBBox]
        set edge [port_edge $box]
        if {$top_level} {
            set expected ""
            foreach {side patterns} $CHECK_PIN_EDGES {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set expected $side
                    }
                }
            }
            set placed [expr {$edge eq $expected}]
            if {$placed && [string match ring_* $name]} {
                lassign [instances_of $PARTITION] chan0 chan1 chan2 chan3
                set placed [expr {[$box xMin] >= [[$chan2 getBBox] xMax] && [$box xMax] <= [[$chan3 getBBox] xMin]}]
            }
        } else {
            set x [microns [expr {[$box xMin] - [$die xMin]}]]
            set decoded 0
            foreach pattern $PIN_DECODED_PORTS {
                if {[string match $pattern $name]} {
                    set decoded 1
                }
            }
            if {$decoded} {
                set placed [expr {$edge eq "north" && $x >= [microns [$die dx]] * 2 / 3}]
            } else {
                set placed [expr {$edge eq "north" && $x <= $PIN_WEST_SPAN}]
            }
        }
        if {!$placed} {
            lappend misplaced "$name ($edge)"
        }
    }
    report pin-sides [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] of $count ports off their edge [join [lrange $misplaced 0 4] {, }]"
}

# Macro orientation
# The partitions stand as drawn, pins north. The top's SRAM keeps its supply stripes upright. In the
# partition the SRAMs form facing pairs from south to north, the lower one mirrored, so that both pin edges
# face the channel between them.
proc pin_edge_faces {inst} {
    expr {[$inst getOrient] in {R0 MY} ? "south" : ([$inst getOrient] in {MX R180} ? "north" : "side")}
}

check orientation {
    set problems {}
    set summary {}
    if {$top_level} {
        if {[llength [instances_of $PARTITION]] != [llength $PARTITION_INSTANCES]
                || [llength [instances_of $SCHEDULER_SRAM]] != 1} {
            error "the partitions or the SRAM are missing"
        }
        foreach inst [instances_of $PARTITION] {
            if {[$inst getOrient] ne "R0"} {
                lappend problems "[$inst getName] [$inst getOrient]"
            }
        }
        foreach inst [instances_of $SCHEDULER_SRAM] {
            lappend summary "[$inst getName] [$inst getOrient]"
            if {[pin_edge_faces $inst] eq "side"} {
                lappend problems "[$inst getName] [$inst getOrient]"
            }
        }
    } else {
        set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
            [instances_of [lindex $MACROS 0]]]
        if {[llength $srams] != 2 * [llength $MACRO_PAIRS]} {
            error "[llength $srams] SRAMs for [llength $MACRO_PAIRS] pairs"
        }
        foreach {lower upper} $srams {
            lappend summary "[$lower getOrient]/[$upper getOrient]"
            if {[pin_edge_faces $lower] ne "north" || [pin_edge_faces $upper] ne "south"} {
                lappend problems "[$lower getName] [$lower getOrient] under [$upper getName] [$upper getOrient]"
            }
        }
    }
    if {[llength $problems]} {
        report orientation 0 "[llength $problems] turned: [join $problems {, }]"
    } else {
        report orientation 1 [join $summary {, }]
    }
}

# Routing layers
# No signal pin or wire above the top signal layer, and the router held to it.
check routing-layers {
    set tech [ord::get_db_tech]
    set top_level_index [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
    set problems {}
    if {[$block getMaxRoutingLayer] > $top_level_index} {
        lappend problems "routing allowed up to level [$block getMaxRoutingLayer]"
    }
    foreach bterm [$block getBTerms] {
        if {![signal_net [$bterm getNet]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level_index} {
                    lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set wired 0
    foreach net [$block getNets] {
        if {![signal_net $net] || [$net getWire] eq "NULL"} {
            continue
        }
        incr wired
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level_index} {
                lappend problems "[$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    report routing-layers [expr {[llength $problems] == 0}] \
        "[llength $problems] signal shapes above $MAX_ROUTING_LAYER, $wired nets routed [join [lrange $problems 0 4] {, }]"
}

# Scan chains
# Each scan_in bit is followed through buffers, scan flops (SCD to Q) and the partitions' own chains to the
# scan_out bit of the same index. Every scan flop must lie on a chain with its SCE driven from scan_en.
proc single_input_cell {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![signal_net_of $iterm]} {
            continue
        }
        switch [[$iterm getMTerm] getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

proc signal_net_of {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [signal_net $net]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Next steps of a chain from a net: scan flops, partition scan inputs and scan_out ports, through buffers
proc chain_steps {net} {
    global SCAN_FLOP SCAN_OUT_PORT block
    set steps {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match "$SCAN_OUT_PORT\\\[*" [$bterm getName]]} {
                lappend steps [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] getName] eq $SCAN_FLOP && $pin eq "SCD"} {
                lappend steps [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend steps [list block $inst $pin]
            } elseif {[single_input_cell $inst]} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $steps
}

# Driver of a net, followed back through buffers to a port
proc source_port {net} {
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [single_input_cell [$iterm getInst]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[[$input getMTerm] getIoType] eq "INPUT"} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# At the top, chain n k + j is chain j of partition k, where each partition has n chains.
proc partition_chain {index} {
    global PARTITION PARTITION_INSTANCES SCAN_IN_PORT
    set per_partition 0
    foreach mterm [[[ord::get_db] findMaster $PARTITION] getMTerms] {
        if {[string match "$SCAN_IN_PORT\\\[*" [$mterm getName]]} {
            incr per_partition
        }
    }
    set partition [lindex $PARTITION_INSTANCES [expr {$index / $per_partition}]]
    return "$partition.$SCAN_IN_PORT\[[expr {$index % $per_partition}]\]"
}

check scan-chains {
    set scan_in_bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.*)\[\d+\]$} [$bterm getName] -> base] && $base eq $SCAN_IN_PORT} {
            lappend scan_in_bits [$bterm getName]
        }
    }
    set scan_in_bits [lsort -dictionary $scan_in_bits]
    set problems {}
    set lengths {}
    set on_chains {}
    set scan_enable_nets {}
    foreach port $scan_in_bits {
        regexp {\[(\d+)\]} $port -> index
        set net [[$block findBTerm $port] getNet]
        set flops 0
        set through {}
        set end ""
        for {set hops 0} {$hops < 100000} {incr hops} {
            set steps [chain_steps $net]
            if {[llength $steps] != 1} {
                lappend problems "chain $index: [llength $steps] ways on from [$net getName]"
                break
            }
            lassign [lindex $steps 0] kind object pin
            if {$kind eq "port"} {
                set end $object
                break
            } elseif {$kind eq "flop"} {
                if {[dict exists $on_chains [$object getName]]} {
                    lappend problems "chain $index: [$object getName] twice"
                    break
                }
                dict set on_chains [$object getName] $index
                incr flops
                if {[source_port [[$object findITerm SCE] getNet]] ne "scan_en"} {
                    lappend problems "chain $index: SCE of [$object getName] not from scan_en"
                }
                set net [[$object findITerm Q] getNet]
            } else {
                lappend through [$object getName]
                if {$top_level && "[$object getName].$pin" ne [partition_chain $index]} {
                    lappend problems "chain $index runs through [$object getName].$pin"
                }
                set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
            }
        }
        if {$end ne "$SCAN_OUT_PORT\[$index\]"} {
            lappend problems "chain $index ends at '$end'"
        }
        if {[llength $through] == 0} {
            lappend lengths "$index: $flops"
        }
    }
    set scan_flops [llength [lmap inst [instances_of $SCAN_FLOP] {
        if {[is_spare $inst] && ![dict exists $on_chains [$inst getName]]} continue
        set inst
    }]]
    if {[dict size $on_chains] != $scan_flops} {
        lappend problems "[expr {$scan_flops - [dict size $on_chains]}] of $scan_flops scan flops on no chain"
    }
    if {[llength $scan_in_bits] != $CHECK_SCAN_CHAINS} {
        lappend problems "[llength $scan_in_bits] chains, expected $CHECK_SCAN_CHAINS"
    }
    set through_partitions [expr {[llength $scan_in_bits] - [llength $lengths]}]
    set figure "[llength $scan_in_bits] chains"
    if {$through_partitions} {
        append figure " ($through_partitions through the partitions)"
    }
    report scan-chains [expr {[llength $problems] == 0}] \
        "$figure, flops [join $lengths {, }] [join [lrange $problems 0 4] {, }]"
}

# Crossing of the strip
# Every wire between the street and the east region passes the notch's west edge in the strip above
# partition 3. The nets with pins on both sides of that edge are counted against the horizontal Metal3 and
# Metal5 tracks that cross it between partition 3 and the notch.
if {$top_level} {
    check strip-crossing {
        set strip_bottom [[[lindex [instances_of $PARTITION] 3] getBBox] yMax]
        set tracks 0
        foreach name {Metal3 Metal5} {
            set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
            foreach y [$grid getGridY] {
                if {$y > $strip_bottom && $y < $notch_y} {
                    incr tracks
                }
            }
        }
        set crossing 0
        foreach net [$block getNets] {
            if {![signal_net $net]} {
                continue
            }
            set west 0
            set east 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    set box [$iterm getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                } else {
                    set x [lindex [$inst getLocation] 0]
                }
                if {$x < $notch_x} {
                    set west 1
                } else {
                    set east 1
                }
            }
            foreach bterm [$net getBTerms] {
                if {[[$bterm getBBox] xMin] < $notch_x} {
                    set west 1
                } else {
                    set east 1
                }
            }
            incr crossing [expr {$west && $east}]
        }
        if {$tracks == 0} {
            error "no horizontal tracks in the strip"
        }
        set share [expr {double($crossing) / $tracks}]
        report strip-crossing [expr {$share <= $CHECK_STRIP_MAX_SHARE}] \
            [format "%d nets on %d tracks (%.1f%%, at most %.0f%%), strip %.2f um high" $crossing $tracks \
                [expr {100 * $share}] [expr {100 * $CHECK_STRIP_MAX_SHARE}] [microns [expr {$notch_y - $strip_bottom}]]]
    }
}

# Spare cells
# Each cluster holds the settings' mix, their number follows from the level's logic instances, no spare or tie
# stands in a keep-out, and every register lies within the rule's distance of a cluster's centre. Every input of
# an unused spare is tied by a tie cell of its own cluster, within the fanout limit, the flops' reset high and
# every other input low. A spare with an input off its cluster's tie nets has been taken into the logic by a
# later fix and is counted as used. A used spare must have every input connected and drive a net, and an unused
# one must drive none; the rest of a used spare's pins, and the ties that it left, are that fix's to check.
if {$spare_rule} {
    proc cell_centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    set clusters {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && [regexp "^(${SPARE_PREFIX}_c\\d+)_(tie)?" [$inst getName] -> cluster tie]} {
            dict lappend clusters $cluster [list $inst [expr {$tie ne ""}]]
        }
    }

    check spare-placement {
        lassign [spare_logic $block] logic registers
        set expected [spare_cluster_count $logic]
        set keepouts [spare_keepouts $block]
        set area [lindex [spare_rows $block $keepouts] 1]
        set reach [spare_reach $area $expected]
        set mix {}
        foreach {role master count} $SPARE_CLUSTER {
            dict incr mix $master $count
        }
        # A level whose flow puts the clusters in at placement sizes them from the logic that it predicts for
        # the routed level, and may stand SPARE_COUNT_TOLERANCE clusters off the count of the routed logic.
        set tolerance [expr {[info exists SPARE_COUNT_TOLERANCE] ? $SPARE_COUNT_TOLERANCE : 0}]
        set problems {}
        if {abs([dict size $clusters] - $expected) > $tolerance} {
            lappend problems "[dict size $clusters] clusters"
        }
        set centres {}
        set spares 0
        dict for {cluster members} $clusters {
            set found {}
            set xs {}
            set ys {}
            foreach member $members {
                lassign $member inst tie
                lassign [cell_centre $inst] x y
                lappend xs $x
                lappend ys $y
                if {!$tie} {
                    dict incr found [[$inst getMaster] getName]
                    incr spares
                }
                foreach keepout $keepouts {
                    if {[overlaps [box [$inst getBBox]] $keepout]} {
                        lappend problems "[$inst getName] in a keep-out"
                        break
                    }
                }
            }
            if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} {
                lappend problems "$cluster holds {$found}"
            }
            lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        set farthest 0
        set farthest_register ""
        foreach register $registers {
            lassign $register rx ry
            set nearest inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, abs($cx - $rx) + abs($cy - $ry))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_register $register
            }
        }
        if {[microns $farthest] > $reach} {
            lappend problems [format "a register at (%.1f %.1f) %.1f um from every cluster" \
                {*}[lmap value $farthest_register { microns $value }] [microns $farthest]]
        }
        report spare-placement [expr {[llength $problems] == 0}] [format \
            "%d clusters (%d expected from %d logic instances%s), %d spares, farthest register %.1f um from a cluster (at most %.1f) %s" \
            [dict size $clusters] $expected $logic [expr {$tolerance ? ", within $tolerance" : ""}] $spares \
            [microns $farthest] $reach [join [lrange $problems 0 4] {, }]]
    }

    check spare-ties {
        set tie_high [lindex $TIEHI_CELL_AND_PORT 0]
        set tie_low [lindex $TIELO_CELL_AND_PORT 0]
        set problems {}
        set pins 0
        set ties 0
        set used 0
        dict for {cluster members} $clusters {
            foreach member $members {
                lassign $member inst tie
                set drives ""
                set untied {}
                set open {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    set pin [[$iterm getMTerm] getName]
                    if {$tie || ($net ne "NULL" && ![signal_net $net])} {
                        continue
                    }
                    if {[$iterm isOutputSignal]} {
                        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                            set drives [$net getName]
                        }
                    } elseif {[$iterm isInputSignal]} {
                        if {$net eq "NULL"} {
                            lappend open $pin
                            continue
                        }
                        set on_tie 0
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal] && [string match ${cluster}_tie* [[$other getInst] getName]]} {
                                set on_tie 1
                            }
                        }
                        if {!$on_tie} {
                            lappend untied $pin
                        }
                    }
                }
                if {[llength $untied]} {
                    incr used
                    if {$drives eq ""} {
                        lappend problems "[$inst getName] used (inputs [join $untied {, }]) with its output open"
                    }
                    if {[llength $open]} {
                        lappend problems "[$inst getName] used with inputs [join $open {, }] open"
                    }
                    continue
                }
                if {$drives ne ""} {
                    lappend problems "[$inst getName] drives $drives with every input tied"
                }
                if {![$inst isDoNotTouch]} {
                    lappend problems "[$inst getName] not do-not-touch"
                }
                if {$tie} {
                    incr ties
                    set loads 0
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set net [$iterm getNet]
                            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
                        }
                    }
                    if {$loads > $TIE_MAX_FANOUT} {
                        lappend problems "[$inst getName] drives $loads pins"
                    }
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
                        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] open"
                        continue
                    }
                    set net [$iterm getNet]
                    if {$net eq "NULL" || ![signal_net $net]} {
                        continue
                    }
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    incr pins
                    set driver ""
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                    set wanted [expr {$pin in $SPARE_TIE_HIGH_PINS ? $tie_high : $tie_low}]
                    if {$driver eq "" || ![string match ${cluster}_tie* [$driver getName]]
                            || [[$driver getMaster] getName] ne $wanted} {
                        lappend problems "[$inst getName]/$pin on [$net getName]"
                    }
                }
            }
        }
        report spare-ties [expr {[llength $problems] == 0 && $pins > 0}] \
            "$pins inputs of unused spares on $ties tie cells of their clusters, $used spares used [join [lrange $problems 0 4] {, }]"
    }
}

set summary [expr {$failures ? "$failures failed" : "all passed"}]
puts "floorplan check of $DESIGN_NAME in [file tail $input]: $summary"
puts $record "floorplan check of $DESIGN_NAME in [file tail $input]: $summary"
close $record
if {$failures} {
    exit 1
}
