# Clock trunk report of a routed layout, from its database or its DEF

source flow/common.tcl
source scripts/clock_feeds.tcl
set input $::env(TRUNK_INPUT)
set report_file $::env(TRUNK_REPORT)

read_views
if {[file extension $input] eq ".def"} {
    read_layout_views
    read_def $input
} else {
    read_db $input
}
read_sdc $SDC_FILE

# Limits
# A trunk may have wire on the trunk layers alone, at twice the largest minimum width among them.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $CLOCK_TRUNK_LAYERS -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set least_width 0
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $lowest_level && $level <= $highest_level} {
        set least_width [expr {max($least_width, 2 * [$layer getWidth])}]
    }
}

# The pin of a net nearest to a shape, by the centres of both, as INSTANCE/PIN (MASTER) or the port's name
proc nearest_pin {net shape} {
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set best ""
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
        set box [$pin getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            if {[string match *ITerm* [$pin getTypeName]]} {
                set name "[[$pin getInst] getName]/[[$pin getMTerm] getName] ([[[$pin getInst] getMaster] getName])"
            } else {
                set name "port [$pin getName]"
            }
            set best [list $distance $name]
        }
    }
    return [lindex $best 1]
}

# Wire of each trunk net
# Each wire shape that is no via counts, the router's patches included; its width is its short side.
set report [open $report_file w]
puts $report [format "Clock trunks on %s, at least %.2f um wide" $CLOCK_TRUNK_LAYERS [expr {$least_width / double($dbu)}]]
lassign [clock_nets] trunk leaf

lappend trunk {*}[block_clock_feeds $leaf]
set failures 0
set segments 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $report "\n[$net getName]\n  FAIL no wire"
        incr failures
        continue
    }
    set lengths {}
    set counts {}
    set faults {}
    set vias 0
    set patches 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            incr vias
            continue
        }
        if {[$shapes isPatch]} {
            incr patches
            continue
        }
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        set key [format "%-10s %6.2f" [$layer getName] [expr {$width / double($dbu)}]]
        dict incr counts $key
        dict set lengths $key [expr {[dict exists $lengths $key] ? [dict get $lengths $key] + $length : $length}]
        incr segments
        set level [$layer getRoutingLevel]
        if {$level < $lowest_level || $level > $highest_level || $width < $least_width} {
            lappend faults [format "  FAIL %s %.2f um wide, (%.2f %.2f) to (%.2f %.2f), next to %s" [$layer getName] \
                [expr {$width / double($dbu)}] [expr {[$shape xMin] / double($dbu)}] \
                [expr {[$shape yMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] \
                [expr {[$shape yMax] / double($dbu)}] [nearest_pin $net $shape]]
        }
    }
    puts $report "\n[$net getName]"
    puts $report [format "  %-10s %6s %9s %9s" layer width segments length]
    foreach key [lsort [dict keys $counts]] {
        puts $report [format "  %s %9d %9.1f" $key [dict get $counts $key] [expr {[dict get $lengths $key] / double($dbu)}]]
    }
    puts $report "  vias $vias, patches $patches"
    foreach fault $faults {
        puts $report $fault
    }
    incr failures [llength $faults]
}
puts $report "\n[llength $trunk] trunk nets, $segments wire segments, $failures failed"
close $report
puts "trunk report: [llength $trunk] trunk nets, $segments wire segments, $failures failed"
if {$failures} {
    error "trunk report: $failures segments or nets break the trunk rule, see $report_file"
}
