# Clock tree: the block's own root, trunk and H-tree, and the tree builder
# below them. The clock gates join the tree in the next stage.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/$design/clock.tcl
load_stage 3_3_repair
read_constraints
set_wire_rc -clock -layer M5

# Structure
set clock_nets [concat [build_core_clock] [build_feed_clock]]
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock|feed_clock)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Leaf trees
clock_tree_synthesis -clk_nets $clock_nets -buf_list $leaf_buffers -root_buf $htree_buffer \
    -max_skew $tree_max_skew
set_propagated_clock [all_clocks]
detailed_placement
global_connect
estimate_parasitics -placement

report_clock_latency
check_clock_tree feed_clk
check_placement
check_supplies

save_stage 4_1_cts
write_def $results/4_1_cts.def
