# Common set-up of every layout step: views, corner, wire values and checks

set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set results $::env(RESULTS)
set lib_dir $platform_dir/lib/NLDM
file mkdir $results

source [file dirname [info script]]/beaune_ptr/setup.tcl

# Layout commands that only some tools have, behind names of the flow's own
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Physical views, for the first step; later steps read them from the database
proc read_physical_views {} {
    global tech_dir platform_dir macro_master
    read_lef $tech_dir/asap7_tech_7m.lef
    foreach vt {L SL R} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
}

# Slow corner
# The RVT buffers and sequential cells are read for the clock gate in the RTL
# and the port driver of the constraints only.
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/$macro_master.lib

proc load_stage {name} {
    global results
    read_db $results/$name.odb
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
}

# Hold repair
# The kit's delay cells (HB1xp67 to HB4xp67) fall under the bar on tiny cells
# for every other use, but a hold path wants delay, not drive: one HB4xp67
# gives about 30 ps at the fast corner, where the buffer that repair takes
# otherwise gives about 11 ps. They are allowed for hold repair alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
    set cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}

proc read_constraints {} {
    global sdc_file tech_dir
    read_sdc_strict $sdc_file
    source $tech_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
}

source [file dirname [info script]]/checks.tcl
