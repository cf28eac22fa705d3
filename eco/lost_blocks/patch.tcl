# ECO lost_blocks, first stage: the functional patch on release 1.0's routed top
#
# The patch's cells and nets come from cones.py as Tcl lists. This stage adds them, moves the changed register
# inputs onto the new cones, removes the 1.0 gates left without a load, hooks the new flops onto clk nets that
# have a free place and into the core scan chains, and places the new cells in free sites beside the cells that
# they join while every 1.0 cell stays locked. The routes of the touched nets are then updated by incremental
# global routing, and the detailed router goes on from what is left of their wires in the next stage.

source flow/common.tcl
set ::clock_tree_built 1
set ECO_BUILD $::env(ECO_BUILD)
source eco/lost_blocks/settings.tcl

read_views {slow fast}
read_db $::env(ECO_START)
source $SET_RC_TCL
read_sdc $SDC_FILE
unset_case_analysis [get_ports scan_en]
set_dont_use $DONT_USE_CELLS
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $ECO_BUILD/reports/patch.txt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Routing settings of 1.0's global route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
if {[info exists LAYER_ADJUSTMENTS]} {
    dict for {layer adjustment} $LAYER_ADJUSTMENTS {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -start_incremental

# Released cells and their places
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set released_count [dict size $released]

# Nets whose pins change, routed again
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Nets of the patch
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name in the released layout"
    }
    return $inst
}

proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        old {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "patch: no net $name in the released layout"
            }
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {\\ {}} $name]_$pin"]
                $iterm connect $net
            }
        }
        default {
            error "patch: no source of kind $kind"
        }
    }
    return $net
}

# New registers and gates
# The registers take the scan twin of their cell, as every 1.0 flop did, and their clock, scan input and
# scan enable are hooked up further down.
set scan_master [$db findMaster $SCAN_FLOP]
set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set new_flops {}
foreach entry $patch_registers {
    lassign $entry name master pins
    set flop [odb::dbInst_create $block $scan_master $name]
    if {$flop eq "NULL"} {
        error "patch: register $name exists already"
    }
    lappend new_cells $flop
    lappend new_flops $flop
}
foreach entry $patch_gates {
    lassign $entry name master pins
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "patch: cell $name exists already"
    }
    lappend new_cells $cell
}
foreach entry [concat $patch_registers $patch_gates] {
    lassign $entry name master pins
    set cell [$block findInst $name]
    dict for {pin reference} $pins {
        if {$pin eq "CLK" && [lindex $reference 0] eq "port"} {
            continue
        }
        set net [patch_net $reference]
        [$cell findITerm $pin] connect $net
        touch $net
    }
}
foreach flop $new_flops {
    [$flop findITerm SCE] connect $scan_enable
    touch $scan_enable
}

# Changed inputs of released registers
set dropped {}
foreach entry $patch_sinks {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend dropped [$old getName]
    set net [patch_net $reference]
    $iterm connect $net
    touch $net
    touch $old
}

# Dead gates
# A released gate whose output drives nothing once the patch is in is removed, and so in turn are the gates
# that fed only it. Clock cells, ties of scan and cells without logic are left alone.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
while {[llength $dropped]} {
    set dropped [lassign $dropped name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [dict exists $released [$driver getName]] == 0} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match *dfrbp* [$master getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dropped [[$iterm getNet] getName]
            touch [$iterm getNet]
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    dict unset touched $name
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
note "patch: [llength $patch_registers] registers and [llength $patch_gates] gates added,\
    [llength $patch_sinks] released register inputs moved, [llength $removed] gates removed"
set removed_file [open $ECO_BUILD/reports/removed_cells.txt w]
foreach cell [lsort -index 0 $removed] {
    puts $removed_file [join $cell "\t"]
}
close $removed_file

# Starting places
# A released cell stands at its centre, and each new cell is moved to the mean of the cells that it shares a
# net with, over a few rounds, so that a cone settles between its inputs and its load. Nets with many pins,
# such as scan_en's and the reset's, would pull every cell to the middle of the top and are not counted.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set neighbours {}
foreach cell $new_cells {
    set list {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $cell} {
                lappend list $other
            }
        }
    }
    dict set neighbours [$cell getName] $list
}

set places {}
proc settle {cells fixed rounds} {
    global neighbours places released
    for {set round 0} {$round < $rounds} {incr round} {
        foreach cell $cells {
            if {[dict exists $fixed [$cell getName]]} {
                continue
            }
            set xs {}
            set ys {}
            foreach pin [dict get $neighbours [$cell getName]] {
                set other [$pin getInst]
                if {[dict exists $released [$other getName]]} {
                    set box [$pin getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                } elseif {[dict exists $places [$other getName]]} {
                    lassign [dict get $places [$other getName]] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs]} {
                dict set places [$cell getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}
settle $new_cells {} 40

# Clock
# Every leaf buffer drives up to eight flops, the fanout limit, and near the register file only a few leaf nets
# of clk have a free place. A new flop joins such a net if one lies within ECO_CLOCK_REACH of its logic, and is
# placed among that net's flops, so that its clock arrives as theirs does. Otherwise it goes on a new leaf
# buffer, of the same cell as the nearest leaf buffer and fed from the same net, which must have a free place
# itself. That net is a trunk, and the next stage gives the new buffer's input the trunk's via stack. A leaf
# net counts only if it comes from the clk port through buffers alone and drives nothing but flops.
set clock_port [[$block findBTerm clk] getNet]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc from_clock_port {net} {
    global clock_port
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $clock_port} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc flops_of {net} {
    global SCAN_FLOP
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] ne $SCAN_FLOP} {
            return {}
        }
        lappend flops [$iterm getInst]
    }
    return $flops
}

proc mean_place {insts} {
    set xs [lmap inst $insts { lindex [centre $inst] 0 }]
    set ys [lmap inst $insts { lindex [centre $inst] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

lassign [clock_nets] trunk_nets leaf_nets
set leaves {}
foreach net $leaf_nets {
    set flops [flops_of $net]
    set free [expr {8 - [loads $net]}]
    if {[llength $flops] && [from_clock_port $net]} {
        lappend leaves [list $net $free {*}[mean_place $flops]]
    }
}

set reach [expr {$ECO_CLOCK_REACH * $dbu}]
set fixed {}
set clocked_trunks {}
set new_clock_cells {}
foreach flop $new_flops {
    lassign [dict get $places [$flop getName]] fx fy
    set best -1
    set best_distance inf
    set nearest -1
    set nearest_distance inf
    for {set i 0} {$i < [llength $leaves]} {incr i} {
        lassign [lindex $leaves $i] net free cx cy
        set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
        if {$free > 0 && $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
        set parent [[[driver_of $net] findITerm A] getNet]
        if {[loads $parent] < 8 && $distance < $nearest_distance} {
            set nearest $i
            set nearest_distance $distance
        }
    }
    if {$best < 0 || $best_distance > $reach} {
        if {$nearest < 0} {
            error "patch: no clk net with a free place near [$flop getName]"
        }
        set sibling [driver_of [lindex $leaves $nearest 0]]
        set parent [[$sibling findITerm A] getNet]
        set index [llength $new_clock_cells]
        set buffer [odb::dbInst_create $block [$sibling getMaster] eco_clkbuf_leaf_$index]
        set net [odb::dbNet_create $block eco_clknet_leaf_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        lappend new_clock_cells $buffer
        lappend new_cells $buffer
        dict set neighbours [$buffer getName] {}
        dict set places [$buffer getName] [list $fx $fy]
        dict set fixed [$buffer getName] 1
        dict set clocked_trunks [$parent getName] $parent
        lappend leaves [list $net 8 $fx $fy]
        set best [expr {[llength $leaves] - 1}]
        note [format "clock: new leaf buffer %s on %s, beside %s" [$buffer getName] [$parent getName] \
            [$sibling getName]]
    }
    lassign [lindex $leaves $best] net free cx cy
    lset leaves $best 1 [expr {$free - 1}]
    [$flop findITerm CLK] connect $net
    touch $net
    dict set places [$flop getName] [list $cx $cy]
    dict set fixed [$flop getName] 1
    note [format "clock: %s on %s, %.1f um from its logic" [$flop getName] [$net getName] \
        [expr {(abs($cx - $fx) + abs($cy - $fy)) / $dbu}]]
}
settle $new_cells $fixed 40

# Scan
# Each new flop goes into core chain 16 or 17 right after the chain flop nearest to it. It takes over the net
# that fed that flop's successor, hold buffers of the shift paths included, and drives the successor itself.
set chains {}
set chain_clocks {}
set chain {}
set stream [open $::env(ECO_SCAN_RECORD)]
foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
        dict set chains $chain {}
        dict set chain_clocks $chain $clock
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
    }
}
close $stream

foreach flop $new_flops {
    lassign [dict get $places [$flop getName]] fx fy
    set best {}
    set best_distance inf
    foreach chain $ECO_SCAN_CHAINS {
        set members [dict get $chains $chain]
        for {set i 0} {$i < [llength $members] - 1} {incr i} {
            set member [$block findInst [lindex $members $i]]
            if {$member eq "NULL" || ![dict exists $released [$member getName]]} {
                continue
            }
            lassign [centre $member] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
                set best [list $chain $i]
                set best_distance $distance
            }
        }
    }
    lassign $best chain index
    set members [dict get $chains $chain]
    set successor [find_inst [lindex $members [expr {$index + 1}]]]
    set feed [[$successor findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    [$flop findITerm SCD] connect $feed
    [$successor findITerm SCD] connect [[$flop findITerm Q] getNet]
    touch $feed
    touch [[$flop findITerm Q] getNet]
    dict set chains $chain [linsert $members [expr {$index + 1}] [$flop getName]]
    note [format "scan: %s in chain %d after %s" [$flop getName] $chain [lindex $members $index]]
}

file mkdir $ECO_BUILD/reports
set record [open $ECO_BUILD/reports/scan_chains.txt w]
dict for {chain members} $chains {
    puts $record "chain $chain [dict get $chain_clocks $chain] [llength $members]"
    foreach member $members {
        puts $record "  $member"
    }
}
close $record

# Placement
# Each new cell takes the nearest stretch of a row that holds only decap cells or nothing and is wide enough
# for it, its decap cells are taken out, and the cell stands there. Detailed placement then checks the new
# cells alone while every released cell is locked. Decap goes back into the gaps that are left.
set decap_masters [lmap name $DECAP_CELLS { $db findMaster $name }]
set xs [lmap cell $new_cells { lindex [dict get $places [$cell getName]] 0 }]
set ys [lmap cell $new_cells { lindex [dict get $places [$cell getName]] 1 }]
set margin [expr {$ECO_PLACE_SEARCH * $dbu}]
set area_x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set area_x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set area_y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set area_y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

# rows of the area, each as {y orient site_width x0 x1} with its cells as {x0 x1 inst decap}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $area_y0 || [$box yMin] > $area_y1 || [$box xMax] < $area_x0 || [$box xMin] > $area_x1} {
        continue
    }
    dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] [$box xMin] [$box xMax]]
}
set row_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] == 0} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
        continue
    }
    set decap [expr {[$inst getMaster] in $decap_masters}]
    dict for {y row} $rows {
        if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1} {
            dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst $decap]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y row} $rows {
        if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1} {
            dict lappend row_cells $y [list [$box xMin] [$box xMax] {} 0]
        }
    }
}
foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    dict for {y row} $rows {
        if {$y0 < $y + 1 && $y1 > $y + 1} {
            dict lappend row_cells $y [list $x0 $x1 {} 0]
        }
    }
}
dict for {y row} $rows {
    if {[dict exists $row_cells $y]} {
        dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
    } else {
        dict set row_cells $y {}
    }
}

# the best free stretch for a cell of width w near x y: {cost y x}
proc stretch {x y w} {
    global rows row_cells
    set best {}
    dict for {row_y row} $rows {
        lassign $row orient site row_x0 row_x1
        set dy [expr {abs($row_y - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} {
            continue
        }
        set run_start $row_x0
        foreach item [concat [dict get $row_cells $row_y] [list [list $row_x1 $row_x1 {} 0]]] {
            lassign $item x0 x1 inst decap
            if {$decap} {
                continue
            }
            set run_end $x0
            if {$run_end - $run_start >= $w} {
                set place [expr {min(max($x - $w / 2, $run_start), $run_end - $w)}]
                set place [expr {$row_x0 + int(ceil(double($place - $row_x0) / $site)) * $site}]
                if {$place + $w <= $run_end} {
                    set cost [expr {$dy + abs($place + $w / 2 - $x)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row_y $place]
                    }
                }
            }
            set run_start [expr {max($run_start, $x1)}]
        }
    }
    return $best
}

set decaps_removed 0
foreach cell $new_cells {
    lassign [dict get $places [$cell getName]] x y
    set w [[$cell getMaster] getWidth]
    set found [stretch $x $y $w]
    if {![llength $found]} {
        error "patch: no free stretch for [$cell getName] within $ECO_PLACE_SEARCH um"
    }
    lassign $found cost row_y place
    set kept {}
    foreach item [dict get $row_cells $row_y] {
        lassign $item x0 x1 inst decap
        if {$decap && $x1 > $place && $x0 < $place + $w} {
            dict unset released [$inst getName]
            odb::dbInst_destroy $inst
            incr decaps_removed
        } else {
            lappend kept $item
        }
    }
    lappend kept [list $place [expr {$place + $w}] $cell 0]
    dict set row_cells $row_y [lsort -integer -index 0 $kept]
    $cell setOrient [lindex [dict get $rows $row_y] 0]
    $cell setLocation $place $row_y
    $cell setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $ECO_MAX_DISPLACEMENT
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [lindex [dict get $released $name] 0] ne [$inst getLocation]} {
        incr moved
        note "placement: released cell $name moved"
    }
}
if {$moved} {
    error "patch: $moved released cells moved"
}
set far 0
foreach cell $new_cells {
    lassign [dict get $places [$cell getName]] x y
    lassign [centre $cell] cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    set far [expr {max($far, $distance)}]
    if {$distance > $ECO_MAX_DISPLACEMENT_NOTE} {
        note [format "placement: %s %.1f um from its starting place (%.1f %.1f)" [$cell getName] $distance \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
note [format "placement: %d decap cells taken out, new cells up to %.1f um from their starting places" \
    $decaps_removed $far]

filler_placement -prefix ECO_DECAP_ $DECAP_CELLS
global_connect
check_placement

# Routes
# The touched nets lose their wires and get new routes; a trunk that gained a flop keeps its wire, and its new
# pin is joined in the next stage.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
note "routes: [dict size $touched] nets routed again, trunks with a new flop: [dict keys $clocked_trunks]"

set trunk_file [open $ECO_BUILD/reports/patch_trunks.txt w]
puts $trunk_file [join [dict keys $clocked_trunks] \n]
close $trunk_file
close $report
write_db $ECO_BUILD/patch.odb
