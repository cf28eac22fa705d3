# Release 1.3's layout with the spliced wires of the touched nets, and the checks of the change

source flow/common.tcl
set ::clock_tree_built 1
source eco/spares/settings.tcl
source eco/spares/feeds.tcl
source eco/spares/metal_checks.tcl
source eco/erased_irq/settings.tcl
source $BUILD/erased_touched.tcl

read_views
read_layout_views
read_def $BUILD/erased_route.def
read_sdc $SDC_FILE
set block [ord::get_db_block]
set report [open $BUILD/reports/erased_route.txt w]

# Do-not-touch marks as the edit left them
source $BUILD/erased_dont_touch.tcl
foreach name $dont_touch_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $dont_touch_nets {
    [$block findNet $name] setDoNotTouch 1
}
set released [lmap name $ERASED_RELEASED { [$block findNet $name] getName }]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

set wires_before {}
set stream [open $BUILD/erased_wires_before.tcl]
while {[gets $stream line] >= 0} {
    dict set wires_before {*}$line
}
close $stream
set cells_before {}
set stream [open $BUILD/erased_cells_before.tcl]
while {[gets $stream line] >= 0} {
    dict set cells_before {*}$line
}
close $stream

# Checks of the routed change
# The scratch router's markers count where they name a routed net. Those among held nets alone come from the
# scratch copy's special shapes (off-grid patches grown by one unit), which never reach this layout; the
# checker's run on the assembled layout below judges those wires as they are.
set stream [open $BUILD/reports/erased_route_drc.rpt]
set text [read $stream]
close $stream
set routed_names [concat $erased_touched $released]
set kept {}
set scratch_only 0
foreach marker [regexp -all -inline -line {^violation type: .*\n\s*srcs: .*\n\s*bbox = .*} $text] {
    regexp -line {srcs: (.*)} $marker -> sources
    set hit 0
    foreach source $sources {
        if {[string match net:* $source] && [string range $source 4 end] in $routed_names} {
            set hit 1
        }
    }
    if {$hit} {
        append kept $marker "\n"
    } else {
        incr scratch_only
    }
}
set stream [open $BUILD/reports/erased_route_drc_routed.rpt w]
puts -nonewline $stream $kept
close $stream
set markers [router_markers $BUILD/reports/erased_route_drc_routed.rpt]
set wiring_faults [wiring_fault_count]
set antenna_faults [check_antennas -report_file $BUILD/reports/erased_route_antennas.txt]
drt::check_drc -output_file $BUILD/reports/erased_route_check_drc.rpt
set drc_markers [router_markers $BUILD/reports/erased_route_check_drc.rpt]

# Shapes by layer before and after, and the nets whose wires changed
# A held layer must keep every shape, and no net outside the touched list may change.
set tech [ord::get_db_tech]
set cut_layers {}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            dict set cut_layers [$via getName] [[$box getTechLayer] getName]
        }
    }
}

proc shape_layers {text} {
    global cut_layers
    lmap {name x0 y0 x1 y1} $text { expr {[dict exists $cut_layers $name] ? [dict get $cut_layers $name] : $name} }
}

set counts {}
set held_before {}
set held_after {}
set changed {}
set strangers {}
set metal1_shapes 0
set via1_cuts 0
set stray_landings {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set after [wire_text $net]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
    foreach {label text} [list before $before after $after] {
        foreach {shape x0 y0 x1 y1} $text layer [shape_layers $text] {
            dict incr counts "$layer $label"
            if {$layer in $ERASED_HELD_LAYERS} {
                lappend held_$label [list $name $shape $x0 $y0 $x1 $y1]
            }
        }
    }
    if {$before eq $after} {
        continue
    }
    lappend changed $name
    if {$name ni $erased_touched && $name ni $released} {
        lappend strangers $name
    }
    foreach layer [shape_layers $after] {
        if {$layer eq "Metal1"} {
            incr metal1_shapes
        }
    }
    lassign [via1_landings $net $after] cuts strays
    incr via1_cuts $cuts
    lappend stray_landings {*}$strays
}
set held_changes [expr {[lsort $held_before] ne [lsort $held_after]}]

lassign [cell_changes $block $cells_before] added removed moved resized

note "route: $markers router markers on routed nets ($scratch_only on held nets of the scratch copy alone),\
    $drc_markers markers of the checker, $wiring_faults wiring faults,\
    $antenna_faults antenna violations"
note "route: [llength $changed] nets with changed wires, [llength $released] released,\
    [llength $strangers] outside the edit\
    [lrange $strangers 0 9]"
note "route: $metal1_shapes Metal1 wire shapes, $via1_cuts Via1 cuts on the changed nets,\
    [llength $stray_landings] with the Metal1 landing outside a pin [join [lrange $stray_landings 0 9] {, }]"
note "route: held layers $ERASED_HELD_LAYERS [expr {$held_changes ? {changed} : {unchanged}}],\
    [llength $held_before] shapes before and [llength $held_after] after"
note "cells: $added added, $removed removed, $moved moved, $resized resized"
puts $report [format "%-10s %10s %10s" layer before after]
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    set before [expr {[dict exists $counts "$layer before"] ? [dict get $counts "$layer before"] : 0}]
    set after [expr {[dict exists $counts "$layer after"] ? [dict get $counts "$layer after"] : 0}]
    puts $report [format "%-10s %10d %10d" $layer $before $after]
}
puts $report "changed nets:"
foreach name [lsort $changed] {
    puts $report "  $name"
}
close $report

set faults [expr {$markers + $drc_markers + $wiring_faults + $antenna_faults}]
set base_changes [expr {$added + $removed + $moved + $resized + $metal1_shapes + [llength $stray_landings]}]
if {$faults || $base_changes || $held_changes || [llength $strangers]} {
    write_db $BUILD/erased_assemble.failed.odb
}
if {$faults} {
    error "route: the route is not clean, see $BUILD/reports/erased_route.txt"
}
if {$base_changes} {
    error "route: cells or Metal1 changed, see $BUILD/reports/erased_route.txt"
}
if {$held_changes} {
    error "route: a held layer changed"
}
if {[llength $strangers]} {
    error "route: [llength $strangers] nets outside the edit changed, first [lindex $strangers 0]"
}
write_db $BUILD/eco.odb
