# Floorplan of a level of release 2.0: the released outline from the frame, rows and routing tracks
#
# The die is the frame's, a box or the top's L, and the core is the die moved in by the level's margins in whole
# sites and rows, as the level's own floorplan makes it.

source flow/common.tcl
read_layout_views
read_views
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
source $FRAME_FILE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != $FRAME_DBU} {
    error "floorplan: the database has $dbu units a micron, the frame $FRAME_DBU"
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $PLACE_SITE]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

if {[info exists CORE_MARGIN_X]} {
    set margin_x [expr {ceil($CORE_MARGIN_X / $site_width) * $site_width}]
    set margin_y [expr {ceil($CORE_MARGIN_Y / $row_height) * $row_height}]
} else {
    set margin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
    set margin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
}

set xs [lsort -integer -unique [lmap point $FRAME_DIE { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $FRAME_DIE { lindex $point 1 }]]
set die_width [microns [lindex $xs end]]
set die_height [microns [lindex $ys end]]
if {[lindex $xs 0] != 0 || [lindex $ys 0] != 0} {
    error "floorplan: the frame's die does not start at the origin"
}

if {[llength $FRAME_DIE] == 4} {
    initialize_floorplan -site $PLACE_SITE \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
    puts [format "outline: die %.2f x %.2f um from the frame" $die_width $die_height]
} elseif {[llength $FRAME_DIE] == 6} {
    # The L's notch corner is the vertex inside the bounding box.
    foreach point $FRAME_DIE {
        lassign $point x y
        if {$x > 0 && $y > 0 && $x < [lindex $xs end] && $y < [lindex $ys end]} {
            set notch_x [microns $x]
            set notch_y [microns $y]
        }
    }
    set core_right [expr {$die_width - $margin_x}]
    set core_top [expr {$die_height - $margin_y}]
    set core_notch_x [expr {$notch_x - $margin_x}]
    set core_notch_y [expr {$notch_y - $margin_y}]
    initialize_floorplan -site $PLACE_SITE \
        -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
        -core_area [list $margin_x $margin_y $core_right $margin_y $core_right $core_notch_y \
            $core_notch_x $core_notch_y $core_notch_x $core_top $margin_x $core_top]
    puts [format "outline: die %.2f x %.2f um with its notch corner at (%.2f, %.2f), from the frame" \
        $die_width $die_height $notch_x $notch_y]
} else {
    error "floorplan: the frame's die has [llength $FRAME_DIE] vertices"
}

# Routing tracks
# Vertical tracks step with the 0.48 um site and horizontal ones with the 0.42 um grid of the 3.78 um rows,
# which puts every cell pin on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

report_design_area
save_stage floorplan
