# Port budgets of the flat timing run, counted from the top's own registers
#
# The interface document (Top-level ports) gives each port's budget against the mean clock arrival at the
# registers of the level that owns the port. In the top's own timing the partitions are blocks, so that mean is
# taken over the top's registers alone. In the flat netlist the partitions' flops are registers too, and the
# plain mean would land among them. flat_timing.tcl reads the top's SDC with this file sourced right after the
# sign-off's port-budget helpers, so that at_mean_arrival picks its reference pin from the top's own registers:
# the flop nearest their mean arrival, as the helper does at the top. The session holds one corner.
#
# Needs ::flat_partition_instances (the partitions' instance names). Each chosen pin is kept in
# ::flat_reference(CLOCK) as {pin arrival mean registers}, for the report.

proc flat_register_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [get_name $clock]]
    if {![regexp $pattern $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc at_mean_arrival {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        error "flat timing: the port budgets of $clock need the built tree"
    }
    # As the sign-off's helpers do, every clock of the session is propagated before the tree is measured.
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} {
            set_propagated_clock $other
        }
    }
    set clock [lindex [get_clocks $clock] 0]
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        # The partitions' own flops, SRAMs and clock gates are no registers of the top's tree.
        set path [split $cell_name /]
        if {[llength $path] > 1 && [lindex $path 0] in $::flat_partition_instances} {
            continue
        }
        if {[get_property $cell is_macro]} {
            continue
        }
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        set time [flat_register_arrival $clock $pin]
        if {$time ne ""} {
            lappend arrivals [list $time [get_full_name $pin] $pin]
        }
    }
    if {![llength $arrivals]} {
        error "flat timing: $name reaches none of the top's own registers"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
    set ranked [lmap item $arrivals { list [expr {abs([lindex $item 0] - $mean)}] {*}$item }]
    lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset time label pin
    set ::flat_reference($name) [list $label $time $mean [llength $arrivals]]
    list -clock $name -reference_pin $pin
}
