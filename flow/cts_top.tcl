# Clock trees of the top, and timing repair on propagated clocks

source flow/common.tcl
open_stage detail_place {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock buffer
# One buffer beside the SRAM's clock pin drives it as a leaf net. Its input stays open while the tree is built,
# so the tree leaves the SRAM out and balances the partitions and the top's flops alone.
set sram [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $SCHEDULER_SRAM ? $inst : [continue]}
}] 0]
set sram_clock_pin [$sram findITerm $SRAM_CLOCK_PIN]
set box [$sram_clock_pin getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {[$box yMax] / double($dbu) + $SRAM_HALO + 2.0}]]
set sram_buffer [insert_buffer -buffer_cell $SRAM_CLOCK_BUFFER \
    -load_pins [get_pins [$sram getName]/$SRAM_CLOCK_PIN] -location $location \
    -buffer_name sram_clock_buffer -net_name sram_clock]
set sram_buffer [$block findInst [get_full_name $sram_buffer]]
[$sram_buffer findITerm A] disconnect
detailed_placement

# Trees
# The partitions' clk pins are sinks whose insertion delay the tree takes from their timing views, so the top's
# flops come out near the partitions' own. Both clocks get a tree of their own.
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -apply_ndr none
set ::clock_tree_built 1

# Clock port buffers
# The tree builder places each clock's first buffer among its sinks, and ring_clk's port then drove 1,000 um of
# wire to it, 0.46 ns of slew against the 0.45 ns limit (route-05). A port whose first buffer stands farther
# than CLOCK_PORT_BUFFER_DISTANCE away gets a strong buffer beside it, which drives that wire instead. Moving
# the first buffer to the port instead crowded the tree's next nets into the channel mouth, where two of them
# broke the trunk rule.
set core [$block getCoreArea]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set loads [[$port getNet] getITerms]
        set far 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $CLOCK_PORT_BUFFER_DISTANCE * $dbu} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }
        set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell $CLOCK_PORT_BUFFER -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name [$port getName]_port_buffer -net_name [$port getName]_port
        puts "clock: [$port getName] buffered beside its port"
    }
}
detailed_placement
estimate_parasitics -placement

# SRAM clock off the tree
# The SRAM buffer takes the net of the ungated, uninverted clk tree nearest to the SRAM whose slow arrival is at
# least SRAM_CLOCK_ADVANCE ahead of the top flops' mean. Such a net may end some hundred microns away, so the
# buffer moves beside that net's driver and drives the long wire to the SRAM itself, which leaves the tree's
# net as short and as fast as it was.
set target [expr {[mean_clock_arrival clk slow] - $SRAM_CLOCK_ADVANCE}]
set candidates {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $sram_buffer || [[$inst getMaster] isBlock]
                || ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
            continue
        }
        set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        set output_name [get_pins [$inst getName]/[[$output getMTerm] getName]]
        with_output_to_variable arrival {report_arrival -scene slow -digits 3 $output_name}
        if {[regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $arrival -> late] && $late <= $target} {
            lappend candidates [list $inst [$output getNet] $late]
        }
        lappend queue [$output getNet]
    }
}
lassign [$sram_buffer getLocation] x y
set best ""
foreach candidate $candidates {
    lassign [[lindex $candidate 0] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$candidate]
    }
}
if {$best eq ""} {
    error "cts: no tree net reaches [format %.3f $target] ns for the SRAM"
}
lassign $best distance driver net late
[$sram_buffer findITerm A] connect $net
$sram_buffer setLocation {*}[$driver getLocation]
puts [format "cts: SRAM clock on %s, %.3f ns at its driver, %.0f um away" [$net getName] $late \
    [expr {$distance / double($dbu)}]]

# Timing repair
# The port budgets count from the flops' mean arrival, so the constraints are read again on the tree.
read_sdc $SDC_FILE
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Input port buffers
# Hold repair swapped the west edge's input buffers for delay cells, which then drove the long wires to their
# loads at up to 1.0 ns of slew at the sign-off's slow corner (signoff-top-03). The buffers at the input ports
# keep their cells, so that hold repair adds its delay beside the loads.
set port_buffers 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "cts: $port_buffers input port buffers kept as they are"
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
repair_design -slew_margin $SLEW_MARGIN
detailed_placement
check_placement

# Antenna diodes at the partitions' edges
# The antenna rule sees the partition only through its abstract, which the layout inside may not bear out. Each
# partition input that the top drives therefore gets a diode just north of the pin, and each top gate that a
# partition output drives gets one beside it. Clock nets get none: a diode would make a leaf net a trunk, and
# the tree's last buffer stands close to every clock pin.
set diode_master [[ord::get_db] findMaster $ANTENNA_CELL]
lassign [clock_nets] trunk leaf
set clock_net_names [lmap net [concat $trunk $leaf] { $net getName }]

proc add_diode {net x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master "partition_antenna_$diodes"]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

set diodes 0
set inputs 0
set loads 0
set halo [expr {round($PARTITION_HALO * $dbu)}]
foreach name $PARTITION_INSTANCES {
    set partition [$block findInst $name]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $clock_net_names} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $halo}]
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                add_diode $net $x $y
                incr loads
            }
        }
    }
}
puts "antennas: $diodes diodes, $inputs at partition inputs, $loads at gates that partitions drive"

global_connect
detailed_placement
check_placement

# Reports
# The partitions' flops are not seen from here: their arrival is the pin's plus the latency in their view.
estimate_parasitics -placement
report_cts -out_file $BUILD/reports/cts_tree.txt
set summary [open $BUILD/reports/cts_summary.txt w]
puts $summary [report_flop_arrivals clk {slow fast}]
puts $summary [report_flop_arrivals ring_clk {slow fast}]
foreach corner {slow fast} {
    foreach pin [concat [lmap name $PARTITION_INSTANCES { string cat $name /clk }] \
            [list [$sram getName]/$SRAM_CLOCK_PIN]] {
        with_output_to_variable arrival {report_arrival -scene $corner -digits 3 [get_pins $pin]}
        regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $arrival -> early late
        puts $summary "$pin $corner arrival $early to $late ns"
    }
}
with_output_to_variable read_path {report_checks -from [get_cells [$sram getName]] -format end -digits 3}
regexp {\)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $read_path -> slack
puts $summary "[$sram getName] read path slack $slack ns"
with_output_to_variable write_hold {report_checks -to [get_cells [$sram getName]] -path_delay min -format end -digits 3}
regexp {\)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $write_hold -> slack
puts $summary "[$sram getName] input hold slack $slack ns"
foreach side {max min} {
    with_output_to_variable slack {report_worst_slack -$side -digits 3}
    with_output_to_variable total {report_tns -$side -digits 3}
    puts $summary "[string trim $slack], [string trim $total]"
}
with_output_to_variable latency {report_clock_latency -digits 3}
puts $summary "\n[string trim $latency]"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $BUILD/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $BUILD/reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $BUILD/reports/cts_electrical.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage cts
