# Slack of the paths that release 1.5 changes, on sign-off's extraction of
# one corner: setup at SS or hold at FF into the token write enables, through
# data_order's inverter, and the block's worst. A report for the run record;
# it judges nothing.
#
# Environment: PATHS_STAGE (a saved stage of RESULTS), PATHS_CORNER (SS or
# FF), PATHS_PARASITICS (sign-off's SPEF of that corner), PATHS_REPORT.

source flow/setup.tcl
source flow/corners.tcl
source flow/$design/clock.tcl
load_stage $::env(PATHS_STAGE)
set ::clock_tree_built 1
set corner $::env(PATHS_CORNER)
define_mode_scenes [list $corner]
set scene func_[string tolower $corner]
read_spef -corner $scene $::env(PATHS_PARASITICS)
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set_cmd_units -time ps

set report [open $::env(PATHS_REPORT) w]
puts $report "stage $::env(PATHS_STAGE), scene $scene, [expr {$delay eq "max" ? "setup" : "hold"}] on $::env(PATHS_PARASITICS)"

proc slack_line {label paths} {
    if {![llength $paths]} { error "eco2 paths: no path for $label" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $::report [format "%-34s %8.1f  %s -> %s" $label [get_property $path slack] $start $end]
}

# Into the write enables, through each OR input of their gates
foreach bank {0 1} {
    set register "u_order_path.u_risk.update_token_write\\\[$bank\\\]\$_DFF_P_"
    set data [get_pins "$register/D"]
    slack_line "write enable $bank" [find_timing_paths -scene $scene -path_delay $delay -to $data -sort_by_slack]
}
foreach net {net3970 _14562_} {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    slack_line "through $net ([llength $loads] loads)" \
        [find_timing_paths -scene $scene -path_delay $delay -through [get_nets $net] -sort_by_slack]
    foreach load $loads {
        slack_line "  to [get_full_name $load]" \
            [find_timing_paths -scene $scene -path_delay $delay -through $load -sort_by_slack]
    }
}
slack_line "block" [find_timing_paths -scene $scene -path_delay $delay -sort_by_slack]
close $report
