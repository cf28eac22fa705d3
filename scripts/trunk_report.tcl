# Clock trunk report of a routed layout, from its database or its DEF

source flow/common.tcl
source scripts/clock_feeds.tcl
source scripts/trunk_rules.tcl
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limits [trunk_layer_limits]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc point {x y} {
    return "([um $x] [um $y])"
}

# The pin of a net nearest to a shape, by the centres of both, as INSTANCE/PIN (MASTER) or the port's name
proc nearest_pin {net x0 y0 x1 y1} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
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

# Trunk nets and their shapes
set start [clock milliseconds]
lassign [clock_nets] trunk leaf
lappend trunk {*}[block_clock_feeds $leaf]
set trunk [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk]
set shapes {}
foreach net $trunk {
    dict set shapes [$net getName] [trunk_wire_shapes $net]
}

# Spacing of every trunk shape on the trunk layers
set spacing {}
foreach miss [trunk_spacing_misses $shapes $limits] {
    dict lappend spacing [lindex $miss 0] $miss
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Report
set report [open $report_file w]
puts $report "Clock trunks of [$block getName] ($input) on $CLOCK_TRUNK_LAYERS"
puts $report ""
puts $report [format "%-10s %10s %10s %12s %13s  %s" layer "min width" "rule width" "min spacing" "rule spacing" \
    "spacing read from the technology LEF"]
dict for {layer limit} $limits {
    puts $report [format "%-10s %10s %10s %12s %13s  %s" $layer [um [dict get $limit min_width]] \
        [um [dict get $limit rule_width]] [um [dict get $limit min_spacing]] [um [dict get $limit rule_spacing]] \
        [dict get $limit spacing_source]]
}
puts $report ""
puts $report "Every shape of each trunk net is listed below. A wire or patch passes on a trunk layer at the rule\
    width or wider, its width being its short side. A via passes anywhere on the trunk layers, and reaches below\
    or above them only where it stands on a pin of its own net, and a patch that the router put on such a via's\
    landing below the trunk layers passes with its stack. A via's metal is not held to the rule width, but\
    its metal on a trunk layer is held to the rule spacing as wire is. Spacing is measured on each trunk layer\
    from every trunk shape to the shapes of every other net (wires, patches, vias, special wires and vias,\
    instance pins and obstructions, ports), edge to edge or corner to corner, and each neighbour is named at its\
    nearest shape. An instance's obstruction is not measured within the rule spacing of the trunk's own pin on\
    that instance, because an abstract covers its pins with obstruction."

set counts [dict create wire 0 patch 0 via 0]
set failed [dict create layer 0 width 0 spacing 0 unrouted 0]
foreach net $trunk {
    set name [$net getName]
    set list [dict get $shapes $name]
    puts $report "\n$name"

    # shapes by kind, layer and width
    set groups {}
    foreach shape $list {
        lassign $shape kind layer x0 y0 x1 y1
        dict incr counts $kind
        if {$kind eq "via"} {
            set key [format "%-6s %-12s %8s" $kind $layer -]
            set length 0
        } else {
            set key [format "%-6s %-12s %8s" $kind $layer [um [expr {min($x1 - $x0, $y1 - $y0)}]]]
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
        dict update groups $key group {
            lassign [expr {[info exists group] ? $group : {0 0}}] count total
            set group [list [incr count] [expr {$total + $length}]]
        }
    }
    puts $report [format "  %-6s %-12s %8s %7s %10s" kind layer width shapes length]
    foreach key [lsort [dict keys $groups]] {
        lassign [dict get $groups $key] count total
        puts $report [format "  %s %7d %10s" $key $count [expr {[string match via* $key] ? "-" : [um $total]}]]
    }

    # misses
    foreach miss [trunk_shape_misses $net $limits $list] {
        lassign $miss rule kind layer width x0 y0 x1 y1
        dict incr failed $rule
        if {$rule eq "unrouted"} {
            puts $report "  FAIL unrouted: the net has no wire"
        } elseif {$kind eq "via"} {
            puts $report "  FAIL layer: via $layer off the trunk layers away from the net's pins, at [point $x0 $y0],\
                next to [nearest_pin $net $x0 $y0 $x1 $y1]"
        } else {
            puts $report "  FAIL $rule: $kind on $layer [um $width] um wide, [point $x0 $y0] to [point $x1 $y1],\
                next to [nearest_pin $net $x0 $y0 $x1 $y1]"
        }
    }
    set lines {}
    foreach miss [expr {[dict exists $spacing $name] ? [dict get $spacing $name] : {}}] {
        lassign $miss - index layer distance x y neighbour kind nx0 ny0 nx1 ny1
        lassign [lindex $list $index] own_kind own_name x0 y0 x1 y1
        dict incr failed spacing
        lappend lines [list $distance "  FAIL spacing: $layer [um $distance] um at [point $x $y], from $own_kind\
            $own_name [point $x0 $y0]-[point $x1 $y1] to $neighbour, $kind [point $nx0 $ny0]-[point $nx1 $ny1]"]
    }
    foreach line [lsort -real -index 0 [lsort -index 1 $lines]] {
        puts $report [lindex $line 1]
    }

    # every shape
    foreach shape $list {
        lassign $shape kind layer x0 y0 x1 y1 metal
        if {$kind eq "via"} {
            set layers [lmap box $metal { lindex $box 0 }]
            puts $report [format "    %-6s %-12s %-15s %s" $kind $layer [join $layers -] \
                [point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
        } else {
            puts $report [format "    %-6s %-12s %-15s %s %s" $kind $layer [um [expr {min($x1 - $x0, $y1 - $y0)}]] \
                [point $x0 $y0] [point $x1 $y1]]
        }
    }
}

set failures [tcl::mathop::+ {*}[dict values $failed]]
set shape_count [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $trunk_rules::nearest]} {
    set worst "[um [lindex $trunk_rules::nearest 0]] um on [lindex $trunk_rules::nearest 1]"
} else {
    set worst "none within twice the rule spacing"
}
set summary [format "%d trunk nets, %d shapes (%d wires, %d patches, %d vias), %d failed (layer %d, width %d,\
    spacing %d, unrouted %d), worst spacing %s" [llength $trunk] $shape_count \
    [dict get $counts wire] [dict get $counts patch] [dict get $counts via] $failures [dict get $failed layer] \
    [dict get $failed width] [dict get $failed spacing] [dict get $failed unrouted] $worst]
puts $report "\n$summary"
close $report
puts "trunk report: $summary"
puts [format "trunk report: shapes and spacing in %.1f s, %d of %d nets walked" $seconds $trunk_rules::walked \
    [llength [$block getNets]]]
if {$failures} {
    error "trunk report: $failures trunk shapes or nets break the trunk rule, see $report_file"
}
