# After the tree: the clock gates join it, port budgets follow it, then
# setup and hold repair in both modes with the slow and fast corners loaded
# together

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/$design/clock.tcl
load_stage 4_2_scan_order
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf taps in step, clock gates on the tree, and the taps once more for
# the loads that the gates added
balance_taps
find_waiting_gates
join_clock_gates
balance_taps $register_mean
detailed_placement
global_connect
estimate_parasitics -placement
check_clock_tree {core_clk feed_clk}

# Port budgets count from the mean clock arrival of the built tree. Both
# modes are repaired, since scan shift has paths of its own from the ports.
set ::clock_tree_built 1
define_mode_scenes {SS FF}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_timing_summary $results/4_3_gates

# Trees of constant ports
# scan_en and test_mode are held by case analysis in both modes, so the
# flow's timer sees no slew on their trees and setup repair sized their
# buffers down, while sign-off times their slew (a BUFx2 on 48 fF of the
# scan enable tree read 322 ps against the 320 ps limit). Their buffers
# keep the sizes that the repair after placement gave them from here on, and
# so do those that the repair of long wires adds below.
foreach inst [constant_tree_buffers] { $inst setDoNotTouch 1 }

# Long wires
# Sign-off extracts with the kit's wire resistance, under which a small
# driver at the end of a long net breaks the 320 ps slew limit while the
# flow's timer reads a third of that. No wire runs longer than this
# unbuffered.
set max_wire_length 100
repair_design -max_wire_length $max_wire_length
foreach inst [constant_tree_buffers] { $inst setDoNotTouch 1 }

# Setup first, then hold. Both keep a margin for what routing and
# extraction take.
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

check_clock_tree {core_clk feed_clk}
check_constrained
check_supplies
report_timing_summary $results/4_3_post_cts
save_stage 4_3_post_cts
write_def $results/4_3_post_cts.def
