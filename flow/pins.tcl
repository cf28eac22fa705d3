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

save_stage pins
