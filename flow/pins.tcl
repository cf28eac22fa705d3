# Pins on the north edge, by interface

source flow/common.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc port_names {patterns} {
    lsort -unique [lmap port [get_ports $patterns] { get_full_name $port }]
}

# West stretch
set groups [lmap group $PIN_WEST_GROUPS { port_names $group }]
set placed [concat {*}$groups]
set start 0.0
foreach names $groups {
    set end [expr {$start + $PIN_WEST_SPAN * [llength $names] / double([llength $placed])}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" $start $end]
    set start $end
}

# East third
set names [port_names $PIN_DECODED_PORTS]
lappend placed {*}$names
set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" [expr {$die_width * 2 / 3}] $die_width]

# A port that no group names would be left to the other edges, so stop here instead.
set missing [lmap name [port_names *] { expr {$name in $placed ? [continue] : $name} }]
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
    error "pins: ports in no group or in two: $missing"
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
    -exclude left:* -exclude right:* -exclude bottom:*

# Clock ports
# A clock's pin is widened in place to the trunk's width, so that the trunk reaches it at its own width. No
# other pin on its layer may then stand nearer than the trunk's spacing.
set tech [ord::get_db_tech]
set trunk_layer [$tech findLayer [lindex [split $CLOCK_TRUNK_LAYERS -] 0]]
set trunk_width [expr {2.0 * [$trunk_layer getWidth] / $dbu}]
set trunk_spacing [expr {2 * [$trunk_layer getSpacing]}]

proc pin_layer {port} {
    [lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer
}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} {
            continue
        }
        if {[pin_layer $port] ne $trunk_layer} {
            error "pins: clock port [$port getName] is not on [$trunk_layer getName]"
        }
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name [$port getName] -layer [$trunk_layer getName] -location [list $x $y] \
            -pin_size [list $trunk_width [expr {double([$box dy]) / $dbu}]]

        set box [$port getBBox]
        foreach other [$block getBTerms] {
            set other_box [$other getBBox]
            set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
            if {$other ne $port && [pin_layer $other] eq $trunk_layer && $gap < $trunk_spacing
                    && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                error "pins: [$other getName] stands nearer to clock port [$port getName] than the trunk's spacing"
            }
        }
    }
}

save_stage pins
