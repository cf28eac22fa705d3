# Flat timing of the top with its four partitions, in one mode at one corner

source flow/platform.tcl
source flow/idm_channel.tcl
set partition_macros $MACROS
source flow/markhor_idm.tcl
source scripts/final_layout.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build_root $::env(FLAT_BUILD_ROOT)
set signoff_root $::env(FLAT_SIGNOFF_ROOT)
set report_file $::env(FLAT_REPORT)
set placed_top $::env(FLAT_PLACED_TOP)

# Netlists and wires of both levels
lassign [extracted_files $build_root $signoff_root $PARTITION $corner] partition_netlist partition_spef partition_source
if {$placed_top eq ""} {
    lassign [extracted_files $build_root $signoff_root $DESIGN_NAME $corner] top_netlist top_spef top_source
} else {
    set top_netlist $placed_top
    set top_spef ""
    set top_source "placed top, its own wires not extracted"
}

# Views of the corner
foreach file [dict get [dict create slow $SLOW_LIB_FILES fast $FAST_LIB_FILES] $corner] {
    read_liberty $file
}
foreach macro [lsort -unique [concat $partition_macros $MACROS]] {
    read_liberty [sram_liberty $macro $corner]
}

# Both netlists, linked flat
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $DESIGN_NAME

# Parasitics
foreach instance $PARTITION_INSTANCES {
    read_spef -path $instance $partition_spef
}
if {$top_spef ne ""} {
    read_spef $top_spef
}

# Constraints on the built tree
# The SDC is read after the wires, so that its port budgets count from the clock arrivals of the routed tree.
# In the flat netlist that mean arrival takes in the partitions' flops as well as the top's own, so a port's
# budget counts from another register than in the top's own timing.
set ::clock_tree_built 1
read_sdc constraints/$DESIGN_NAME.$mode.sdc
set_propagated_clock [all_clocks]

# Annotation
# An output that drives nothing (an SRAM's unused read port, an unread input) has no wire and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare 0
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section bare
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$section eq ""} {
            error "unparsed annotation line: $line"
        }
        set pins [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        if {![llength $pins]} {
            error "annotation names $name, which is no pin or port"
        }
        set net [get_nets -quiet -of_objects [lindex $pins 0]]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
        if {$loads} {
            incr $section
        }
    } elseif {[string trim $line] ne ""} {
        error "unparsed annotation line: $line"
    }
}

# Slack
proc figure {command} {
    with_output_to_variable text [list {*}$command -digits 3]
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
        error "unparsed line of $command: [string trim $text]"
    }
    return $value
}

set setup_wns [figure {report_worst_slack -max}]
set setup_tns [figure {report_tns -max}]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [figure {report_worst_slack -min}]
set hold_tns [figure {report_tns -min}]
set hold_count [sta::endpoint_violation_count min]

# Failing endpoints of one side, as {paths from or to a port} {paths between registers}, by each endpoint's
# worst path
proc failing_endpoints {side count} {
    set ports 0
    set registers 0
    if {$count} {
        with_output_to_variable text [list report_checks -path_delay $side -slack_max 0 -format short \
            -group_path_count [expr {$count + 1}] -endpoint_path_count 1]
        set paths [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end]
        foreach path $paths {
            if {![regexp {^(.*)Endpoint:(.*)Path Group:} $path -> start end]} {
                error "unparsed path of the $side report: [string trim $path]"
            }
            if {[string match "*(input port*" $start] || [string match "*(output port*" $end]} {
                incr ports
            } else {
                incr registers
            }
        }
        if {$ports + $registers != $count} {
            error "$count endpoints fail $side, [expr {$ports + $registers}] paths listed"
        }
    }
    list $ports $registers
}

# Worst slack of the paths from a register to a register, ports left out
proc register_slack {side} {
    with_output_to_variable text [list report_checks -path_delay $side -from [all_registers] -to [all_registers] \
        -format end -group_path_count 1 -digits 3]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    if {$worst eq ""} {
        error "no $side path between registers"
    }
    return $worst
}

set setup_register_wns [register_slack max]
set hold_register_wns [register_slack min]
lassign [failing_endpoints max $setup_count] setup_ports setup_registers
lassign [failing_endpoints min $hold_count] hold_ports hold_registers

set stem [file rootname $report_file]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stem.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stem.hold_paths.txt

# Report
# Only paths between registers are judged here. The port budgets count from the mean clock arrival, which in a
# flat netlist is taken over the partitions' flops too and so lands about 0.25 ns before the top's own
# registers; each level's sign-off judges its ports against its own registers.
set faults {}
if {$setup_register_wns < 0} {
    lappend faults "setup between registers misses by [expr {-$setup_register_wns}] ns"
}
if {$hold_register_wns < 0} {
    lappend faults "hold between registers misses by [expr {-$hold_register_wns}] ns"
}
if {$bare || $partial} {
    lappend faults "$bare driven nets without parasitics and $partial with a part missing"
}
if {$top_spef eq ""} {
    lappend faults "the top's wires are not extracted, so these are no sign-off figures"
}

set record [open $report_file w]
puts $record "Flat timing of $DESIGN_NAME with [llength $PARTITION_INSTANCES] copies of $PARTITION, $mode at $corner"
puts $record "  $PARTITION: $partition_netlist, $partition_spef ($partition_source)"
puts $record "  $DESIGN_NAME: $top_netlist, [expr {$top_spef eq "" ? "no parasitics" : $top_spef}] ($top_source)"
puts $record "  instances [llength [get_cells -hierarchical *]], driven nets without parasitics $bare, partly $partial"
puts $record [format "  setup WNS %.3f ns (%.3f ns between registers), TNS %.3f ns, failing endpoints %d on port paths\
    and %d between registers" $setup_wns $setup_register_wns $setup_tns $setup_ports $setup_registers]
puts $record [format "  hold  WNS %.3f ns (%.3f ns between registers), TNS %.3f ns, failing endpoints %d on port paths\
    and %d between registers" $hold_wns $hold_register_wns $hold_tns $hold_ports $hold_registers]
puts $record [format "%-4s %s %s setup %.3f hold %.3f%s" [expr {[llength $faults] ? "FAIL" : "PASS"}] $mode $corner \
    $setup_wns $hold_wns [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
close $record

if {[llength $faults]} {
    error "flat timing, $mode at $corner: [join $faults {, }]"
}
