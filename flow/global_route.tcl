# Global route with setup repair on the routed wire estimate

source [file dirname [info script]]/setup.tcl
load_stage 3_3_repair
read_constraints

# Routing
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# Over a macro only M6 runs east-west, so it keeps more of its tracks.
set_global_routing_layer_adjustment M6 $m6_routing_adjustment
global_route -congestion_report_file $results/congestion.rpt -allow_congestion -verbose

# Repair on the routed estimate
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
check_constrained
check_supplies

report_timing_summary $results/5_1_route
save_stage 5_1_route
write_def $results/5_1_route.def
