# Floorplan: outline from the netlist's area, rows and routing tracks

source flow/common.tcl
read_layout_views
read_views
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $PLACE_SITE]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Area to hold
# Flops count at the size of the scan flop that replaces them after the floorplan, and the SRAMs at their own.
set scan_master [[ord::get_db] findMaster $SCAN_FLOP]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set flop_masters [lsort -unique [lmap cell [all_registers -edge_triggered -cells] { get_property $cell ref_name }]]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $flop_masters} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Placement, the clock tree and repair add to the synthesized cells, so the outline is sized for the routed
# cell area that CELL_AREA_GROWTH predicts.
set cell_area [expr {$cell_area * $CELL_AREA_GROWTH}]
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_width [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $CORE_ASPECT_RATIO / $row_height) * $row_height}]
puts [format "outline: cells %.0f um2 (%d flops at scan size), macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $flop_count $macro_area $core_width $core_height]

# Outline and rows
# The margins are whole sites and rows, so the core and the tracks below stay on the cells' grid.
set margin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set margin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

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
