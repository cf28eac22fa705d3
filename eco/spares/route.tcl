# Spare cells of release 1.2, second stage: detailed routing of the tie nets
#
# The router goes on from the released wires and routes the tie nets, moving what it must beside them, leaf
# nets of the clocks included. Trunks keep their rule and layers as in 1.0's routing. At the top, the clock
# feeds of the partitions are routed again under the trunk rule first (review of release 1.2, S7). A trunk or
# feed that the router narrowed or took below the trunk layers fails the stage.

source flow/common.tcl
set ::clock_tree_built 1
source eco/spares/settings.tcl

read_views
read_db $BUILD/spares_place.odb
read_sdc $SDC_FILE
set block [ord::get_db_block]

set trunk [route_clock_trunks]

# Wires before routing
# Each net's wire is kept as text, so that the nets that the router changed can be counted.
source eco/spares/feeds.tcl
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before [$net getName] [wire_text $net]
}

# Clock feeds of the partitions (top only): under the trunk rule, with new global routes
set feeds [reroute_clock_feeds [lindex [clock_nets] 1]]
lappend trunk {*}$feeds

detailed_route -output_drc $BUILD/reports/spares_route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
set violations [router_markers $BUILD/reports/spares_route_drc.rpt]

# The feeds' wires at minimum width (tapers into the partitions' clk pins, jogs), widened to the rule
set widened [widen_feed_wires $feeds]

# Changed wires
lassign [clock_nets] trunk_nets leaf_nets
set leaf_names [lmap net $leaf_nets { $net getName }]
set changed {}
set changed_trunks {}
set changed_leaves {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [wire_text $net]} {
        lappend changed $name
        if {$net in $trunk} {
            lappend changed_trunks $name
        }
        if {$name in $leaf_names} {
            lappend changed_leaves $name
        }
    }
}

# Trunk rule
# Wire of a trunk net below the trunk layers or narrower than the trunk, the router's patches aside
set narrowed {}
foreach net $trunk {
    set misses [trunk_rule_misses $net]
    if {[llength $misses]} {
        lappend narrowed "[$net getName] [lindex $misses 0]"
    }
}

set report [open $BUILD/reports/spares_route.txt w]
foreach line [list \
        "route: $violations router violations" \
        "route: [llength $changed] nets with changed wires, [llength $changed_trunks] of them trunks" \
        "route: [llength $changed_leaves] clock leaf nets with changed wires [lsort $changed_leaves]" \
        "route: [llength $feeds] clock feeds of blocks under the trunk rule, [llength $widened] wires widened\
            [lmap item $widened { lrange $item 0 2 }]" \
        "route: [llength $narrowed] trunk nets off the trunk rule [lrange $narrowed 0 9]"] {
    puts $line
    puts $report $line
}
puts $report "changed nets:"
foreach name [lsort $changed] {
    puts $report "  $name"
}
close $report

# A failed route keeps its database for a look, under a name that no later stage opens.
if {$violations || [llength $narrowed]} {
    write_db $BUILD/spares_route.failed.odb
}
if {$violations} {
    error "route: $violations violations left, see $BUILD/reports/spares_route_drc.rpt"
}
if {[llength $narrowed]} {
    error "route: trunks off the trunk rule: $narrowed"
}
write_db $BUILD/spares_route.odb
