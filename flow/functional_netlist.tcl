# Copy of the synthesized netlist without the scan outputs, for the
# equivalence step from synthesis to the stitched layout

source [file dirname [info script]]/setup.tcl
read_physical_views
read_verilog $::env(NETLIST)
link_design $design
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $results/synth_functional.v
