# Trunks and feeds of a routed level of release 2.0 under the trunk rule where the router left them narrow

source eco/spares/feeds.tcl

# The top's clock feeds of the partitions routed again under the trunk rule, as in release 1.2's ECO, with the
# router's tapers into the partitions' pins widened to the rule. Returns the feeds.
proc route_feeds_under_rule {leaf drc_report} {
    global DETAIL_ROUTE_TIME_LIMIT
    set feeds [reroute_clock_feeds $leaf]
    if {![llength $feeds]} {
        return {}
    }
    detailed_route -output_drc $drc_report -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT
    set violations [router_markers $drc_report]
    if {$violations} {
        error "detailed routing of the clock feeds left $violations violations, see $drc_report"
    }
    set widened [widen_feed_wires $feeds]
    puts "clock: [llength $feeds] feeds of the partitions under the trunk rule, [llength $widened] wires widened"
    return $feeds
}

# A trunk's path that the router left at minimum width on a trunk layer, where it narrowed the wire past a
# neighbour's stack, is written again at the rule's width, as the feeds' are. The routing and DRC checks of the
# layout judge the widened wire. Returns the nets still off the rule.
proc widen_trunks {trunk feeds} {
    set narrow {}
    foreach net $trunk {
        if {[llength [trunk_rule_misses $net]]} {
            lappend narrow $net
        }
    }
    if {[llength $narrow]} {
        set widened [widen_feed_wires $narrow]
        puts "clock: [llength $narrow] trunk nets off the rule, [llength $widened] wires widened"
    }
    set misses {}
    foreach net [concat $trunk $feeds] {
        set found [trunk_rule_misses $net]
        if {[llength $found]} {
            lappend misses "[$net getName] [lindex $found 0]"
        }
    }
    puts "clock: [llength $misses] trunk nets off the trunk rule [lrange $misses 0 4]"
    return $misses
}
