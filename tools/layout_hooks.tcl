# Commands of the layout tool that OpenROAD lacks, behind names that the flow scripts call

# keep the nets' wires on the given layers
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# count wiring faults of the routed database
proc wiring_fault_count {} {
    return [check_wiring]
}

# repair slew and capacitance on the extracted wires of the routed database, keeping margin percent of each
# limit back, and route the touched nets again
proc repair_routed_limits {margin extraction_rules} {
    repair_routed_timing -rounds 2 -skip_hold -skip_layers -extract_args [list -ext_model_file $extraction_rules] \
        -design_args [list -slew_margin $margin -cap_margin $margin]
}

# repair hold on the extracted wires of the routed database to margin, and route the touched nets again
proc repair_routed_hold {margin extraction_rules} {
    repair_routed_timing -rounds 2 -skip_design -skip_layers -hold_margin $margin \
        -extract_args [list -ext_model_file $extraction_rules]
}
