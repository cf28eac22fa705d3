# Macros of the top: the partition row along the south edge and the scheduler SRAM by the notch

source flow/common.tcl
source flow/outline_top.tcl
open_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [notch_corner $block] notch_x notch_y
set core_notch_x [expr {$notch_x - ([$die xMax] - [$core xMax])}]
set core_notch_y [expr {$notch_y - ([$die yMax] - [$core yMax])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Partitions
# Partition k stands k pitches from the core's west edge, pins north. The pitch is whole sites, so that the
# partitions' pins meet the top's tracks.
set partitions [instances_of $block $PARTITION]
if {[lmap inst $partitions { $inst getName }] ne $PARTITION_INSTANCES} {
    error "macros: partitions are not $PARTITION_INSTANCES"
}
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set channel [expr {round($PARTITION_CHANNEL * $dbu)}]
set partition_pitch [expr {(($partition_width + $channel + $site_width - 1) / $site_width) * $site_width}]

set x [$core xMin]
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $partition_pitch}]
}
puts [format "macros: partitions every %.2f um, channels %.2f um" \
    [expr {double($partition_pitch) / $dbu}] [expr {double($partition_pitch - $partition_width) / $dbu}]]

# Scheduler SRAM
# It stands west of the notch and above the strip's mouth, mirrored so that its pins face north, away from
# the wires that leave through the strip.
set sram [instances_of $block $SCHEDULER_SRAM]
if {[llength $sram] != 1} {
    error "macros: expected one $SCHEDULER_SRAM, found [llength $sram]"
}
set sram_width [[$sram getMaster] getWidth]
set clearance [expr {round($SRAM_NOTCH_CLEARANCE * $dbu)}]
set sram_x [expr {(($core_notch_x - $clearance - $sram_width) / $site_width) * $site_width}]
set sram_y [expr {(($core_notch_y + $clearance + $row_height - 1) / $row_height) * $row_height}]
place_macro -macro_name [$sram getName] -orientation MX -exact \
    -location [list [expr {double($sram_x) / $dbu}] [expr {double($sram_y) / $dbu}]]
$sram setPlacementStatus LOCKED

# Keep-outs
# Rows stop short of every macro, and a placement blockage keeps cells further from the SRAM's pins.
cut_rows -halo_width_x $PARTITION_HALO -halo_width_y $PARTITION_HALO

set halo [expr {round($SRAM_HALO * $dbu)}]
set box [$sram getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]

# Channels
# Soft blockages keep the placer's logic out of the channels; repair may still put buffers there.
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$right_box yMax]]
    $blockage setSoft
}

# Ring channel mouth
# The ring's wires and the ring clock's trunk come up the channel between partitions 2 and 3 and fan out at
# its north end. A clock buffer placed there could not keep the trunk's width and spacing (route-05), so no
# cell stands over the mouth.
set left_box [[lindex $partitions 2] getBBox]
set right_box [[lindex $partitions 3] getBBox]
lassign $RING_MOUTH_KEEPOUT margin height
odb::dbBlockage_create $block [expr {[$left_box xMax] - round($margin * $dbu)}] [$left_box yMax] \
    [expr {[$right_box xMin] + round($margin * $dbu)}] [expr {[$left_box yMax] + round($height * $dbu)}]

save_stage macros
