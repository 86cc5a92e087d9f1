# Clock insertion delay, skew and clock-path slew of a layout, in one mode at every corner

source [file dirname [info script]]/layout_check.tcl
set mode [need_env clock-tree CLOCK_MODE]
set check "clock-tree $mode"
set def [need_env $check LAYOUT_DEF]
set sdc [need_env $check CLOCK_SDC]
set parasitics [need_env $check CLOCK_PARASITICS]
set max_insertion [need_env $check MAX_INSERTION_PS]
set max_skew [need_env $check MAX_SKEW_PS]
set platform_dir [need_env $check PLATFORM_DIR]
set tech_dir [need_env $check TECH_DIR]
set lib_dir $platform_dir/lib/NLDM

# Corners
# The macro has a typical view only, so every corner takes it.
define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            set library $lib_dir/asap7sc7p5t_[format $group $vt $process]
            need_file $check $library
            read_liberty -corner $corner $library
        }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
set block [read_layout $check $def]

need_file $check $sdc
read_sdc $sdc

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1 (the kit's gate then takes a conditional arc and drops its clock
# arc), which would leave every gated register and macro clock pin untimed
# in shift mode. test_mode reaches only the gates' test enables and the
# reset bypass, so it is freed here, and the gates pass the clock as a
# chip's timer with the intended open gate would.
if {$mode eq "shift"} { unset_case_analysis [get_ports test_mode] }
source $tech_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Parasitics: a SPEF, fresh extraction of the routed wires, or the placement
# estimate, which only serves before routing and is marked as such.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file isfile $parasitics]} {
    foreach corner {slow typical fast} { read_spef -corner $corner $parasitics }
    set source "SPEF $parasitics"
} elseif {$parasitics eq "extract"} {
    if {!$routed} { fail $check "$def holds no routed wires to extract" }
    set rules $platform_dir/rcx_patterns.rules
    need_file $check $rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set source "extracted"
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
    set source "placement estimate, not a sign-off figure"
} else {
    fail $check "CLOCK_PARASITICS is '$parasitics', neither a SPEF file, extract nor placement"
}

# Rising latency of each clock from the timer's report
proc rising_latency {scene} {
    sta::redirect_string_begin
    report_clock_latency -scenes $scene -digits 2
    set report [sta::redirect_string_end]
    set result [dict create]
    set clock ""
    set edge ""
    foreach line [split $report "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} continue
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
        if {$edge ne "rise" || $clock eq ""} continue
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high]} {
            dict set result $clock low $low
            dict set result $clock high $high
        } elseif {[regexp {^\s*(-?[\d.]+) skew$} $line -> skew]} {
            dict set result $clock skew $skew
        }
    }
    return $result
}

# Insertion and skew
# Insertion keeps the late derate of the constraints. Skew is read with the
# derates removed, because the limit is on the tree itself and the timing
# checks already carry the on-chip variation.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set faults {}
puts "layout  $def ($source)"
puts "mode    $mode ($sdc)"
puts "corner   clock      insertion ps  skew ps  skew with derates ps"
set derated [dict create]
foreach scene {slow typical fast} { dict set derated $scene [rising_latency $scene] }
unset_timing_derate
foreach scene {slow typical fast} {
    set nominal [rising_latency $scene]
    foreach clock $clocks {
        foreach table [list $nominal [dict get $derated $scene]] {
            if {![dict exists $table $clock high] || ![dict exists $table $clock skew]} {
                fail $check "no rising latency of $clock at $scene in the timer's report"
            }
        }
        set insertion [dict get $derated $scene $clock high]
        set skew [dict get $nominal $clock skew]
        puts [format "%-8s %-10s %12.1f %8.1f %21.1f" $scene $clock $insertion $skew [dict get $derated $scene $clock skew]]
        if {$insertion > $max_insertion} { lappend faults [format "%s at %s: insertion %.1f ps" $clock $scene $insertion] }
        if {$skew > $max_skew} { lappend faults [format "%s at %s: skew %.1f ps" $clock $scene $skew] }
    }
}

# Clock-path slew, where the constraints limit it
set channel [open $sdc r]
set sdc_text [read $channel]
close $channel
set slew_limit ""
foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} continue
    if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*?([\d.]+)\s} $line -> value]} {
        fail $check "unparsed clock-path slew limit: $line"
    }
    if {$slew_limit eq "" || $value < $slew_limit} { set slew_limit $value }
}
if {$slew_limit eq ""} {
    puts "slew    not judged: $sdc sets no clock-path slew limit"
} else {
    # Every pin of each tree, from the loads of the port through buffers,
    # inverters, gates and clock gates down to the clock pins of registers
    # and macros. The port itself is left out, since its slew is the
    # constraints' driver.
    proc tree_step {pin} {
        if {[get_property $pin direction] eq "input"} {
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            if {[regexp {^(DFF|SDF|DHL|DLL|fakeregfile)} $cell]} { return {} }
            if {[regexp {^ICG} $cell] && [get_property $pin lib_pin_name] ne "CLK"} { return {} }
            return [get_pins -of_objects $inst -filter "direction == output"]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return {} }
        return [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    set tree_pins {}
    set seen [dict create]
    foreach clock [all_clocks] {
        set queue {}
        foreach source [get_property $clock sources] {
            set net [get_nets -quiet [get_full_name $source]]
            if {$net eq ""} { fail $check "no net on the clock source [get_full_name $source]" }
            lappend queue {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        for {set position 0} {$position < [llength $queue]} {incr position} {
            set pin [lindex $queue $position]
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend tree_pins $pin
            lappend queue {*}[tree_step $pin]
        }
    }
    foreach scene {slow typical fast} {
        set over 0
        set highest 0.0
        foreach pin $tree_pins {
            set pin_name [get_full_name $pin]
            sta::redirect_string_begin
            report_slews -scenes $scene -digits 2 $pin
            set line [sta::redirect_string_end]
            if {![regexp {\^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)} $line -> rise_min rise_max fall_min fall_max]} {
                fail $check "unparsed slew report for $pin_name: [string trim $line]"
            }
            set slew [expr {max($rise_max, $fall_max)}]
            if {$slew > $highest} { set highest $slew }
            if {$slew > $slew_limit} {
                if {$over < 5} { lappend faults [format "slew %.1f ps at %s at %s" $slew $pin_name $scene] }
                incr over
            }
        }
        if {$over > 5} { lappend faults "[expr {$over - 5}] more pins over the slew limit at $scene" }
        puts [format "slew    %-8s %d clock tree pins, highest %.1f ps (limit %s ps)" $scene [llength $tree_pins] $highest $slew_limit]
    }
}

if {[llength $faults]} {
    puts [join $faults "\n"]
    fail $check "[llength $faults] faults, see above (limits: insertion $max_insertion ps, skew $max_skew ps)"
}
puts "PASS $check: insertion and skew within $max_insertion and $max_skew ps at every corner ($source)"
