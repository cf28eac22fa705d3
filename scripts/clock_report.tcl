# Clock skew and insertion delay of one routed level at one corner, from its final layout and extracted wires

source flow/common.tcl
source scripts/final_layout.tcl
# A run at another clock than the settings' names its functional constraints.
if {[info exists ::env(FUNC_SDC_FILE)]} {
    set SDC_FILE $::env(FUNC_SDC_FILE)
}
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)

# Skew bound
# The tree is built to 0.15 ns of skew on wires estimated from the placement. Routed wires, hold buffers, the
# derates and the SRAM read-capture flops, which sit at the end of their branches, spread the arrivals further.
# We hold every flop of a clock to 0.3 ns, the distance from the mean that the sign-off allows registers on port
# paths.
set FLOP_SKEW_BOUND 0.3

# Layout, wires and clocks
lassign [lrange [extracted_files [file dirname $BUILD] $::env(CLOCK_SIGNOFF_ROOT) $DESIGN_NAME $corner] 1 2] spef source
read_views $corner
set final $BUILD/final/$DESIGN_NAME
read_final_layout $final
read_spef $spef
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Arrival of a clock's rising edge at a pin, midway between early and late, as the port budgets count it
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [get_name $clock]]
    if {![regexp $pattern $text -> early late]} {
        error "no rising arrival of [get_name $clock] at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Clock pins by kind of sink
# Clock gates are no sinks of the tree. At the top, each partition's clock pin stands for the flops inside it.
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $cell is_memory]} {
            set kind "SRAM clock pins"
        } elseif {[get_name $cell] in $BLOCKS} {
            set kind "partition clk pins"
        } elseif {[get_property $cell is_macro]} {
            error "[get_full_name $pin] is the clock pin of an unknown macro, [get_name $cell]"
        } else {
            set kind flops
        }
        set times [expr {[dict exists $sinks $name $kind] ? [dict get $sinks $name $kind] : {}}]
        dict set sinks $name $kind [linsert $times end [list [arrival $clock $pin] [get_full_name $pin]]]
    }
}

# Report
file mkdir [file dirname $report_file]
set record [open $report_file w]
set failures 0

proc line {text} {
    global record
    puts $record $text
}

proc count_of {name kind} {
    global sinks
    expr {[dict exists $sinks $name $kind] ? [llength [dict get $sinks $name $kind]] : 0}
}

proc verdict {passed text} {
    global failures
    line "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} {
        incr failures
    }
}

line "$DESIGN_NAME at $corner, wires of the $source ($spef)"
line "Insertion delay from the clock port and its spread over the sinks, in ns"
line [format "%-9s %-19s %5s %9s %9s %9s %9s" clock sinks pins earliest mean latest spread]
set checks {}
foreach name [lsort [dict keys $sinks]] {
    foreach kind {flops "SRAM clock pins" "partition clk pins"} {
        if {![dict exists $sinks $name $kind]} {
            continue
        }
        set times [lsort -real -index 0 [dict get $sinks $name $kind]]
        set earliest [lindex $times 0 0]
        set latest [lindex $times end 0]
        set mean [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
        line [format "%-9s %-19s %5d %9.3f %9.3f %9.3f %9.3f" $name $kind [llength $times] $earliest $mean $latest \
            [expr {$latest - $earliest}]]
        if {$kind eq "flops"} {
            lappend checks [list $name [expr {$latest - $earliest}] [lindex $times 0 1] [lindex $times end 1]]
        }
    }
}

# Sections
# Every clock needs its flops. The core clock reaches every SRAM and, at the top, every partition.
foreach name [lsort [dict keys $sinks]] {
    if {![dict exists $sinks $name flops]} {
        verdict 0 "$name reaches no flop"
    }
}
foreach clock [all_clocks] {
    if {![dict exists $sinks [get_name $clock]]} {
        verdict 0 "[get_name $clock] reaches no sink"
    }
}
if {![dict exists $sinks clk]} {
    verdict 0 "no section for clk"
} else {
    if {[llength $MACROS]} {
        set srams [llength [lmap cell [get_cells -hierarchical *] {
            expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? $cell : [continue]}
        }]]
        set pins [count_of clk "SRAM clock pins"]
        verdict [expr {$srams > 0 && $pins >= $srams}] "clk reaches $pins SRAM clock pins of $srams SRAMs"
    }
    if {[llength $BLOCKS]} {
        set pins [count_of clk "partition clk pins"]
        verdict [expr {$pins == [llength $PARTITION_INSTANCES]}] \
            "clk reaches $pins partition clk pins of [llength $PARTITION_INSTANCES]"
    }
}

# Flop skew
foreach check $checks {
    lassign $check name skew first last
    verdict [expr {$skew <= $FLOP_SKEW_BOUND}] [format "%s flop skew %.3f ns, bound %.3f ns (earliest %s, latest %s)" \
        $name $skew $FLOP_SKEW_BOUND $first $last]
}

line "$failures failed"
close $record
if {$failures} {
    error "clock report: $failures checks failed for $DESIGN_NAME at $corner"
}
