# Failing endpoints of a placed or clocked level by class, at the slow corner, for the grade's baseline table

source flow/common.tcl
set stage $::env(BASELINE_STAGE)
set report_file $::env(BASELINE_REPORT)

# A placed stage of the build with wires estimated, or a routed layout with its extracted wires
if {$stage eq "routed"} {
    set ::clock_tree_built 1
    read_views slow
    read_db $::env(BASELINE_DATABASE)
    source $SET_RC_TCL
    read_spef $::env(BASELINE_SPEF)
    read_sdc $SDC_FILE
    set_propagated_clock [all_clocks]
} else {
    if {$stage in {cts global_route}} {
        set ::clock_tree_built 1
    }
    open_stage $stage
    if {$stage in {cts global_route}} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}

# Class of a path, from its start and end points
proc pin_kind {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match RM_IHPSG13_* $master]} {
        return sram
    }
    if {$master eq "idm_channel"} {
        return partition
    }
    return register
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[string match */RESET_B $end_name]} {
        return "reset recovery"
    }
    if {$start_kind eq "sram"} {
        return "SRAM read to register"
    }
    if {$end_kind eq "sram"} {
        return "register to SRAM"
    }
    if {$start_kind eq "port"} {
        return "input port [regsub {[0-9]*(_.*)?(\[.*)?$} $start_name {}]*"
    }
    if {$end_kind eq "port"} {
        return "output port [regsub {[0-9]*(_.*)?(\[.*)?$} $end_name {}]*"
    }
    if {$start_kind eq "partition" || $end_kind eq "partition"} {
        return "partition pin [lindex [split [expr {$end_kind eq "partition" ? $end_name : $start_name}] /] 1]"
    }
    if {[string match u_ring_core.resp_rdata* $end_name]} {
        return "register file read (resp_rdata)"
    }
    if {[string match u_adder_tree.* $end_name]} {
        return "adder tree"
    }
    return "register to register in [lindex [split $end_name .] 0]"
}

set classes {}
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 \
                  -sort_by_slack] {
    set class [path_class $path]
    set slack [get_property $path slack]
    incr failing
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $classes $class] count worst example
    dict set classes $class [list [expr {$count + 1}] [expr {min($worst, $slack)}] $example]
}

set stream [open $report_file w]
with_output_to_variable worst {report_worst_slack -max -digits 3}
puts $stream "$DESIGN_NAME at $stage, slow corner, [string trim $worst], $failing failing endpoints"
puts $stream [format "%-48s %6s %10s  %s" class count "worst (ns)" "worst endpoint"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst example
    puts $stream [format "%-48s %6d %10.3f  %s" $class $count $worst $example]
}
close $stream
