# Final layout, netlist and extracted wires of a routed level

proc same_file {a b} {
    if {[file size $a] != [file size $b]} {
        return 0
    }
    set streams [lmap file [list $a $b] { open $file }]
    set same [expr {[read [lindex $streams 0]] eq [read [lindex $streams 1]]}]
    foreach stream $streams {
        close $stream
    }
    return $same
}

# A sign-off run keeps the DEF that it judged, with its netlist and its wires extracted at each corner. They are
# taken when that DEF is the level's final one, and else the flow's final netlist and its one SPEF, which then
# serves both corners. Returns {netlist spef source}.
proc extracted_files {build_root signoff_root level corner} {
    global SLOW_LIB_FILES FAST_LIB_FILES
    set cell_views [dict create slow [lindex $SLOW_LIB_FILES 0] fast [lindex $FAST_LIB_FILES 0]]
    set corner_name [regsub {^sg13g2_stdcell_} [file rootname [file tail [dict get $cell_views $corner]]] ""]
    set final $build_root/$level/final/$level
    set run $signoff_root/$level
    foreach file [list $final.def $final.v] {
        if {![file exists $file]} {
            error "$level has no final layout, $file is missing"
        }
    }
    if {[file exists $run/layout/final.def] && [file exists $run/layout/final.v]
            && [file exists $run/parasitics/$corner_name.spef] && [same_file $run/layout/final.def $final.def]} {
        return [list $run/layout/final.v $run/parasitics/$corner_name.spef "sign-off run"]
    }
    if {![file exists $final.spef]} {
        error "$level has no extracted wires, $final.spef is missing"
    }
    return [list $final.v $final.spef "flow, one SPEF for every corner"]
}

# The final database, or the DEF with the views it was made from
proc read_final_layout {final} {
    if {[file exists $final.odb]} {
        read_db $final.odb
    } else {
        read_layout_views
        read_def $final.def
    }
}
