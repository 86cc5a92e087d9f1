# Common start of the layout checks: verdict lines and reading a DEF

proc fail {check message} {
    puts "FAIL $check: $message"
    exit 1
}

proc need_file {check path} {
    if {$path eq "" || ![file readable $path]} { fail $check "cannot read '$path'" }
}

proc need_env {check name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail $check "$name is not set" }
    return $::env($name)
}

# Technology, cell and macro views, then the layout
proc read_layout {check def} {
    set tech_dir [need_env $check TECH_DIR]
    set platform_dir [need_env $check PLATFORM_DIR]
    set views [list $tech_dir/asap7_tech_7m.lef]
    foreach vt {L SL R} { lappend views $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    lappend views $platform_dir/lef/fakeregfile_128x64.lef
    foreach view $views {
        need_file $check $view
        read_lef $view
    }
    need_file $check $def
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail $check "$def holds no placed design" }
    return $block
}

# Fill, decap and tap cells, which the counts leave out (the kit's decap
# cells have LEF class CORE SPACER, like fill)
proc is_physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER}}
}
