# Views, settings and checkpoints shared by the layout stages

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set BUILD $::env(BUILD)
set_thread_count $::env(THREADS)
# the layout tool's own commands, where the session is that tool's
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

if {![info exists BLOCKS]} {
    set BLOCKS {}
}

# Liberty of the cells, SRAMs and blocks at each corner given
# With more than one corner each view is read under its corner's name, so that the repairs see all of them.
proc read_views {{corners slow}} {
    global SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES MACROS BLOCKS
    set cell_views [dict create slow $SLOW_LIB_FILES typ $TYP_LIB_FILES fast $FAST_LIB_FILES]
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [dict get $cell_views $corner] {
            read_liberty {*}$scope $file
        }
        foreach macro $MACROS {
            read_liberty {*}$scope [sram_liberty $macro $corner]
        }
        foreach block $BLOCKS {
            read_liberty {*}$scope [block_view $block ${block}_$corner.lib]
        }
    }
}

proc read_layout_views {} {
    global TECH_LEF SC_LEF MACROS BLOCKS
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach macro $MACROS {
        read_lef [sram_lef $macro]
    }
    foreach block $BLOCKS {
        read_lef [block_view $block $block.lef]
    }
}

# Opens the checkpoint of an earlier stage with its constraints and wire values
# The layout times scan_en free instead of held by the functional mode's case analysis. The shift paths are
# then timed and repaired with the functional ones, and scan_en's net gets a buffer tree. test_mode stays at 0:
# at the top it bypasses the reset synchronizers, and free it would carry the reset pin's one-period bound of
# the functional mode to every flop's reset, where shift mode allows 40 ns.
proc open_stage {name {corners slow}} {
    global BUILD SDC_FILE SET_RC_TCL DONT_USE_CELLS
    read_views $corners
    read_db $BUILD/$name.odb
    source $SET_RC_TCL
    read_sdc $SDC_FILE
    unset_case_analysis [get_ports scan_en]
    set_dont_use $DONT_USE_CELLS
}

proc save_stage {name} {
    global BUILD
    write_db $BUILD/$name.odb
}

# Clock network by kind of net
# A leaf net drives only clock pins of registers, latches and SRAMs. Every other net from a clock port through
# buffers, inverters and clock gates is a trunk net. Returns the trunk and the leaf nets as two lists.
proc clock_nets {} {
    set block [ord::get_db_block]
    set sink_masters {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
            dict set sink_masters [get_name $cell] 1
        }
    }

    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend queue [$port getNet]
            }
        }
    }

    set trunk {}
    set leaf {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set only_sinks 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [dict exists $sink_masters [$master getName]]} {
                continue
            }
            set only_sinks 0
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$only_sinks} {
            lappend leaf $net
        } else {
            lappend trunk $net
        }
    }
    return [list $trunk $leaf]
}

# Clock trunk rule and layers
# Every trunk net gets twice the minimum width and spacing on the trunk layers and may use no other layer, so
# below them it has only the via stacks at its pins. The leaf nets stay on the signal layers.
proc route_clock_trunks {} {
    global CLOCK_TRUNK_LAYERS
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
        set layers [string map {- :} $CLOCK_TRUNK_LAYERS]
        create_ndr -name clock_trunk -width [list $layers *2] -spacing [list $layers *2]
    }
    lassign [clock_nets] trunk leaf
    set names [lmap net $trunk { string map {[ \\[ ] \\]} [$net getName] }]
    foreach name $names {
        assign_ndr -ndr clock_trunk -net $name
    }
    set nets [get_nets $names]
    if {[llength $nets] != [llength $trunk]} {
        error "clock: [llength $trunk] trunk nets, [llength $nets] found by name"
    }
    route_nets_on_layers $CLOCK_TRUNK_LAYERS $nets
    puts "clock: [llength $trunk] trunk nets on $CLOCK_TRUNK_LAYERS, [llength $leaf] leaf nets"
    return $trunk
}

# Arrival of a clock's rising edge at its flops at one corner, midway between early and late, as the port
# budgets count it: {least mean most}. SRAMs and clock gates are left out.
proc flop_arrivals {clock corner} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            continue
        }
        with_output_to_variable arrival {report_arrival -scene $corner -digits 4 $pin}
        if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        error "no flop of $clock has an arrival at $corner"
    }
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}

# One line of the flops' arrivals and their spread at each corner
proc report_flop_arrivals {clock corners} {
    set lines {}
    foreach corner $corners {
        lassign [flop_arrivals $clock $corner] least mean most
        lappend lines [format "%s %s: flop arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $corner \
            $least $most $mean [expr {$most - $least}]]
    }
    join $lines \n
}

# Markers of a router report, less touches at the die's notch
# The router takes the notch of an L-shaped die as an obstruction, so a port whose pin ends on the notch's
# edge is reported as a short with it, a marker a few nanometres wide that no wire can mend. Such markers are
# printed and not counted. Returns the count of the others.
proc router_markers {report_file} {
    set block [ord::get_db_block]
    set edges {}
    set points [[$block getDieAreaPolygon] getPoints]
    foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lappend edges [concat {*}$first {*}$second]
    }
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $report_file]
    set text [read $stream]
    close $stream
    set counted 0
    foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
            {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        set touch 0
        if {$type eq "Short" && [string match *obstruction:* $sources]} {
            foreach edge $edges {
                lassign [lmap value $edge { expr {double($value) / $dbu} }] ex0 ey0 ex1 ey1
                set thin_x [expr {$x1 - $x0 <= 0.005 && abs(($x0 + $x1) / 2 - $ex0) <= 0.005 && $ex0 == $ex1}]
                set thin_y [expr {$y1 - $y0 <= 0.005 && abs(($y0 + $y1) / 2 - $ey0) <= 0.005 && $ey0 == $ey1}]
                if {$thin_x || $thin_y} {
                    set touch 1
                }
            }
        }
        if {$touch} {
            puts "router: not counted, a port's touch of the die's notch: $sources at ($x0 $y0) on $layer"
        } else {
            incr counted
        }
    }
    return $counted
}
