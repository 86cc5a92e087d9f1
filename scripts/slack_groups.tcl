# Setup slack of a layout by group of endpoints, at the slow corner in the
# functional mode: the worst slack of each group, its endpoint, and how many
# endpoints of the group lie under each of three slacks. It reads a DEF, the
# constraints of a grade and its parasitics: sign-off's SPEF of the slow
# corner, the routed wires extracted, or the placement estimate before the
# tree, where clocks stay ideal. A report for the run records; it judges
# nothing and gives no verdict.
#
# Environment: LAYOUT_DEF, SLACK_SDC, SLACK_PARASITICS (a SPEF file, extract
# or placement), SLACK_REPORT (the file to write), TECH_DIR, PLATFORM_DIR.

source [file dirname [info script]]/layout_check.tcl
set check slack-groups
set def [need_env $check LAYOUT_DEF]
set sdc [need_env $check SLACK_SDC]
set parasitics [need_env $check SLACK_PARASITICS]
set out [need_env $check SLACK_REPORT]
set platform_dir [need_env $check PLATFORM_DIR]
set tech_dir [need_env $check TECH_DIR]
set lib_dir $platform_dir/lib/NLDM

foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        set library $lib_dir/asap7sc7p5t_[format $group $vt]
        need_file $check $library
        read_liberty $library
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_layout $check $def
source $tech_dir/setRC.tcl
set_cmd_units -time ps

# Parasitics first, so that the constraints' port delays, which count from
# the registers' mean clock arrival once the tree is built (at_mean_arrival),
# find that mean on the wires. Before the tree, they count from the ideal edge.
if {[file isfile $parasitics]} {
    read_spef $parasitics
    set source "SPEF $parasitics, propagated clocks"
    set ::clock_tree_built 1
} elseif {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set source "extracted wires, propagated clocks"
    set ::clock_tree_built 1
} elseif {$parasitics eq "placement"} {
    set source "placement estimate, ideal clocks"
    set ::clock_tree_built 0
} else {
    fail $check "SLACK_PARASITICS is '$parasitics', neither a SPEF file, extract nor placement"
}
need_file $check $sdc
if {$::clock_tree_built} {
    # The constraints' helper propagates the clocks before it reads arrivals.
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
    estimate_parasitics -placement
}

# Every endpoint's worst setup slack, one line each
with_output_to_variable text {
    report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1
}

# Groups, first match wins
set groups {
    converter       {u_renderer.g_converter\[}
    token_count     {u_risk.data_token_count\[}
    decoder_product {u_decoder.product_}
    check_path      {u_order_path.u_risk.}
    macro_input     {u_macro/}
    output_port     {^[a-z_]+(\[[0-9]+\])? \(output\)}
}
set names {}
foreach {name pattern} $groups { lappend names $name }
lappend names other
foreach name $names {
    set worst($name) ""
    set at($name) ""
    foreach limit {20 50 91} { set under($name,$limit) 0 }
    set count($name) 0
}
set read 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)( \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint kind required actual slack]} continue
    incr read
    set group other
    foreach {name pattern} $groups {
        if {[regexp -- $pattern "$endpoint$kind"]} { set group $name; break }
    }
    incr count($group)
    if {$worst($group) eq "" || $slack < $worst($group)} {
        set worst($group) $slack
        set at($group) $endpoint
    }
    foreach limit {20 50 91} {
        if {$slack < $limit} { incr under($group,$limit) }
    }
}
if {$read == 0} { fail $check "no endpoint line could be read from the timer's report" }

set channel [open $out w]
puts $channel "# Setup slack by group at SS, func mode: $def"
puts $channel "# constraints $sdc; parasitics: $source"
puts $channel [join {group endpoints worst_ps under_20 under_50 under_91 worst_endpoint} "\t"]
foreach name $names {
    set worst_text [expr {$worst($name) eq "" ? "-" : [format %.1f $worst($name)]}]
    puts $channel [join [list $name $count($name) $worst_text $under($name,20) $under($name,50) $under($name,91) $at($name)] "\t"]
}
close $channel
puts "slack-groups: $read endpoints read into $out"
