# The block's netlist with its constraints of one mode, and for func its parasitics

source [file dirname [info script]]/layout_check.tcl
source flow/beaune_ptr/setup.tcl
set mode [need_env views-netlist VIEW_MODE]
set check "views-netlist $mode"
set views [need_env $check VIEWS]
set tech_dir [need_env $check TECH_DIR]
set platform_dir [need_env $check PLATFORM_DIR]
set lib_dir $platform_dir/lib/NLDM
source flow/corners.tcl
set netlist $views/$design.v
set constraints $views/${design}_$mode.sdc
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $::check $name: $detail"
    } else {
        puts "FAIL $::check $name: $detail"
        incr ::failures
    }
}

read_lef $tech_dir/asap7_tech_7m.lef
foreach vt {L SL R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/$macro_master.lef
foreach library [corner_libraries SS] {
    need_file $check $library
    read_liberty $library
}
need_file $check $netlist
read_verilog $netlist
link_design $design

# Netlist
# A chip's timer reads Liberty alone, so every instance needs a cell there.
set missing [dict create]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![llength [get_lib_cells -quiet */$cell]]} { dict incr missing $cell }
}
set instance_count [llength [get_cells *]]
result netlist [expr {![dict size $missing]}] \
    [expr {[dict size $missing] ? "instances without a Liberty cell: $missing" : "$instance_count instances, each with a Liberty cell"}]

# Constraints
# Each object query that matches nothing is counted, since the timer only
# warns and goes on.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    set origin [namespace origin $command]
    rename $origin ${origin}_unchecked
    proc $origin {args} [format {
        set found [%s_unchecked {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched [list %s {*}$args] }
        return $found
    } $origin $command]
    if {[namespace which -command ::$command] ne $origin} {
        catch { rename ::$command {} }
        interp alias {} ::$command {} $origin
    }
}
need_file $check $constraints
set status [catch { read_sdc $constraints } message]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
result constraints [expr {!$status && ![llength $unmatched] && $clocks eq {core_clk feed_clk}}] \
    [expr {$status ? "read_sdc stopped: $message" : [llength $unmatched] ? \
        "[llength $unmatched] names match nothing, such as [lrange $unmatched 0 2]" : \
        "[file tail $constraints] reads against [file tail $netlist], every name found, clocks [join $clocks {, }]"}]

# Parasitics
# An unused output, with no net or with a net that nothing reads, has no
# wire to annotate and is counted apart.
if {$mode eq "func"} {
    foreach scene {ss tt ff} {
        set parasitics $views/${design}_$scene.spef
        need_file $check $parasitics
        read_spef $parasitics
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        set unannotated {}
        set floating 0
        set unloaded 0
        set reading 0
        foreach line [split $report \n] {
            if {[regexp {^Found (\d+) unannotated drivers} $line]} { set reading 1; continue }
            if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set reading 2; continue }
            if {!$reading || ![regexp {^\s+(\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { set pin [get_ports -quiet $name] }
            set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
            if {$pin ne "" && $net in {"" NULL}} {
                incr floating
            } elseif {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
                      ![llength [get_ports -quiet -of_objects $net]]} {
                incr unloaded
            } else {
                lappend unannotated $name
            }
        }
        if {$reading != 2} { fail $check "unparsed annotation report: [string range $report 0 200]" }
        result parasitics_$scene [expr {![llength $unannotated]}] \
            [expr {[llength $unannotated] ? "[llength $unannotated] read nets without parasitics, such as [lrange $unannotated 0 2]" : \
                "[file tail $parasitics] annotates every read net of [file tail $netlist] ([llength [get_nets *]] nets; unused outputs: $floating without a net, $unloaded on a net that nothing reads)"}]
    }
}

puts "check_views_netlist $mode: $failures failed"
if {$failures} { exit 1 }
