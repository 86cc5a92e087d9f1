# Repair after placement: port buffers, electrical limits and setup under ideal clocks

source [file dirname [info script]]/setup.tcl
load_stage 3_2_stitch
read_constraints

# Buffers at the ports
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Legal places
detailed_placement
check_placement

check_constrained
check_supplies

report_timing_summary $results/3_3_repair
save_stage 3_3_repair
