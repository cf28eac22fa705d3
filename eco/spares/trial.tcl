# Trial of a metal-only change on the 1.2 partition: one spare flop of a cluster wired into the logic

source flow/common.tcl
set ::clock_tree_built 1
source eco/spares/settings.tcl

read_views
read_db $BUILD/final/$DESIGN_NAME.odb
read_sdc $SDC_FILE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trial $BUILD/trial
file mkdir $trial
set report [open $BUILD/reports/spares_trial.txt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Change
# The cluster's nand takes two register outputs beside the cluster and feeds flop0. flop0 is stitched into
# the chain in front of chain_next, so that its state can be shifted out without changing what any released
# register captures in functional mode.
set cluster ${SPARE_PREFIX}_c09
set data_sources {u_store.u_table.seen[3] u_store.u_slice.fill[1]}
set chain_next {u_store.u_slice.fill[0]$_DFF_PN0_}
set flop [$block findInst ${cluster}_flop0]
set gate [$block findInst ${cluster}_nand0]
set clock_buffer [$block findInst ${cluster}_buf0]

# Feed of the new leaf buffer, as the spare-cell list names it for the cluster
set stream [open $::env(SPARE_LIST)]
set list_text [read $stream]
close $stream
if {![regexp -line "^# $cluster .* feed (\\S+) \\((\\d+) free\\) beside (\\S+) " $list_text -> feed_name free beside]} {
    error "trial: no feed for $cluster in $::env(SPARE_LIST)"
}

# Wires before the change, as text
source eco/spares/feeds.tcl
source eco/spares/metal_checks.tcl
set wires_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set wires_before [$net getName] [wire_text $net]
    }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets of a port's buffer tree that carry the port's own polarity and drive the given pin of flops, as
# {net driver}
# Inverter pairs count as buffers.
proc tree_nets {port pin} {
    global SCAN_FLOP
    set block [ord::get_db_block]
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set drives_pin 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $SCAN_FLOP && [[$iterm getMTerm] getName] eq $pin} {
                set drives_pin 1
            }
            set kind [lindex [split [$master getName] _] 1]
            if {$kind ni {buf inv}} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                }
            }
        }
        set driver [driver_of $net]
        if {$drives_pin && !$inverted && $driver ne ""} {
            lappend found [list $net [$driver getInst]]
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest net of a tree whose driver has a free place under the fanout limit
proc nearest_free {entries inst} {
    global TIE_MAX_FANOUT
    lassign [centre $inst] x y
    set best ""
    set best_distance inf
    foreach entry $entries {
        lassign $entry net driver
        if {[loads $net] >= $TIE_MAX_FANOUT} {
            continue
        }
        lassign [centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best [list $net $driver $distance]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "trial: no net with a free place"
    }
    return $best
}

lassign [nearest_free [tree_nets rst_n RESET_B] $flop] reset_net reset_driver reset_distance
lassign [nearest_free [tree_nets scan_en SCE] $flop] enable_net enable_driver enable_distance
set feed [$block findNet $feed_name]
set source_nets [lmap name $data_sources { $block findNet $name }]
set next_flop [$block findInst $chain_next]
set chain_net [[$next_flop findITerm SCD] getNet]
foreach net [concat $feed $source_nets] {
    if {[loads $net] >= $TIE_MAX_FANOUT} {
        error "trial: [$net getName] has no free place"
    }
}

# Global route of 1.0's flow, trunks under their rule
set trunk [route_clock_trunks]
spare_global_route_settings
global_route -start_incremental

# Edits
# Only the edited spares and tie nets lose their do-not-touch mark. The tie cells keep their other loads.
set edited_cells [list $flop $gate $clock_buffer]
set tie_nets {}
foreach inst $edited_cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
            if {$net ni $tie_nets} {
                lappend tie_nets $net
            }
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 0
}
foreach inst $edited_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            $iterm disconnect
        }
    }
}

set clock_net [odb::dbNet_create $block ${cluster}_clk]
set data_net [odb::dbNet_create $block ${cluster}_d]
set scan_net [odb::dbNet_create $block ${cluster}_q]
[$clock_buffer findITerm A] connect $feed
[$clock_buffer findITerm X] connect $clock_net
[$flop findITerm CLK] connect $clock_net
[$gate findITerm A] connect [lindex $source_nets 0]
[$gate findITerm B] connect [lindex $source_nets 1]
[$gate findITerm Y] connect $data_net
[$flop findITerm D] connect $data_net
[$flop findITerm RESET_B] connect $reset_net
[$flop findITerm SCE] connect $enable_net
[$flop findITerm SCD] connect $chain_net
[$next_flop findITerm SCD] disconnect
[$next_flop findITerm SCD] connect $scan_net
[$flop findITerm Q] connect $scan_net

note "trial: $cluster, [$flop getName] D from [$gate getName] of [join $data_sources { and }]"
note "trial: clock from [$clock_buffer getName] as a new leaf buffer on $feed_name ($free free in the list,\
    beside $beside), reset from [$reset_net getName] of [$reset_driver getName]\
    ([format %.1f [expr {$reset_distance / double($dbu)}]] um), scan enable from [$enable_net getName]\
    of [$enable_driver getName] ([format %.1f [expr {$enable_distance / double($dbu)}]] um)"
note "trial: chain [$chain_net getName] -> [$flop getName] -> [$next_flop getName]/SCD"
note "trial: tie nets left [join [lmap net $tie_nets { format "%s (%d loads)" [$net getName] [loads $net] }] {, }]"

# Wires taken away
# The feed keeps its wire, because the router then joins the new pin to it with a via stack and a trunk-wide
# branch. With its wire taken away, the router laid the whole feed again with its own entries into the pins in
# place of the flow's via stacks, and left a piece on Metal3 at the default width.
set touched [concat $tie_nets $source_nets $reset_net $enable_net $chain_net]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

detailed_route -output_drc $BUILD/reports/spares_trial_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
set markers [router_markers $BUILD/reports/spares_trial_drc.rpt]

# Checks of the routed change
set wiring_faults [wiring_fault_count]
set antenna_faults [check_antennas -report_file $BUILD/reports/spares_trial_antennas.txt]
drt::check_drc -output_file $BUILD/reports/spares_trial_check_drc.rpt
set drc_markers [router_markers $BUILD/reports/spares_trial_check_drc.rpt]

# Changed wires, and the Via1 landings on them
# The sign-off's frozen check counts a via under both of its layers, so it cannot hold Metal1 and still let
# Via1 change. Every Via1 of a changed net must therefore land inside the Metal1 of one of the net's cell pins,
# which keeps the Metal1 mask as released.
set changed {}
set base_shapes {}
set via1_cuts 0
set stray_landings {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set text [wire_text $net]
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $text} {
        continue
    }
    lappend changed $name
    foreach {layer x0 y0 x1 y1} $text {
        if {$layer in {Metal1 Cont TopMetal1 TopMetal2}} {
            lappend base_shapes "$name $layer"
        }
    }
    lassign [via1_landings $net $text] cuts strays
    incr via1_cuts $cuts
    lappend stray_landings {*}$strays
}

lassign [cell_changes $block $cells_before] added removed moved resized

# Trunk rule on the feed, the router's patches aside
set narrowed [trunk_rule_misses $feed]

note "route: $markers router markers, $drc_markers markers of the checker, $wiring_faults wiring faults,\
    $antenna_faults antenna violations"
note "route: [llength $changed] nets with changed wires, [llength $narrowed] pieces of $feed_name off the trunk rule\
    $narrowed"
note "route: [llength $base_shapes] wire shapes on Metal1, contacts or the top metals [lrange $base_shapes 0 9]"
note "route: $via1_cuts Via1 cuts on the changed nets, [llength $stray_landings] with the Metal1 landing outside a pin\
    [join [lrange $stray_landings 0 9] {, }]"
note "cells: $added added, $removed removed, $moved moved, $resized resized"
puts $report "changed nets:"
foreach name [lsort $changed] {
    puts $report "  $name"
}
close $report

# Names that the timing sessions look up
set stream [open $trial/trial_points.tcl w]
puts $stream [list set trial_flop [$flop getName]]
puts $stream [list set trial_buffer [$clock_buffer getName]]
puts $stream [list set trial_feed $feed_name]
puts $stream [list set trial_next $chain_next]
close $stream

# Layouts
# Both are written before any extraction, which drops the router's patches. A failed change keeps its
# database for a look, under a name that no later stage opens.
set faults [expr {$markers + $drc_markers + $wiring_faults}]
set base_changes [expr {$added + $removed + $moved + $resized + [llength $base_shapes]}]
write_def $trial/trial.def
write_verilog -remove_cells [concat $DECAP_CELLS $FILL_CELLS] $trial/trial.v
if {$faults || $base_changes || [llength $stray_landings]} {
    write_db $trial/trial.failed.odb
}
if {$faults} {
    error "trial: the route is not clean, see $BUILD/reports/spares_trial_drc.rpt"
}
if {$base_changes} {
    error "trial: base layers changed"
}
if {[llength $stray_landings]} {
    error "trial: [llength $stray_landings] of $via1_cuts Via1 cuts land outside a pin, first [lindex $stray_landings 0]"
}
write_db $trial/trial.odb
