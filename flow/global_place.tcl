# Global placement, timing driven

source flow/common.tcl
open_stage power

# Tie cells
# Synthesis gives every constant pin one tie cell of each kind: the reset pins of flops that the RTL leaves
# without a reset, and the SRAMs' unused test pins. Each load gets a tie cell of its own here, so that the
# placer sets it beside that load.
foreach tie [list $TIELO_CELL_AND_PORT $TIEHI_CELL_AND_PORT] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $TIE_SEPARATION $library/$cell/$port
}

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Shared tie cells
# One tie a load costs some 5,000 cells. Ties that the placer set within one square of TIE_SHARE_DISTANCE are
# merged again, up to the fanout limit, and the tie that stays moves to the middle of its group. Ties of
# ports stay as they are.
proc share_ties {cell port} {
    global TIE_SHARE_DISTANCE TIE_MAX_FANOUT
    set block [ord::get_db_block]
    set square [expr {round($TIE_SHARE_DISTANCE * [$block getDbUnitsPerMicron])}]
    set squares {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell
                && [llength [[[$inst findITerm $port] getNet] getBTerms]] == 0} {
            lassign [$inst getLocation] x y
            dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" $inst
        }
    }
    set before 0
    set after 0
    dict for {key ties} $squares {
        incr before [llength $ties]
        for {set first 0} {$first < [llength $ties]} {incr first $TIE_MAX_FANOUT} {
            set group [lrange $ties $first [expr {$first + $TIE_MAX_FANOUT - 1}]]
            set keep [lindex $group 0]
            set net [[$keep findITerm $port] getNet]
            set x_sum 0
            set y_sum 0
            foreach tie $group {
                lassign [$tie getLocation] x y
                incr x_sum $x
                incr y_sum $y
                if {$tie eq $keep} {
                    continue
                }
                set old [[$tie findITerm $port] getNet]
                foreach iterm [$old getITerms] {
                    if {[$iterm getInst] ne $tie} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
            $keep setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
            incr after
        }
    }
    puts "ties: $before $cell merged into $after"
}

foreach tie [list $TIELO_CELL_AND_PORT $TIEHI_CELL_AND_PORT] {
    share_ties {*}$tie
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage global_place
write_def $BUILD/global_place.def
