# Beaune-PTR functional mode of the 1.1 GHz speed grade, times in ps and
# loads in fF. Against the 1.0 GHz grade's file, only the core period and
# the bounds on crossings and reset pins differ. Port delays stay in ps on
# the chip's side, so each core port's block side is 91 ps shorter.

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name feed_clk -period 2560 [get_ports feed_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 80 [get_clocks feed_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk feed_clk}]

# Mode
# Test mode and scan enable are tied low by the chip in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Loads
set_load 5 [get_ports {ord_tready ack_data[*] ack_valid md_tready scan_out[*]}]
set_load 10 [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid}]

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

# Orders and configuration, south edge
set_input_delay {*}$core_edge -max 400 [get_ports {ord_tdata[*] ord_tvalid}]
set_input_delay {*}$core_edge -min 0 [get_ports {ord_tdata[*] ord_tvalid}]
set_output_delay {*}$core_edge -max 450 [get_ports ord_tready]
set_output_delay {*}$core_edge -min 0 [get_ports ord_tready]

# Accept/reject records, south edge
set_input_delay {*}$core_edge -max 400 [get_ports ack_ready]
set_input_delay {*}$core_edge -min 0 [get_ports ack_ready]
set_output_delay {*}$core_edge -max 450 [get_ports {ack_data[*] ack_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {ack_data[*] ack_valid}]

# Egress text, north edge
set_input_delay {*}$core_edge -max 550 [get_ports tx_tready]
set_input_delay {*}$core_edge -min 0 [get_ports tx_tready]
set_output_delay {*}$core_edge -max 550 [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid}]
set_output_delay {*}$core_edge -min 0 [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid}]

# Market data, west edge
set_input_delay {*}$feed_edge -max 1100 [get_ports {md_tdata[*] md_tkeep[*] md_tlast md_tvalid}]
set_input_delay {*}$feed_edge -min 0 [get_ports {md_tdata[*] md_tkeep[*] md_tlast md_tvalid}]
set_output_delay {*}$feed_edge -max 1100 [get_ports md_tready]
set_output_delay {*}$feed_edge -min 0 [get_ports md_tready]

# Test ports
# Chains 0 to feed_chains - 1 are clocked by feed_clk and the rest by
# core_clk. The stitching reads feed_chains from this file, so the two agree.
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
set_input_delay {*}$core_edge -max 400 [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat test_mode scan_en $core_scan_in]]
set_output_delay {*}$core_edge -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$feed_edge -max 400 [get_ports $feed_scan_in]
set_input_delay {*}$feed_edge -min 0 [get_ports $feed_scan_in]
set_output_delay {*}$feed_edge -max 450 [get_ports $feed_scan_out]
set_output_delay {*}$feed_edge -min 0 [get_ports $feed_scan_out]

# Resets
set_input_delay {*}$core_edge -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$feed_edge -max 400 [get_ports feed_rst_n]
set_input_delay {*}$feed_edge -min 0 [get_ports feed_rst_n]
# Both reset pins are asynchronous and enter two-flop synchronizers in every
# domain that they clear, so only a bound on the wire to the first stage applies.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n feed_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n feed_rst_n}]

# Crossings
# The two clocks are asynchronous. Between them run only the Gray pointers of
# the feed FIFO into their synchronizers and the FIFO words, which are held
# until the synchronized pointer says they are written, so each path gets a
# bound of 900 ps, within one core period, and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks feed_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks feed_clk]
set_false_path -hold -from [get_clocks feed_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks feed_clk]
