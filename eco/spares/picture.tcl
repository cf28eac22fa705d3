# Picture of a 1.2 level with its spare clusters, drawn by OpenROAD from the final DEF with cells and without
# wires. The clusters' boxes, in the picture's pixels, go to a file of drawing commands for ImageMagick, since
# OpenROAD highlights only in its window.

source flow/common.tcl
source eco/spares/settings.tcl
read_layout_views
read_def $BUILD/final/$DESIGN_NAME.def

set block [ord::get_db_block]
set die [$block getDieArea]
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^(${SPARE_PREFIX}_c\\d+)_" [$inst getName] -> cluster]} {
        dict lappend clusters $cluster [$inst getBBox]
    }
}

# Each cluster is drawn at least MARK pixels wide, so that it shows at the scale of the whole level.
set width 1600
set scale [expr {double($width) / [$die dx]}]
set mark 14
set boxes [open $::env(SPARE_PICTURE).draw w]
puts $boxes "fill none stroke red stroke-width 3"
dict for {cluster shapes} $clusters {
    set x0 [tcl::mathfunc::min {*}[lmap box $shapes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $shapes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $shapes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $shapes { $box yMax }]]
    set cx [expr {($x0 + $x1) / 2.0 * $scale}]
    set cy [expr {([$die yMax] - ($y0 + $y1) / 2.0) * $scale}]
    set half_x [expr {max($mark, ($x1 - $x0) * $scale) / 2}]
    set half_y [expr {max($mark, ($y1 - $y0) * $scale) / 2}]
    puts $boxes [format "rectangle %d,%d %d,%d" [expr {int($cx - $half_x)}] [expr {int($cy - $half_y)}] \
        [expr {int($cx + $half_x)}] [expr {int($cy + $half_y)}]]
}
close $boxes
puts "picture: [dict size $clusters] clusters"

set dbu [$block getDbUnitsPerMicron]
save_image -width $width -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
    $::env(SPARE_PICTURE)
