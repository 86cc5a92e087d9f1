# Repair of the functional ECO on sign-off's own extraction of the edited
# layout, each corner's parasitics on its own scenes, then the changed nets
# routed again. Cells of release 1.1 stay as they are.

source flow/setup.tcl
source flow/corners.tcl
source flow/$design/clock.tcl
source $::env(ECO_HOOKS)
load_stage 5_1_edit
set ::clock_tree_built 1
set block [ord::get_db_block]
define_mode_scenes {SS FF}
foreach scene {func_ss shift_ss} {
    read_spef -corner $scene $::env(SIGNOFF_PARASITICS)/SS.spef
}
foreach scene {func_ff shift_ff} {
    read_spef -corner $scene $::env(SIGNOFF_PARASITICS)/FF.spef
}
report_timing_summary $results/5_3_eco_before
puts [format "eco repair: before, setup %.1f ps (func_ss) and %.1f ps (shift_ss), hold %.1f ps (func_ff) and %.1f ps (shift_ff)" \
    [worst_slack_of func_ss max] [worst_slack_of shift_ss max] [worst_slack_of func_ff min] [worst_slack_of shift_ff min]]

# Margins on sign-off's extraction
# Only ends that miss the hold margin are padded. It covers sign-off's own
# timer, which read scan input paths 1.5 to 2 ps below this one on the same
# extraction in release 1.1, and the nets that this step's cells split.
set hold_margin 5
set setup_margin 3
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
remove_fillers
global_route -start_incremental
repair_hold_missed $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "eco repair: [llength $added] cells added on sign-off's extraction"

# Routing of the nets that the repair split
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -save_guide_updates -verbose 0
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    set violations [route_last_violations]
}
puts "eco repair: $violations route violations left"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_timing_summary $results/5_3_eco
save_stage 5_3_eco
write_def $results/5_3_eco.def
if {$violations > 0} { error "the repair on sign-off's extraction left $violations route violations" }
