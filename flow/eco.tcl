# ECO on the routed layout: timing and electrical repair on extracted wires,
# routed again in place, then the last route violations

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/$design/clock.tcl
source [file dirname [info script]]/$design/eco.tcl
load_stage 5_2_route
set ::clock_tree_built 1
define_mode_scenes {SS FF}
set rules $platform_dir/rcx_patterns.rules

# Extracted timing before
remove_fillers
extract_parasitics -ext_model_file $rules -for_timing
report_timing_summary $results/5_3_eco_before

# Repair rounds, each routed and extracted again
repair_on_routed_wires $eco_rounds $eco_setup_margin $eco_hold_margin $rules M2 M7 $eco_route_minutes

# Last route violations
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    set violations [route_last_violations]
}
puts "eco: $violations route violations left"

# Fill again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

extract_parasitics -ext_model_file $rules -for_timing
check_clock_tree {core_clk feed_clk}
report_timing_summary $results/5_3_eco
save_stage 5_3_eco
write_def $results/5_3_eco.def
if {$violations > 0} { error "the ECO left $violations route violations" }
