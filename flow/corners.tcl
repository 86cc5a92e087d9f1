# Timing corners and modes: SS for setup, FF for hold, TT for the views
# setup.tcl has read the SS views. These procs read another corner's cell
# views and give each corner a scene. The macro has a typical view only, and
# every scene takes that one.

proc corner_libraries {corner} {
    global lib_dir macro_master
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    lappend files $lib_dir/$macro_master.lib
    return $files
}

proc read_corner {corner} {
    foreach file [lrange [corner_libraries $corner] 0 end-1] { read_liberty $file }
}

# One scene for each corner named, in the order given. The first becomes the
# default scene. SS is read already.
proc define_corner_scenes {corners} {
    foreach corner $corners {
        if {$corner ne "SS"} { read_corner $corner }
    }
    foreach corner $corners {
        define_scene [string tolower $corner] -liberty [corner_libraries $corner]
    }
}

# Both modes, func from the block's constraints and shift from the scan
# shift constraints, each with a scene at every corner named (func_ss and so
# on). Commands are left in mode func.
proc define_mode_scenes {corners} {
    foreach corner $corners {
        if {$corner ne "SS"} { read_corner $corner }
    }
    set_mode func
    read_constraints
    set_propagated_clock [all_clocks]
    set_mode shift
    read_sdc_strict $::shift_sdc_file
    set_propagated_clock [all_clocks]
    foreach mode {func shift} {
        foreach corner $corners {
            define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set_mode func
}

# Worst slack over some scenes, min (hold) or max (setup), in ps
proc worst_slack_of {scenes delay} {
    set worst 1e9
    foreach scene $scenes {
        set paths [find_timing_paths -scene $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}
