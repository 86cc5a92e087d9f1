# Synthesis of beaune_ptr with gatesyn.
# Usage: gatesyn tools/synth.tcl OUT_DIR PLATFORM_DIR SDC INCLUDE_DIR RTL_FILES...

set argv [lassign $argv out platform sdc include]
set rtl_files $argv
file mkdir $out
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# Libraries
# LVT comes first, so its flops and buffers are the default, then SLVT for
# the paths that need it. The RVT buffers and sequential cells are read only
# for the clock gate that the RTL instantiates and for the SDC port driver.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Cells kept out of the netlist
# Only DFFHQN flops are allowed, because each of them has an SDFH scan twin
# that the layout swaps in after the floorplan. DFFHQx4 has none.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*
    *_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Design
read_rtl -top beaune_ptr -include $include $rtl_files

# Registers and clock gates
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Every instantiated clock gate stays, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/synth.v
