# Floorplan of the top: an L outline sized from the partition's view and the top's own cells

source flow/common.tcl
read_layout_views
read_views
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_sdc $SDC_FILE
source $SET_RC_TCL

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set found [$lib findSite $PLACE_SITE]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Area to hold
# Flops count at the size of the scan flop that replaces them, the SRAM at its own size and each partition at
# the size of its view.
set partition_master [$db findMaster $PARTITION]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set scan_master [$db findMaster $SCAN_FLOP]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set flop_masters [lsort -unique [lmap cell [all_registers -edge_triggered -cells] { get_property $cell ref_name }]]

set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $PARTITION} {
            lappend partitions [$inst getName]
        }
    } elseif {[$master getName] in $flop_masters} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[lsort -dictionary $partitions] ne $PARTITION_INSTANCES} {
    error "floorplan: partitions are {$partitions}, expected {$PARTITION_INSTANCES}"
}

# Outline
# The die is a box OUTLINE_ASPECT times as wide as tall, less its northeast notch, and the core is the die
# moved in by the margins, which are whole sites and rows. For a die of height h the L core's area is
# a h^2 - b h + 4 margin_x margin_y, solved here for h.
set margin_x [expr {ceil($CORE_MARGIN_X / $site_width) * $site_width}]
set margin_y [expr {ceil($CORE_MARGIN_Y / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set a [expr {$OUTLINE_ASPECT * (1.0 - $NOTCH_WIDTH_SHARE * $NOTCH_HEIGHT_SHARE)}]
set b [expr {2.0 * $margin_x + 2.0 * $OUTLINE_ASPECT * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The lower leg must hold a partition and the strip above it. Should it fall short, the leg sets the outline
# and utilization drops below the target.
set leg_needed [expr {2.0 * $margin_y + $partition_height + $STRIP_MIN_HEIGHT}]
if {(1.0 - $NOTCH_HEIGHT_SHARE) * $die_height < $leg_needed} {
    puts [format "outline: a lower leg of %.1f um would not hold a partition and the strip" \
        [expr {(1.0 - $NOTCH_HEIGHT_SHARE) * $die_height}]]
    set die_height [expr {$leg_needed / (1.0 - $NOTCH_HEIGHT_SHARE)}]
}

# x goes to whole sites and y to whole rows, so that the core's notch corner lies on the row grid.
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set die_width [expr {round($OUTLINE_ASPECT * $die_height / $site_width) * $site_width}]
set notch_x [expr {round((1.0 - $NOTCH_WIDTH_SHARE) * $die_width / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $NOTCH_HEIGHT_SHARE) * $die_height / $row_height) * $row_height}]
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_area [expr {($core_right - $margin_x) * ($core_top - $margin_y)
    - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]

# Partition row
# Partition 3 must reach under the notch and still have the west span of its north edge, where all its pins
# but the decoded output lie, in the street.
set partition_pitch [expr {ceil(($partition_width + $PARTITION_CHANNEL) / $site_width) * $site_width}]
set last_partition_x [expr {$margin_x + 3 * $partition_pitch}]
set row_end [expr {$last_partition_x + $partition_width}]
set strip_height [expr {$core_notch_y - $margin_y - $partition_height}]

puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um, inner corner at (%.2f, %.2f)" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
puts [format "outline: cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "outline: partition %.2f x %.2f um, strip %.2f um high, partition 3's street span %.2f um" \
    $partition_width $partition_height $strip_height [expr {$core_notch_x - $last_partition_x}]]

if {$last_partition_x + $PARTITION_PIN_SPAN > $core_notch_x} {
    error "floorplan: partition 3's pin span would reach under the notch"
}
if {$row_end <= $core_notch_x} {
    error "floorplan: partition 3 would not reach under the notch"
}
if {$row_end > $core_right} {
    error "floorplan: the partition row would not fit in the core"
}
if {$strip_height < $STRIP_MIN_HEIGHT} {
    error "floorplan: the strip above partition 3 would be [format %.1f $strip_height] um high"
}

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $margin_x $margin_y $core_right $margin_y $core_right $core_notch_y \
        $core_notch_x $core_notch_y $core_notch_x $core_top $margin_x $core_top]

# Routing tracks
# Vertical tracks step with the 0.48 um site and horizontal ones with the 0.42 um grid of the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

save_stage floorplan
