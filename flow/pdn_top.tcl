# Power grid of the top on TopMetal1 and TopMetal2

source flow/common.tcl
source flow/outline_top.tcl
open_stage pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep-outs on TopMetal1
# TopMetal1 inside a partition is its own grid, so the core's straps are kept off it whether or not its
# abstract shows that layer as blocked. The SRAM's straps are laid in a second pass, and until then the core's
# straps keep their spacing away from it too, because pdngen lets a core strap cross a macro grid's straps.
set topmetal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach inst [instances_of $block $PARTITION] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set sram [instances_of $block $SCHEDULER_SRAM]
set box [$sram getBBox]
set margin [$topmetal1 getSpacing]
set sram_keepout [odb::dbObstruction_create $block $topmetal1 [expr {[$box xMin] - $margin}] \
    [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]

# Core grid
# Rails on Metal1 reach TopMetal1 through via stacks, and TopMetal2 runs over the partitions and out to the
# outline, where the chip feeds it. The TopMetal1 straps step with the partition row, a whole number of them
# to each partition pitch, and stay a quarter pitch clear of every channel.
set partitions [instances_of $block $PARTITION]
set core_left [[$block getCoreArea] xMin]
set partition_pitch [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMin]}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set straps_per_partition [expr {max(1, round($partition_pitch / double($dbu) / $PDN_TM1_PITCH))}]
set tm1_pitch [expr {round($partition_pitch / double($straps_per_partition * $grid)) * $grid / double($dbu)}]
set channel_middles {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lappend channel_middles [expr {(([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 - $core_left) / $dbu}]
}
set tm1_offset [expr {fmod([lindex $channel_middles 0] + $tm1_pitch / 4, $tm1_pitch)}]
set tm1_offset [expr {round($tm1_offset * $dbu / $grid) * $grid / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $PDN_TM2_WIDTH -pitch $PDN_TM2_PITCH \
    -offset [expr {$PDN_TM2_PITCH / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Channels
# The rows in each channel between two partitions get a VDD and a VSS strap down its middle.
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set strap_spacing [expr {double([$topmetal1 getSpacing]) / $dbu}]
foreach middle $channel_middles {
    add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -spacing $strap_spacing \
        -offset [expr {$middle - ($PDN_TM1_WIDTH + $strap_spacing) / 2}] -pitch $core_width \
        -number_of_straps 1 -starts_with POWER
}

# Partitions
# Their supply pins are TopMetal1 straps, so the core's TopMetal2 straps meet them with vias alone.
define_pdn_grid -name partitions -macro -cells $PARTITION -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Scheduler SRAM
# Its supplies are upright Metal4 stripes, VDD and VSS in turn. TopMetal1 straps of the stripes' width and
# pitch, read from the SRAM's view at its two westmost VDD stripes (the mirror about x keeps them in place),
# lie over them and reach them through via stacks, with no Metal5 strap. Near the middle of the SRAM the
# stripes break the pitch, and five of them overlap a strap too little for a via; each is joined to the rest of
# its pin inside the SRAM. One strap for each stripe would fit, but pdngen drops a strap that lies this close
# to a strap of the other net from another add_pdn_stripe.
odb::dbObstruction_destroy $sram_keepout
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

set sram_master [$sram getMaster]
set vdd_stripes {}
foreach mpin [[$sram_master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal4"} {
            lappend vdd_stripes [list [$box xMin] [$box xMax]]
        }
    }
}
lassign [lsort -integer -index 0 $vdd_stripes] first second
set strap_width [expr {double([lindex $first 1] - [lindex $first 0]) / $dbu}]
set strap_pitch [expr {double([lindex $second 0] - [lindex $first 0]) / $dbu}]
set strap_offset [expr {([lindex $first 0] + [lindex $first 1]) / 2.0 / $dbu}]

define_pdn_grid -name sram -macro -instances [$sram getName] -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

save_stage power
