# Layout commands of laypnr that OpenROAD lacks, behind the names the flow calls.
# The flow sources this file through LAYOUT_HOOKS, which tools.mk sets.

# Keep a net on the given layers (the clock trunk)
proc restrict_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Whether the placed design can be routed in detail, with a congestion report
proc placement_is_routable {report_file} {
    return [check_routability -congestion_iterations 100 -report_file $report_file]
}

# Setup and hold repair on extracted wires, each round routed and extracted again.
# Hold repair pads only the ends that miss the margin: left to itself it
# also padded ends that met it, 291 buffers for 2 ends that missed.
proc repair_on_routed_wires {rounds setup_margin hold_margin rules bottom_layer top_layer route_minutes} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_time_limit [expr {$route_minutes * 60}]]
}

# Detailed routing of the last violations; returns those left
proc route_last_violations {} {
    return [finish_route]
}

# Opens, shorts and wires outside the die; returns their count
proc count_wiring_faults {} {
    return [check_wiring]
}
