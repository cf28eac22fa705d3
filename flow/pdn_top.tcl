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
# Its supplies are upright Metal4 stripes, VDD and VSS in turn, at a pitch that breaks near the middle of the
# SRAM. Each stripe gets a TopMetal1 strap of its own width right over it, read from the SRAM's view (the mirror
# about x keeps them in place), and a VDD! stripe shares its strap with the VDDARRAY! stripe above it. The
# straps are drawn directly, because pdngen drops a strap that stands as close to a strap of the other net as
# these do near the middle, unless both come from one regular add_pdn_stripe. pdngen then adds the via stacks
# down to the stripes, with no Metal5 strap, and the vias up to TopMetal2.
odb::dbObstruction_destroy $sram_keepout

set sram_master [$sram getMaster]
set sram_stripes {}
foreach mterm [$sram_master getMTerms] {
    set net [[$sram findITerm [$mterm getName]] getNet]
    if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "Metal4"} {
                dict set sram_stripes [$net getName] "[$box xMin] [$box xMax]" 1
            }
        }
    }
}

set sram_box [$sram getBBox]
dict for {net stripes} $sram_stripes {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach stripe [dict keys $stripes] {
        lassign $stripe x0 x1
        odb::dbSBox_create $wire $topmetal1 [expr {[$sram_box xMin] + $x0}] [$sram_box yMin] \
            [expr {[$sram_box xMin] + $x1}] [$sram_box yMax] STRIPE
    }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name sram -macro -instances [$sram getName] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
