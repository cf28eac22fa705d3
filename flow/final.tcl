# Fill, supply connections, the final database, DEF and netlist, then extraction and the final timing

source flow/common.tcl
set ::clock_tree_built 1
open_stage eco {slow fast}

# Fill
filler_placement $FILL_CELLS
global_connect
check_placement

# Checks of the routed layout
set wiring_faults [wiring_fault_count]
set antenna_faults [check_antennas -report_file $BUILD/reports/final_antennas.txt]
drt::check_drc -output_file $BUILD/reports/final_drc.rpt
set drc_markers [router_markers $BUILD/reports/final_drc.rpt]

# Database, DEF and netlist
# Both layouts are written before extraction. The netlist leaves out the fill and decap cells, which have no
# logic.
file mkdir $BUILD/final
write_db $BUILD/final/$DESIGN_NAME.odb
write_def $BUILD/final/$DESIGN_NAME.def
write_verilog -remove_cells [concat $DECAP_CELLS $FILL_CELLS] $BUILD/final/$DESIGN_NAME.v

# Extraction and timing
extract_parasitics -ext_model_file $RCX_RULES
write_spef $BUILD/final/$DESIGN_NAME.spef
read_spef $BUILD/final/$DESIGN_NAME.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $BUILD/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $BUILD/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $BUILD/reports/final_electrical.txt

# Summary
set summary [open $BUILD/reports/final_summary.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        with_output_to_variable slack {report_checks -path_delay $side -scenes $corner -format slack_only -digits 3}
        puts $summary "$corner $side: [string trim $slack]"
    }
}
puts $summary [report_flop_arrivals clk {slow fast}]
foreach side {max min} {
    with_output_to_variable total {report_tns -$side -digits 3}
    puts $summary [string trim $total]
}
puts $summary "router markers $drc_markers, wiring faults $wiring_faults, antenna violations $antenna_faults"
close $summary
report_design_area
