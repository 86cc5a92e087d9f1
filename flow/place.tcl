# Global placement, timing driven, with the scan flops still unstitched

source [file dirname [info script]]/setup.tcl
load_stage 2_3_scan
read_constraints

check_constrained */SI
check_macros

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

save_stage 3_1_place
