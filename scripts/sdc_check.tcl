# Automotive constraints of one level and mode, as the timer holds them once the SDC is read

source flow/common.tcl
set mode $::env(SDC_CHECK_MODE)
set sdc_file $::env(SDC_CHECK_FILE)
set report_file $::env(SDC_CHECK_REPORT)

# Figures of the specification
set CELL_DERATE {late 1.113 early 0.912}
set NET_DERATE {late 1.05 early 0.95}
set DATA_TRANSITION 0.9
set CLOCK_TRANSITION 0.45
set MAX_FANOUT 8
set UNCERTAINTY {setup 0.22 hold 0.05}
set CLOCK_PERIODS {
    idm_channel,func {clk 7.2727}
    idm_channel,shift {clk 40.0}
    markhor_idm,func {clk 7.2727 ring_clk 40.0}
    markhor_idm,shift {clk 40.0 ring_clk 40.0}
}
# A speed grade's make gives its own periods, level and mode to clocks as above.
if {[info exists ::env(SDC_CHECK_PERIODS)]} {
    set CLOCK_PERIODS [dict merge $CLOCK_PERIODS $::env(SDC_CHECK_PERIODS)]
}

# Netlist and constraints
# The synthesized netlist is enough to match every object of the SDC. At the top the partition is the timing
# view of its own layout, as in synthesis.
read_views slow
read_verilog $BUILD/synth/$DESIGN_NAME.v
link_design $DESIGN_NAME
read_sdc $sdc_file

# The timer writes back every constraint in force, later commands of the SDC having replaced earlier ones,
# and the checks read that copy.
set written [file rootname $report_file].written.sdc
write_sdc -digits 4 $written
set stream [open $written]
set lines [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream

file mkdir [file dirname $report_file]
set record [open $report_file w]
puts $record "$DESIGN_NAME $mode, [file tail $sdc_file]"
set failures 0

proc report {name passed figure} {
    global failures record
    set line [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
    puts $line
    puts $record $line
    if {!$passed} {
        incr failures
    }
}

# A check that stops with an error counts as failed.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not run: [lindex [split $message \n] 0]"
    }
}

proc same {a b} {
    expr {abs($a - $b) < 1e-4}
}

# Lines of one command in the written SDC, with single spaces
proc written_lines {command} {
    global lines
    set found {}
    foreach line $lines {
        set line [string trim [regsub -all {\s+} $line " "]]
        if {[lindex [split $line] 0] eq $command} {
            lappend found $line
        }
    }
    return $found
}

# The clock names that a written object list holds, or {} for the design itself
proc clock_names {objects} {
    if {$objects eq "" || [string match {*current_design*} $objects]} {
        return {}
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $objects]} {
        return $objects
    }
    set names {}
    foreach {match list} [regexp -all -inline {\[get_clocks \{([^\}]*)\}\]} $objects] {
        lappend names {*}$list
    }
    set rest [regsub -all {\[get_clocks \{[^\}]*\}\]|\[list|\]|\s} $objects ""]
    if {![llength $names] || $rest ne ""} {
        error "unparsed object list: $objects"
    }
    return $names
}

proc clock_list {} {
    lsort [lmap clock [all_clocks] { get_name $clock }]
}

# Clocks and periods
check clock_periods {
    set expected [dict get $CLOCK_PERIODS $DESIGN_NAME,$mode]
    set faults {}
    set figures {}
    foreach name [clock_list] {
        set period [get_property [get_clocks $name] period]
        lappend figures "$name [format %.4f $period] ns"
        if {![dict exists $expected $name]} {
            lappend faults "$name is not a clock of this mode"
        } elseif {![same $period [dict get $expected $name]]} {
            lappend faults "$name wants [dict get $expected $name] ns"
        }
    }
    foreach name [dict keys $expected] {
        if {$name ni [clock_list]} {
            lappend faults "$name missing"
        }
    }
    report clock_periods [expr {![llength $faults]}] [join [concat $figures $faults] ", "]
}

# Uncertainty
# Every line must carry the figure of its side, so that no pin, clock pair or clock gets less margin, and every
# clock needs a line of each side of its own.
check clock_uncertainty {
    set faults {}
    set covered {}
    foreach line [written_lines set_clock_uncertainty] {
        if {[regexp {^set_clock_uncertainty .*-(?:rise_|fall_)?from .* -(setup|hold) ([0-9.]+)$} $line -> side value]} {
            if {![same $value [dict get $UNCERTAINTY $side]]} {
                lappend faults "clock pair $side $value"
            }
            continue
        }
        set pattern {^set_clock_uncertainty((?: -(?:setup|hold|rise|fall))*) ([0-9.]+) (.+)$}
        if {![regexp $pattern $line -> options value objects]} {
            error "unparsed line: $line"
        }
        set sides [lmap side {setup hold} { expr {[string match "*-$side*" $options] ? $side : [continue]} }]
        if {![llength $sides]} {
            set sides {setup hold}
        }
        foreach side $sides {
            if {![same $value [dict get $UNCERTAINTY $side]]} {
                lappend faults "$side $value on $objects"
            } elseif {![catch {clock_names $objects} names]} {
                foreach name $names {
                    dict set covered $name $side 1
                }
            }
        }
    }
    foreach name [clock_list] {
        foreach side {setup hold} {
            if {![dict exists $covered $name $side]} {
                lappend faults "$name has no $side uncertainty of [dict get $UNCERTAINTY $side] ns"
            }
        }
    }
    report clock_uncertainty [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults ", "] : "setup 0.22 ns, hold 0.05 ns on [join [clock_list] {, }]"}]
}

# Derates
# The design-wide derate of each kind and side must be the specification's, and a derate of a cell, instance
# or net may not differ from it. A cell check derate is refused, because none is planned.
check timing_derate {
    set faults {}
    set global {}
    foreach line [written_lines set_timing_derate] {
        if {![regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)(?: (.+))?$} $line -> options value objects]} {
            error "unparsed line: $line"
        }
        set kind [lsearch -inline -regexp $options {^-(cell_delay|net_delay|cell_check)$}]
        set side [lsearch -inline -regexp $options {^-(early|late)$}]
        if {$kind eq "" || $side eq ""} {
            error "unparsed line: $line"
        }
        set kind [string range $kind 1 end]
        set side [string range $side 1 end]
        if {$kind eq "cell_check"} {
            lappend faults "cell check derate $value"
            continue
        }
        set wanted [dict get [expr {$kind eq "cell_delay" ? $CELL_DERATE : $NET_DERATE}] $side]
        if {![same $value $wanted]} {
            lappend faults "$kind $side $value[expr {$objects ne "" ? " on $objects" : ""}], wants $wanted"
        } elseif {$objects eq "" && [lsearch -regexp $options {^-(rise|fall|clock|data)$}] < 0} {
            dict set global $kind $side $value
        }
    }
    foreach kind {cell_delay net_delay} {
        foreach side {late early} {
            if {![dict exists $global $kind $side]} {
                lappend faults "no design-wide $kind $side derate"
            }
        }
    }
    report timing_derate [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] \
        : "cell 1.113 late, 0.912 early; net 1.05 late, 0.95 early"}]
}

# Transition limits
# The design-wide limit binds data nets and each clock's clock-path limit its clock nets. A limit on a port,
# pin or cell may only be tighter.
check max_transition {
    set faults {}
    set design_limit ""
    set clock_limits {}
    foreach line [written_lines set_max_transition] {
        set pattern {^set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) ([0-9.]+) (.+)$}
        if {![regexp $pattern $line -> options value objects]} {
            error "unparsed line: $line"
        }
        if {[string match *-clock_path* $options]} {
            if {$value > $CLOCK_TRANSITION + 1e-4} {
                lappend faults "clock path $value on $objects"
            } elseif {![catch {clock_names $objects} names]} {
                foreach name $names {
                    dict set clock_limits $name $value
                }
            }
        } elseif {$value > $DATA_TRANSITION + 1e-4} {
            lappend faults "$value on $objects"
        } elseif {[string match {*current_design*} $objects] && $options eq ""} {
            set design_limit $value
        }
    }
    if {$design_limit eq "" || ![same $design_limit $DATA_TRANSITION]} {
        lappend faults "design-wide limit is [expr {$design_limit eq "" ? "missing" : $design_limit}]"
    }
    foreach name [clock_list] {
        if {![dict exists $clock_limits $name]} {
            lappend faults "$name has no clock path limit"
        } elseif {![same [dict get $clock_limits $name] $CLOCK_TRANSITION]} {
            lappend faults "$name clock path limit [dict get $clock_limits $name]"
        }
    }
    report max_transition [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] \
        : "0.9 ns on data, 0.45 ns on the clock paths of [join [clock_list] {, }]"}]
}

# Fanout
check max_fanout {
    set faults {}
    set design_limit ""
    foreach line [written_lines set_max_fanout] {
        if {![regexp {^set_max_fanout ([0-9.]+) (.+)$} $line -> value objects]} {
            error "unparsed line: $line"
        }
        if {$value > $MAX_FANOUT + 1e-4} {
            lappend faults "$value on $objects"
        } elseif {[string match {*current_design*} $objects]} {
            set design_limit $value
        }
    }
    if {$design_limit eq "" || ![same $design_limit $MAX_FANOUT]} {
        lappend faults "design-wide limit is [expr {$design_limit eq "" ? "missing" : $design_limit}]"
    }
    report max_fanout [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "8"}]
}

puts $record "$failures failed"
close $record
if {$failures} {
    error "sdc check: $failures of the checks failed for $DESIGN_NAME $mode"
}
