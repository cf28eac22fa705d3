# Clock tree, with the SRAMs clocked early, and timing repair on propagated clocks

source flow/common.tcl
open_stage detail_place {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock buffers
# Each facing pair of strips shares one buffer in its channel, which drives the four clock pins as a leaf net.
# Its input stays open while the tree is built, so the tree leaves the SRAMs out.
set srams [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set sram_buffers {}
foreach pair $MACRO_PAIRS {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach index $pair {
        set sram [lindex $srams $index]
        foreach name {A_CLK B_CLK} {
            set iterm [$sram findITerm $name]
            lappend pins [get_pins [$sram getName]/$name]
            set box [$iterm getBBox]
            incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set location [list [expr {$x_sum / 4.0 / $dbu}] [expr {$y_sum / 4.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $SRAM_CLOCK_BUFFER -load_pins $pins -location $location \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    [$buffer findITerm A] disconnect
    lappend sram_buffers $buffer
}
detailed_placement

# Tree
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -apply_ndr none
set ::clock_tree_built 1
estimate_parasitics -placement

# SRAM clocks off the tree
# Each SRAM buffer takes the nearest net of the ungated, uninverted tree whose slow arrival is at least
# SRAM_CLOCK_ADVANCE ahead of the registers' mean, less SRAM_TAP_DELAY for the buffer that joins it to that net.
set target [expr {[mean_clock_arrival clk slow] - $SRAM_CLOCK_ADVANCE - $SRAM_TAP_DELAY}]
set root [[$block findBTerm clk] getNet]
set candidates {}
set queue [list $root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst in $sram_buffers
                || ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
            continue
        }
        set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        with_output_to_variable arrival {report_arrival -scene slow -digits 3 [get_pins [$inst getName]/[[$output getMTerm] getName]]}
        if {[regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $arrival -> late] && $late <= $target} {
            lappend candidates [list $inst [$output getNet] $late]
        }
        lappend queue [$output getNet]
    }
}
set tapped {}
foreach buffer $sram_buffers {
    lassign [$buffer getLocation] x y
    set best ""
    foreach candidate $candidates {
        lassign [[lindex $candidate 0] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$candidate]
        }
    }
    if {$best eq ""} {
        error "cts: no tree net reaches [format %.3f $target] ns for [$buffer getName]"
    }
    lassign $best distance driver net late
    [$buffer findITerm A] connect $net
    dict lappend tapped [$net getName] [list $buffer $driver]
    puts [format "cts: %s on %s, %.3f ns at its driver, %.0f um away" [$buffer getName] [$net getName] $late \
        [expr {$distance / double($dbu)}]]
}

# Buffers at the taps
# The SRAM buffers stand in the channels, hundreds of microns from their tap. Hung on the tap directly, that
# wire slowed the tap's own branch, which feeds the clock gates of the Hadamard stage and of the slice: their
# registers came up to 0.23 ns after the mean and set the flop skew at 0.318 ns (route-05, checks-02). Each tap
# therefore drives its SRAM buffers through a buffer of their own beside the tap's driver, and its branch
# keeps the load that the tree was balanced for.
dict for {name buffers} $tapped {
    set pins [lmap item $buffers { get_pins [[lindex $item 0] getName]/A }]
    lassign [[lindex $buffers 0 1] getLocation] x y
    insert_buffer -buffer_cell $SRAM_CLOCK_BUFFER -load_pins $pins -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name sram_tap_buffer -net_name sram_tap
    puts "cts: [llength $pins] SRAM buffers on $name through a buffer of their own"
}
detailed_placement
estimate_parasitics -placement
puts "cts: with the SRAM clocks, [report_flop_arrivals clk {slow fast}]"

# Timing repair
# The port budgets count from the registers' mean arrival, so the constraints are read again on the tree.
read_sdc $SDC_FILE
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN

# Hold buffers can stand before long wires, so slews are mended once more.
repair_design -slew_margin $SLEW_MARGIN
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_cts -out_file $BUILD/reports/cts_tree.txt
set summary [open $BUILD/reports/cts_summary.txt w]
puts $summary [report_flop_arrivals clk {slow fast}]
foreach sram $srams {
    foreach pin {A_CLK B_CLK} {
        with_output_to_variable arrival {report_arrival -scene slow -digits 3 [get_pins [$sram getName]/$pin]}
        regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $arrival -> early late
        puts $summary "[$sram getName]/$pin slow arrival $early to $late ns"
    }
    with_output_to_variable read_path {report_checks -from [get_cells [$sram getName]] -format end -digits 3}
    regexp {\)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $read_path -> slack
    puts $summary "[$sram getName] read path slack $slack ns"
}
foreach side {max min} {
    with_output_to_variable slack {report_worst_slack -$side -digits 3}
    with_output_to_variable total {report_tns -$side -digits 3}
    puts $summary "[string trim $slack], [string trim $total]"
}
# The timer's skew counts the clock gates, which the tree reaches early on purpose, against the flops.
with_output_to_variable skew {report_clock_skew -digits 3}
with_output_to_variable latency {report_clock_latency -digits 3}
puts $summary "\n[string trim $skew]\n\n[string trim $latency]"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $BUILD/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $BUILD/reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $BUILD/reports/cts_electrical.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage cts
