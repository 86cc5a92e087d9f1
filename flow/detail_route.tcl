# Global route after the tree, repair on its wire estimate, then detailed
# route on M2 to M7 once the global route has no overflow and timing is
# nearly met

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_stage 4_3_post_cts
set ::clock_tree_built 1
define_mode_scenes {SS FF}
set_wire_rc -clock -layer M5

# Macro pin access
# The macros' pins are 24 nm squares on their M4 edge. A via dropped onto
# one from M5 has an M4 pad larger than the pin, which breaks spacing to the
# macro's obstruction and the next pin, so M5 is blocked over the pin
# column and the router enters each pin on its M4 track from outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_column 0.1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_x [[$iterm getBBox] xMin]
            break
        }
    }
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set column [list $x_min [expr {$x_min + $pin_column}]]
    } else {
        set column [list [expr {$x_max - $pin_column}] $x_max]
    }
    create_obstruction -layer M5 -region [list [lindex $column 0] [expr {[$box yMin] / double($dbu)}] \
        [lindex $column 1] [expr {[$box yMax] / double($dbu)}]]
}

# Global route
# M6 is the only east-west layer over the macros and carries the grid's
# straps, which the router counts already, so it keeps all its tracks. M4
# takes the macros' pins and keeps a little more than the rest.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M6 0
file delete $results/5_2_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $results/5_2_congestion.rpt -verbose

# Repair on the routed estimate
estimate_parasitics -global_routing
report_timing_summary $results/5_1_global
repair_timing -setup -setup_margin 5
# A layout's settings may give this repair a hold margin of their own.
if {![info exists route_hold_margin]} { set route_hold_margin 5 }
repair_hold $route_hold_margin
detailed_placement
global_connect
check_placement
file delete $results/5_2_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $results/5_2_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $results/5_2_global

# Overflow: gcell edges of the router's report whose usage is over their
# capacity. The router writes the report only where it found congestion, so
# a second router's look at the placed design must also find it clean.
set overflow 0
if {[file exists $results/5_2_congestion.rpt]} {
    set report [open $results/5_2_congestion.rpt r]
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
        if {$usage > $capacity} { incr overflow }
    }
    close $report
}
set routable [placement_is_routable $results/5_2_routability.rpt]
puts "route: $overflow gcell edges over capacity after global routing, routability check [expr {$routable ? "clean" : "not clean"}]"
if {$overflow > 0 || !$routable} { error "global routing left overflow, see $results/5_2_congestion.rpt and $results/5_2_routability.rpt" }

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7, and it stays for a kit that has them.
check_antennas -report_file $results/5_2_antenna.rpt

# Gate to detailed routing
# Setup in either mode may miss by 2% of the core period and hold by 10 ps
# at most. The ECO stage takes the rest on extracted wires.
set setup_slack [worst_slack_of {func_ss func_ff shift_ss shift_ff} max]
set hold_slack [worst_slack_of {func_ss func_ff shift_ss shift_ff} min]
puts [format "route: worst setup slack %.1f ps, worst hold slack %.1f ps on global routes" $setup_slack $hold_slack]
if {$setup_slack < -20 || $hold_slack < -10} {
    error "timing is too far from met for detailed routing"
}
save_stage 5_1_global

# Detailed route
# A route that has not converged after the time limit stops with its
# violations left. A few are left to the ECO stage, and more than that fail the
# stage, with the DEF kept for a look.
set route_hours 1
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit [expr {int($route_hours * 3600)}] \
    -output_drc $results/5_2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

save_stage 5_2_route
write_def $results/5_2_route.def
if {$violations > 100} { error "detailed routing did not converge: $violations violations, see $results/5_2_route_drc.rpt" }
