# Scan flops: every flop becomes the scan flop, its test enable on scan_en

source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $SCAN_FLOP]

# Nets of the test enable and the unused resets
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [[ord::get_db] findMaster [lindex $TIEHI_CELL_AND_PORT 0]]
set reset_tie ""

proc tie_high {} {
    global block tie_master reset_tie TIEHI_CELL_AND_PORT
    if {$reset_tie eq ""} {
        set reset_tie [odb::dbNet_create $block scan_reset_tie]
        set tie [odb::dbInst_create $block $tie_master scan_reset_tie]
        [$tie findITerm [lindex $TIEHI_CELL_AND_PORT 1]] connect $reset_tie
    }
    return $reset_tie
}

# Swap
# The plain flop and the scan flop share D, CLK, RESET_B and Q, so the new cell takes the old one's name and
# nets. SCD stays open until the chains are stitched after global placement.
set flop_masters [lsort -unique [lmap cell [all_registers -edge_triggered -cells] { get_property $cell ref_name }]]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] ni $flop_masters || [$master getName] eq $SCAN_FLOP} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        } elseif {$pin eq "RESET_B"} {
            [$flop findITerm $pin] connect [tie_high]
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to $SCAN_FLOP"

save_stage scan_swap
