# Commands of the layout tool that OpenROAD lacks, behind names that the flow scripts call

# keep the nets' wires on the given layers
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# count wiring faults of the routed database
proc wiring_fault_count {} {
    return [check_wiring]
}
