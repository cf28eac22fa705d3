# Pins of a level of release 2.0: every signal port takes the layer, box and placement status of the frame's pin

source flow/common.tcl
open_stage macros
source $FRAME_FILE

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set placed {}
foreach pin $FRAME_PINS {
    lassign $pin name direction status layer_name x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "pins: the frame's pin $name has no port"
    }
    if {[$port getIoType] ne $direction} {
        error "pins: port $name is [$port getIoType], the frame's pin $direction"
    }
    if {[llength [$port getBPins]]} {
        error "pins: port $name is placed already"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: no layer $layer_name"
    }
    set bpin [odb::dbBPin_create $port]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # DEF's FIXED is the database's FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict set placed $name 1
}

# Every signal port of the netlist must have its frame pin, and no frame pin may be missing.
set missing {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$port getName]]} {
        lappend missing [$port getName]
    }
}
if {[llength $missing]} {
    error "pins: ports without a frame pin: [lrange $missing 0 9]"
}
puts "pins: [dict size $placed] pins from the frame"

save_stage pins
