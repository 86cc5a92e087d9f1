# Port timing of the hand-off models against the routed block, one mode and corner a session

source [file dirname [info script]]/layout_check.tcl
source flow/beaune_ptr/setup.tcl
set side [need_env views-timing VIEW_SIDE]
set work [need_env views-timing VIEW_WORK]
set mode [need_env views-timing VIEW_MODE]
if {$mode ni {func shift}} { fail views-timing "VIEW_MODE is '$mode', neither func nor shift" }
set prefix [expr {$mode eq "shift" ? "shift_" : ""}]

proc read_rows {file} {
    need_file views-timing $file
    set channel [open $file r]
    set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
    close $channel
    return $rows
}

if {$side eq "table"} {
    # Summary of the three corners for the run record
    set table [expr {$mode eq "shift" ? "views-table shift" : "views-table"}]
    set figures [dict create]
    set labels {}
    foreach corner {SS TT FF} {
        foreach row [read_rows $work/views_compare_$prefix[string tolower $corner].tsv] {
            lassign $row - label block model difference macro judged
            if {$label ni $labels} { lappend labels $label }
            set mark [expr {$macro ? "*" : $judged eq "judged" ? "" : "+"}]
            dict set figures $label $corner [list $block$mark $model$mark $difference]
        }
    }
    set rule [string repeat = 24]
    foreach width {8 8 8 8 8 8 10} { append rule "  [string repeat = $width]" }
    puts $rule
    puts [format "%-24s  %8s  %8s  %8s  %8s  %8s  %8s  %10s" "figure, ps" "SS block" "SS model" "TT block" "TT model" "FF block" "FF model" "difference"]
    puts $rule
    foreach label $labels {
        set line [format %-24s $label]
        set largest -
        foreach corner {SS TT FF} {
            if {![dict exists $figures $label $corner]} { fail $table "no $corner figure for $label" }
            lassign [dict get $figures $label $corner] block model difference
            append line [format "  %8s  %8s" $block $model]
            if {$difference ne "-" && ($largest eq "-" || abs($difference) > abs($largest))} { set largest $difference }
        }
        if {$largest ne "-"} { set largest [format %+.1f $largest] }
        puts "$line  [format %10s $largest]"
    }
    puts $rule
    puts "Slack of the worst path of each port group, and insertion without derates. * rests on the"
    if {$mode eq "shift"} {
        puts "macro's typical view. The difference is the largest of the three corners, and over the"
        puts "group's ports, each compared with the same port of the block."
    } else {
        puts "macro's typical view, + is not judged. The difference is the largest of the three corners."
    }
    puts "PASS $table: [llength $labels] figures at SS, TT and FF"
    exit 0
}

set corner [need_env views-timing CORNER]
set scene [string tolower $corner]
set check [expr {$mode eq "shift" ? "views-timing shift $scene" : "views-timing $scene"}]
set views [need_env $check VIEWS]
set tech_dir [need_env $check TECH_DIR]
set platform_dir [need_env $check PLATFORM_DIR]
set lib_dir $platform_dir/lib/NLDM
set tolerance [need_env $check VIEW_TOLERANCE_PS]
source flow/corners.tcl
set block_figures $work/views_block_$prefix$scene.tsv
set compared $work/views_compare_$prefix$scene.tsv

# Port groups: name, direction and ports
# In shift mode only the chains' ports and scan enable are compared, each
# chain on its own: scan_in to the chain's first flop, its last flop to
# scan_out. The functional ports keep their budgets in the shift
# constraints, but the tester does not use them during a shift.
if {$mode eq "func"} {
    set groups {
        ord_inputs   input  {ord_tdata[*] ord_tvalid}
        ord_tready   output {ord_tready}
        ack_ready    input  {ack_ready}
        ack_outputs  output {ack_data[*] ack_valid}
        tx_tready    input  {tx_tready}
        tx_outputs   output {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid}
        md_inputs    input  {md_tdata[*] md_tkeep[*] md_tlast md_tvalid}
        md_tready    output {md_tready}
        test_inputs  input  {test_mode scan_en scan_in[*]}
        scan_outputs output {scan_out[*]}
        resets       input  {core_rst_n feed_rst_n}
    }
} else {
    set groups {
        scan_in      input  {scan_in[*]}
        scan_out     output {scan_out[*]}
        scan_en      input  {scan_en}
    }
}

proc write_rows {file rows} {
    set channel [open $file w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

proc read_text {file} {
    need_file views-timing $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc touches_macro {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} { return 1 }
    }
    return 0
}

proc group_ports {patterns} {
    set ports [get_ports $patterns]
    if {![llength $ports]} { fail $::check "no port matches $patterns" }
    return $ports
}

# Worst slack over some ports, as {slack macro startpoint endpoint}, or
# {none} where no path of theirs is timed
proc group_worst {direction ports delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} { return none }
    list [format %.1f [get_property $worst slack]] [touches_macro $worst] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

# Rising latency of a clock from the timer's report, as {min max pins}, with
# the pins that set the two
proc rising_latency {clock args} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 2 {*}$args
    set report [sta::redirect_string_end]
    set edge ""
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} continue
        if {$edge ne "rise"} continue
        if {[regexp {network latency (\S+)$} $line -> pin]} { lappend pins $pin }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high]} { return [list $low $high $pins] }
    }
    fail $::check "no rising latency of $clock in the timer's report"
}

if {$side eq "block"} {
    # Routed block
    # The final netlist with sign-off's extraction and the constraints of
    # the mode, as sign-off times it at this corner.
    set parasitics [need_env $check VIEW_PARASITICS]/$corner.spef
    read_lef $tech_dir/asap7_tech_7m.lef
    foreach vt {L SL R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform_dir/lef/$macro_master.lef
    foreach library [corner_libraries $corner] {
        need_file $check $library
        read_liberty $library
    }
    need_file $check $views/$design.v
    read_verilog $views/$design.v
    link_design $design
    need_file $check $parasitics
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "shift" ? $shift_sdc_file : $sdc_file}]

    # The timer passes no rising edge through a clock gate whose test enable is
    # held at 1 (the kit's gate then takes a conditional arc and drops its clock
    # arc), which would leave every gated register and macro clock pin untimed
    # in shift mode. test_mode reaches only the gates' test enables and the
    # reset bypass, so it is freed here, and the gates pass the clock as a
    # chip's timer with the intended open gate would.
    if {$mode eq "shift"} { unset_case_analysis [get_ports test_mode] }
    set_cmd_units -time ps
    set rows {}

    # Reference registers of the port budgets, as the constraints name them
    set written $work/views_block_$prefix$scene.sdc
    write_sdc -no_timestamp -digits 4 $written
    set channel [open $written r]
    set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
    close $channel
    foreach reference $references {
        regexp {\{([^\}]+)\}} $reference -> name
        set pin [get_pins $name]
        lappend rows [list reference $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }

    foreach {group direction patterns} $groups {
        foreach delay {max min} {
            lappend rows [list group $group $delay {*}[group_worst $direction [group_ports $patterns] $delay]]
            if {$mode ne "shift"} continue
            foreach port [group_ports $patterns] {
                lappend rows [list port [get_full_name $port] $delay {*}[group_worst $direction $port $delay]]
            }
        }
    }

    # Endpoints that the mode leaves untimed, listed for the record only
    if {$mode eq "shift"} {
        with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
        set untimed [lsearch -all -inline -regexp [split $report \n] {^\s+\S+$}]
        set scan_pins [llength [lsearch -all -inline -regexp $untimed {/SI$}]]
        set outputs [lmap line [lsearch -all -inline -regexp $untimed {^\s+scan_out\[}] { string trim $line }]
        puts "untimed endpoints in shift mode: [llength $untimed], $scan_pins of them scan inputs of flops,\
            scan outputs [expr {[llength $outputs] ? [join $outputs {, }] : "none"}]"
    }

    # Insertion over every clock pin, macros included as in the model's clock
    # tree paths. Those hold no derate, and the chip's tree is built on
    # nominal delays, so insertion is compared without derates.
    unset_timing_derate
    foreach clock {core_clk feed_clk} {
        lassign [rising_latency $clock] low high pins
        set macro 0
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { fail $check "no pin $name, which the latency report names" }
            if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} { set macro 1 }
        }
        lappend rows [list insertion $clock [format %.1f $low] [format %.1f $high] $macro]
    }
    write_rows $block_figures $rows
    puts "PASS [string map {views-timing views-block} $check]: $design timed with $parasitics,\
        [llength $references] reference registers, [expr {[llength $groups] / 3}] port groups"
    exit 0
}

if {$side ne "model"} { fail $check "VIEW_SIDE is '$side', neither block, model nor table" }

# Chip top
# The abstract on the seven-layer technology, the model of this corner and
# the port driver's library, linked in a top that holds the block once.
set model $views/${design}_$prefix$scene.lib
set driver_library $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
set driver_cells $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach file [list $tech_dir/asap7_tech_7m.lef $driver_cells $views/$design.lef $model $driver_library] { need_file $check $file }
read_lef $tech_dir/asap7_tech_7m.lef
read_lef $driver_cells
read_lef $views/$design.lef
read_liberty $model
read_liberty $driver_library
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail $check "$views/$design.lef has no macro $design" }

set buses [dict create]
set scalars {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$term getName] -> bus bit]} {
        dict lappend buses $bus $bit
        dict set bus_direction $bus $direction
    } else {
        lappend scalars [list [$term getName] $direction]
    }
}
set names {}
set declarations {}
set connections {}
dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    if {[llength [lsort -unique $bits]] != $high + 1} { fail $check "the abstract's bus $bus has gaps" }
    lappend names $bus
    lappend declarations "  [dict get $bus_direction $bus] \[$high:0\] $bus;"
    lappend connections ".$bus\($bus\)"
}
foreach scalar $scalars {
    lassign $scalar name direction
    lappend names $name
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
}
set top $work/views_top.v
set channel [open $top w]
puts $channel "// Generated by scripts/check_views_timing.tcl from $views/$design.lef"
puts $channel "module ${design}_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design ${design}_top

set pin_count 0
set pin_faults {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pin_count
    set pin [get_pins -quiet "u_block/[$term getName]"]
    if {$pin eq ""} {
        lappend pin_faults "[$term getName] is not in the model"
    } elseif {[get_property $pin direction] ne [string tolower [$term getIoType]]} {
        lappend pin_faults "[$term getName] is [get_property $pin direction] in the model"
    }
}
if {[llength $pin_faults]} { fail $check "abstract and model differ: [lrange $pin_faults 0 4]" }

# Outside constraints
# The block's own constraints as the timer holds them, with each budget
# moved from its reference register to the clock port. The register's
# arrival is taken from the routed block, so the outside stands where the
# block's budgets put it. The design-wide derates stay, because the model's
# delay arcs are nominal while its checks already hold the block's derates.
# The macro's own derate names a cell that the top lacks and is left out.
set block_rows [read_rows $block_figures]
set arrivals [dict create]
foreach row $block_rows {
    if {[lindex $row 0] eq "reference"} { dict set arrivals [lindex $row 1] [lrange $row 2 3] }
}
set channel [open $work/views_block_$prefix$scene.sdc r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set outside {}
set dropped {}
set freed 0
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    # The top leaves scan_en free in shift mode, so that an arc of the model
    # from scan_en shows. The block holds it, and so must the model.
    if {$mode eq "shift" && [regexp {^set_case_analysis 1 \[get_ports \{scan_en\}\]} $line]} {
        set freed 1
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) ([-\d.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value middle pin rest]} {
        if {![dict exists $arrivals $pin]} { fail $check "no arrival of the reference register $pin" }
        lassign [dict get $arrivals $pin] early late
        set arrival [expr {[regexp -- {-min} $middle] ? $early : $late}]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set line [format "%s %.4f %s%s" $command [expr {$value + $sign * $arrival}] $middle $rest]
    } elseif {[regexp {^current_design} $line]} {
        set line "current_design ${design}_top"
    } elseif {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
        lappend dropped [lindex [regexp -inline {^\S+} $line] 0]
        continue
    }
    lappend outside $line
}
if {$mode eq "shift" && !$freed} { fail $check "the block's shift constraints do not hold scan_en at 1" }
set top_sdc $work/views_top_$prefix$scene.sdc
set channel [open $top_sdc w]
puts $channel [join $outside \n]
close $channel
if {[catch {read_sdc $top_sdc} message]} { fail $check "the top's constraints do not read: $message" }
set_cmd_units -time ps
puts "top     ${design}_top with $model, $pin_count pins; outside constraints $top_sdc"
puts "dropped [llength $dropped] lines of the block's constraints ([join [lsort -unique $dropped] {, }])"
if {$mode eq "shift"} { puts "freed   scan_en, which the block holds at 1" }

set rows {}
set faults {}

# Library name of a shift model, which must carry the mode
if {$mode eq "shift"} {
    if {![regexp {\mlibrary\s*\(\s*"?([^")\s]+)} [read_text $model] -> library_name]} { fail $check "no library name in $model" }
    if {$library_name ne "${design}_shift_$scene"} { lappend faults "library $library_name in $model, ${design}_shift_$scene expected" }
}

# Conditions of the corner, as the kit's cells give them
set kit_library $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
need_file $check $kit_library
set kit_text [read_text $kit_library]
set model_text [read_text $model]
foreach key {nom_voltage nom_temperature} {
    if {![regexp "\\m$key\\s*:\\s*(\[-\\d.\]+)" $kit_text -> want] || ![regexp "\\m$key\\s*:\\s*(\[-\\d.\]+)" $model_text -> have]} {
        fail $check "no $key in $kit_library or $model"
    }
    if {$have != $want} { lappend faults "$key $have in the model, $want in the kit's $corner cells" }
}

# One shift group, port by port against the same port of the block. The
# row gives the worst slack of the group on each side and the largest
# difference of any one port.
proc compare_ports {label direction patterns delay want have} {
    global block_rows block_figures corner estimate tolerance
    upvar rows rows faults faults
    set block_ports [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $block_rows port] $delay]
    set largest -
    set worst_port ""
    set count 0
    foreach port [group_ports $patterns] {
        set name [get_full_name $port]
        set port_want [lrange [lsearch -inline -exact -index 1 $block_ports $name] 3 end]
        if {$port_want eq ""} { fail $::check "$block_figures has no $delay row of $name" }
        set port_have [group_worst $direction $port $delay]
        incr count
        if {[lindex $port_want 0] eq "none" || [lindex $port_have 0] eq "none"} {
            if {[lindex $port_want 0] ne [lindex $port_have 0]} {
                lappend faults "$name [lindex $label 1] timed on one side only (block [lindex $port_want 0], model [lindex $port_have 0])"
            }
            continue
        }
        set difference [expr {[lindex $port_have 0] - [lindex $port_want 0]}]
        if {$largest eq "-" || abs($difference) > abs($largest)} {
            set largest $difference
            set worst_port $name
        }
        if {abs($difference) > $tolerance} {
            lappend faults [format "%s %s slack %.1f ps in the model, %.1f ps in the block" $name [lindex $label 1] [lindex $port_have 0] [lindex $port_want 0]]
        }
    }
    if {[lindex $want 0] eq "none" || [lindex $have 0] eq "none"} {
        lappend rows [list $corner $label [lindex $want 0] [lindex $have 0] - 0 judged]
        puts [format "%-22s block %8s  model %8s  %7s  %d ports, none timed on either side" $label [lindex $want 0] [lindex $have 0] - $count]
        if {[lindex $want 0] ne [lindex $have 0]} { lappend faults "$label timed on one side only (block [lindex $want 0], model [lindex $have 0])" }
        return
    }
    set macro [expr {$estimate && [lindex $want 1]}]
    lappend rows [list $corner $label [lindex $want 0] [lindex $have 0] [format %.1f $largest] $macro judged]
    puts [format "%-22s block %8.1f  model %8.1f  %+7.1f  %d ports, largest at %s; worst %s -> %s" $label [lindex $want 0] [lindex $have 0] \
        $largest $count $worst_port [lindex $want 2] [lindex $want 3]]
}

# Port groups
# The reset pins are bounded by a maximum delay that ignores clock latency.
# A model's check arc holds the capture clock's insertion, so no outside
# constraint can give that bound, and the group is listed but not judged.
set estimate [expr {$corner in {SS FF}}]
foreach {group direction patterns} $groups {
    foreach delay {max min} {
        set want [lrange [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 2 $block_rows $delay] $group] 3 end]
        if {$want eq ""} { fail $check "$block_figures has no $delay row of $group" }
        set have [group_worst $direction [group_ports $patterns] $delay]
        set label "$group [expr {$delay eq "max" ? "setup" : "hold"}]"
        if {$mode eq "shift"} {
            compare_ports $label $direction $patterns $delay $want $have
            continue
        }
        if {[lindex $want 0] eq "none" || [lindex $have 0] eq "none"} {
            lappend rows [list $corner $label [lindex $want 0] [lindex $have 0] - 0 judged]
            if {[lindex $want 0] ne [lindex $have 0]} { lappend faults "$label timed on one side only (block [lindex $want 0], model [lindex $have 0])" }
            continue
        }
        set difference [expr {[lindex $have 0] - [lindex $want 0]}]
        set macro [expr {$estimate && [lindex $want 1]}]
        set judged [expr {$group eq "resets" ? "not judged" : "judged"}]
        lappend rows [list $corner $label [lindex $want 0] [lindex $have 0] [format %.1f $difference] $macro $judged]
        puts [format "%-22s block %8.1f  model %8.1f  %+7.1f  %s -> %s%s" $label [lindex $want 0] [lindex $have 0] $difference \
            [lindex $want 2] [lindex $want 3] [expr {$judged eq "judged" ? "" : " (not judged)"}]]
        if {$judged eq "judged" && abs($difference) > $tolerance} {
            lappend faults [format "%s slack %.1f ps in the model, %.1f ps in the block" $label [lindex $have 0] [lindex $want 0]]
        }
    }
}

# Insertion, nominal on both sides
unset_timing_derate
foreach row $block_rows {
    if {[lindex $row 0] ne "insertion"} continue
    lassign $row - clock low high macro
    lassign [rising_latency $clock -include_internal_latency] model_low model_high
    foreach {label have want} [list early $model_low $low late $model_high $high] {
        set have [format %.1f $have]
        set difference [expr {$have - $want}]
        lappend rows [list $corner "$clock $label insertion" $want $have [format %.1f $difference] [expr {$estimate && $macro}] judged]
        puts [format "%-22s block %8.1f  model %8.1f  %+7.1f" "$clock $label insertion" $want $have $difference]
        if {abs($difference) > $tolerance} { lappend faults [format "%s %s insertion %.1f ps in the model, %.1f ps in the block" $clock $label $have $want] }
    }
}
write_rows $compared $rows

if {[llength $faults]} {
    puts [join $faults \n]
    if {$mode eq "shift"} { fail $check "[llength $faults] faults, see above" }
    fail $check "[llength $faults] figures differ by more than $tolerance ps, see above"
}
if {$mode eq "shift"} {
    puts "PASS $check: scan_in to the chains' first flops, the last flops to scan_out, scan_en and clock insertion\
        of the model within $tolerance ps of the routed block, each chain on its own"
} else {
    puts "PASS $check: port slack and insertion of the model within $tolerance ps of the routed block, resets not judged"
}
