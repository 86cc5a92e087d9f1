# Last repair of a routed layout on sign-off's own extraction: each corner's
# parasitics on its own scenes, hold repair of the ends that miss their
# class's margin, setup repair, then the changed nets routed again in place.
# A layout runs this stage when its settings give the margins
# (signoff_hold_margins); release 1.2's ECO takes the same step in its own
# script.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/$design/clock.tcl
source $::env(ECO_HOOKS)
if {![info exists signoff_hold_margins] || ![info exists signoff_setup_margin]} {
    error "signoff repair: the layout's settings give no signoff_hold_margins or signoff_setup_margin"
}
load_stage 5_3_eco
set ::clock_tree_built 1
set block [ord::get_db_block]
define_mode_scenes {SS FF}
set rules $platform_dir/rcx_patterns.rules
# Hold endpoint classes
# scan_inputs: the chains' first flops, reached from a scan input port;
# macro_inputs: the macros' data, address and enable pins; flop_data: every
# other register data pin. The capture clock pins of each class are found
# by query, so that a class's margin can be set on them.
proc register_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { return $iterm }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} { return $iterm }
    }
    return ""
}
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# From each scan input port through buffers, inverters and delay cells to
# the flops that its net reaches
set class_pins(scan_inputs) {}
set class_clock_pins(scan_inputs) {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set open [list [$bterm getNet]]
    while {[llength $open]} {
        set open [lassign $open net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set clock [register_clock_pin $inst]
            if {$clock ne "" && ![[$inst getMaster] isBlock]} {
                lappend class_pins(scan_inputs) [sta_pin $iterm]
                lappend class_clock_pins(scan_inputs) [sta_pin $clock]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend open [$out getNet] }
                }
            }
        }
    }
}
set class_pins(macro_inputs) {}
set class_clock_pins(macro_inputs) {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend class_pins(macro_inputs) [sta_pin $iterm] }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
            lappend class_clock_pins(macro_inputs) [sta_pin $iterm]
        }
    }
}
set class_pins(flop_data) [all_registers -data_pins]
foreach class {scan_inputs macro_inputs} {
    if {[llength $class_pins($class)] == 0 || [llength $class_clock_pins($class)] == 0} {
        error "signoff repair: no endpoints or clock pins found for class $class"
    }
    puts "signoff repair: class $class has [llength $class_pins($class)] endpoints on [llength [lsort -unique $class_clock_pins($class)]] clock pins"
}

proc class_hold_slack {class scene} {
    set paths [find_timing_paths -scene $scene -path_delay min -to $::class_pins($class) -group_path_count 1 -sort_by_slack]
    set worst 1e9
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}
proc report_classes {when} {
    foreach class {scan_inputs macro_inputs flop_data} {
        puts [format "signoff repair: %s, hold of %s %.1f ps (func_ff) and %.1f ps (shift_ff)" $when $class \
            [class_hold_slack $class func_ff] [class_hold_slack $class shift_ff]]
    }
    puts [format "signoff repair: %s, setup %.1f ps (func_ss) and %.1f ps (shift_ss), hold %.1f ps (func_ff) and %.1f ps (shift_ff)" \
        $when [worst_slack_of func_ss max] [worst_slack_of shift_ss max] [worst_slack_of func_ff min] [worst_slack_of shift_ff min]]
}
# The move of each class from the flow's extraction to sign-off's
extract_parasitics -ext_model_file $rules -for_timing
report_classes "on the flow's extraction"
foreach scene {func_ss shift_ss} {
    read_spef -corner $scene $::env(SIGNOFF_PARASITICS)/SS.spef
}
foreach scene {func_ff shift_ff} {
    read_spef -corner $scene $::env(SIGNOFF_PARASITICS)/FF.spef
}

report_timing_summary $results/5_4_signoff_repair_before
report_classes "on sign-off's extraction"

# Margins by class
# Repair pads every hold end that misses the smallest class margin. A class
# with a larger margin gets the difference as added hold uncertainty on its
# capture clock pins, in both modes, for this repair alone; sign-off reads
# the modes' own constraints.
# Both modes hold both clocks with 8 ps of hold uncertainty.
set sdc_hold_uncertainty 8
set raised {}
set base_margin [tcl::mathfunc::min {*}[dict values $signoff_hold_margins]]
foreach {class margin} $signoff_hold_margins {
    if {![info exists class_pins($class)]} { error "signoff repair: no endpoint class $class" }
    set extra [expr {$margin - $base_margin}]
    puts "signoff repair: class $class hold margin $margin ps"
    if {$extra <= 0} continue
    if {$class eq "flop_data"} { error "signoff repair: flop_data takes the smallest margin, since its pins are every register's" }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $extra}] [lsort -unique $class_clock_pins($class)]
    }
    lappend raised {*}[lsort -unique $class_clock_pins($class)]
    set_mode func
}

report_classes "with the class margins over the smallest as hold uncertainty"

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
remove_fillers
global_route -start_incremental
repair_hold_missed $base_margin
repair_timing -setup -setup_margin $signoff_setup_margin -skip_last_gasp
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
puts "signoff repair: [llength $added] cells added on sign-off's extraction"

# Routing of the nets that the repair split, with every other cell in place
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -save_guide_updates -verbose 0
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    set violations [route_last_violations]
}
puts "signoff repair: $violations route violations left"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The margins' uncertainty is taken off again before the figures
if {[llength $raised]} {
    foreach mode {func shift} {
        set_mode $mode
        unset_clock_uncertainty -hold $raised
    }
    set_mode func
}
report_classes "after, on the extraction before routing again"
extract_parasitics -ext_model_file $rules -for_timing
report_timing_summary $results/5_4_signoff_repair
save_stage 5_4_signoff_repair
write_def $results/5_4_signoff_repair.def
if {$violations > 0} { error "the repair on sign-off's extraction left $violations route violations" }
