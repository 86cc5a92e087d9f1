# Beaune-PTR scan shift mode of the 1.1 GHz speed grade, times in ps and
# loads in fF. Against the 1.0 GHz grade's file, only the bound on the
# crossings differs: the grade's 900 ps.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name feed_clk -period 10000 [get_ports feed_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 80 [get_clocks feed_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk feed_clk}]

# Mode
# The tester holds test mode and scan enable high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive for the whole shift. Test mode takes
# the pins past their synchronizers, so a toggling reset would reach flops of
# both clocks in one cycle, which a shift never asks for.
set_case_analysis 1 [get_ports {core_rst_n feed_rst_n}]

# Loads
set_load 5 [all_outputs]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macro has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set feed_edge [at_mean_arrival feed_clk]

# Test ports
# Chains 0 to feed_chains - 1 are clocked by feed_clk, as in the functional
# constraints.
set feed_chains 3
set scan_count [llength [get_ports {scan_in[*]}]]
set feed_scan_in {}
set feed_scan_out {}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $scan_count} {incr chain} {
    if {$chain < $feed_chains} {
        lappend feed_scan_in "scan_in\[$chain\]"
        lappend feed_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# Feed side ports
set feed_inputs [concat {md_tdata[*] md_tkeep[*] md_tlast md_tvalid} $feed_scan_in]
set feed_outputs [concat md_tready $feed_scan_out]
set_input_delay {*}$feed_edge -max 2000 [get_ports $feed_inputs]
set_input_delay {*}$feed_edge -min 0 [get_ports $feed_inputs]
set_output_delay {*}$feed_edge -max 2000 [get_ports $feed_outputs]
set_output_delay {*}$feed_edge -min 0 [get_ports $feed_outputs]

# Core side ports
set core_inputs [concat {ord_tdata[*] ord_tvalid ack_ready tx_tready core_rst_n feed_rst_n test_mode scan_en} $core_scan_in]
set core_outputs [concat {ord_tready ack_data[*] ack_valid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid} $core_scan_out]
set_input_delay {*}$core_edge -max 2000 [get_ports $core_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_edge -max 2000 [get_ports $core_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_outputs]

# Crossings
# The clocks stay asynchronous during shift. Chains never mix clocks, so
# only the held FIFO words and Gray pointers cross, and they keep the
# functional bound with no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks feed_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks feed_clk]
set_false_path -hold -from [get_clocks feed_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks feed_clk]
