# Final layout: checks, figures at both corners on extracted wires, and the
# database, DEF and netlist of the release

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/$design/clock.tcl
# The routed repair's layout, or the repair on sign-off's extraction after it
set finish_from 5_3_eco
if {[info exists ::env(FINISH_FROM)]} { set finish_from $::env(FINISH_FROM) }
load_stage $finish_from
set ::clock_tree_built 1
define_mode_scenes {SS FF}

# Layout checks
check_placement
check_supplies
detailed_route -check_only -output_drc $results/6_final_drc.rpt
set route_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $results/6_final_antenna.rpt]
set wiring_faults [count_wiring_faults]

# The constant ports' trees keep the sizes that were held after the tree
set loose {}
foreach inst [constant_tree_buffers] {
    if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
}
if {[llength $loose]} { error "final layout: [llength $loose] buffers of the scan enable and test mode trees were not held: [lrange $loose 0 4]" }

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
check_clock_tree {core_clk feed_clk}
report_timing_summary $results/6_final

# Figures for the run records
# Worst slack, total negative slack and failing endpoints of one scene
proc slack_figures {scene delay} {
    set paths [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set count 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack >= 0} break
        set total [expr {$total + $slack}]
        incr count
    }
    list [format %.1f $worst] [format %.1f $total] $count
}

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} { incr placed }
}
set figures [open $results/6_final.figures w]
lassign [clock_tree_figures core_clk] insertion skew
foreach {name value} [list \
        placed_cells $placed \
        core_clk_insertion_ps [format %.1f $insertion] \
        core_clk_skew_ps [format %.1f $skew] \
        route_violations $route_violations \
        antenna_violations $antenna_violations \
        wiring_faults $wiring_faults] {
    puts $figures "$name $value"
    puts "finish: $name $value"
}
foreach scene {func_ss func_ff shift_ss shift_ff} {
    foreach {side delay} {setup max hold min} {
        lassign [slack_figures $scene $delay] worst total count
        foreach {name value} [list wns $worst tns $total failing $count] {
            puts $figures "${side}_${name}_${scene} $value"
            puts "finish: ${side}_${name}_${scene} $value"
        }
    }
}
close $figures

save_stage 6_final
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

# Functional copy for the equivalence check, without the scan outputs
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final_functional.v
if {$route_violations || $antenna_violations || $wiring_faults} {
    error "final layout: $route_violations route violations, $antenna_violations antenna violations, $wiring_faults wiring faults"
}
