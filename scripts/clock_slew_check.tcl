# Transition limits of one routed level in one mode at one corner, clock paths included, on the sign-off's own
# extraction and constraints
#
# The constraints limit data pins to 0.9 ns and the pins of clock paths to 0.45 ns (set_max_transition
# -clock_path). The sign-off's electrical check judges the first limit alone: it passed release 2.3's partition
# with sram_clock_buffer7573/A at 0.58 ns at the slow corner. This check reads the level's final layout with
# the netlist, wires and effective constraints that the level's sign-off run wrote for the mode and corner, and
# lists every pin over any transition limit, with those on clock paths counted apart. It fails on any such pin,
# and when the run is missing, judged another layout or lacks a file.

source flow/common.tcl
source scripts/final_layout.tcl
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set run $::env(SLEW_RUN)
set report_file $::env(SLEW_REPORT)

set cell_views [dict create slow $SLOW_LIB_FILES typ $TYP_LIB_FILES fast $FAST_LIB_FILES]
set corner_name [regsub {^sg13g2_stdcell_} [file rootname [file tail [lindex [dict get $cell_views $corner] 0]]] ""]
set item "slew/$mode/$corner_name"
set final $BUILD/final/$DESIGN_NAME
set sdc $run/timing/$mode/$corner_name/effective.sdc
set spef $run/parasitics/$corner_name.spef
foreach file [list $final.def $run/layout/final.def $run/layout/final.v $sdc $spef] {
    if {![file exists $file]} {
        error "$item: $file is missing"
    }
}
if {![same_file $run/layout/final.def $final.def]} {
    error "$item: the sign-off run at $run judged another layout than $final.def"
}

read_views $corner
read_final_layout $final
# The run's wires, which must name the hierarchy with the timer's own divider
set stream [open $spef]
set divider ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} {
        break
    }
}
close $stream
if {$divider ne "/"} {
    error "$item: $spef names its hierarchy with divider '$divider', not '/'"
}
read_spef $spef
# The run's effective constraints give loads in fF.
set ::clock_tree_built 1
set_cmd_units -capacitance fF
read_sdc $sdc

# Pins of the clock network: every pin on a net from a clock port through buffers, inverters and clock gates to
# the sinks' clock pins
set clock_pins {}
lassign [clock_nets] trunk leaf
foreach net [concat $trunk $leaf] {
    foreach iterm [$net getITerms] {
        dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}
if {![dict size $clock_pins]} {
    error "$item: no pin of a clock network found"
}

# Every net with a load takes its wires from the run's extraction, none from an estimate. Drivers of nets
# without loads (spare cells, unread SRAM outputs) have none to take.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "$item: no count of unannotated nets read: [string trim $text]"
}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
        error "$item: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "$item: [llength $unannotated] loaded nets have no wires from $spef: [lrange $unannotated 0 9]"
}

# Pins over any limit, from the timer's own check. Its first call also brings the layout tool's notes on
# setting up its wire estimates, which the report leaves out; the second, read here, is the report alone.
with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
set over {}
set clock_over 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        set on_clock [dict exists $clock_pins $pin]
        lappend over [list $pin $slew $limit $on_clock]
        incr clock_over $on_clock
    } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
        error "$item: unread line of the transition report: $line"
    }
}

set stream [open $report_file w]
if {[llength $over]} {
    set over [lsort -real -decreasing -index 1 $over]
    set worst [lmap entry [lrange $over 0 2] {
        lassign $entry pin slew limit
        format "%s %.4f ns (at most %s)" $pin $slew $limit
    }]
    puts $stream "FAIL $item: [llength $over] pins over; worst [join $worst {, }]; $clock_over are over the SDC's limit on clock paths"
    foreach entry $over {
        lassign $entry pin slew limit on_clock
        puts $stream [format "  %s %.4f ns, limit %s ns%s" $pin $slew $limit [expr {$on_clock ? ", clock path" : ""}]]
    }
} else {
    puts $stream "PASS $item: 0 pins over"
}

# Slowest pins of the clock network, for the record
set slews {}
foreach name [dict keys $clock_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        error "$item: clock pin $name not found by the timer"
    }
    lappend slews [list $name [get_property $pin slew_max]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 4] {
    puts $stream [format "  clock network: %s %.4f ns" {*}$entry]
}
puts $stream "  [dict size $clock_pins] pins of the clock network, read from $run"
close $stream
if {[llength $over]} {
    error "$item: [llength $over] pins over their transition limit, $clock_over on clock paths"
}
