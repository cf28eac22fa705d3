# Picture of the region that the ECO changed, drawn by OpenROAD from release 1.1's final DEF with the cells and
# without wires. The boxes of the new cells, in the picture's pixels, go to a file of drawing commands for
# ImageMagick, since OpenROAD highlights only in its window.

source flow/common.tcl
read_layout_views
read_def $BUILD/final/$DESIGN_NAME.def

set block [ord::get_db_block]
source $::env(ECO_PATCH)
set names [dict create]
foreach entry $patch_registers {
    dict set names [lindex $entry 0] 1
}
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
set new {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [dict exists $names [$inst getName]]} {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lappend new $inst
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
puts "picture: [llength $new] new cells"

set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
set width 1600
set scale [expr {double($width) / ($x1 - $x0)}]
set height [expr {int(round(($y1 - $y0) * $scale))}]
set boxes [open $::env(ECO_PICTURE).draw w]
puts $boxes "fill none stroke red stroke-width 2"
foreach inst $new {
    set box [$inst getBBox]
    puts $boxes [format "rectangle %d,%d %d,%d" [expr {int(([$box xMin] - $x0) * $scale)}] \
        [expr {int(($y1 - [$box yMax]) * $scale)}] [expr {int(([$box xMax] - $x0) * $scale) + 1}] \
        [expr {int(($y1 - [$box yMin]) * $scale) + 1}]]
}
close $boxes

save_image -width $width -area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(ECO_PICTURE)
