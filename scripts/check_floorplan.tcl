# Floorplan and scan targets on a placed beaune_ptr layout
# Run in openroad with DEF, TECH_DIR and PLATFORM_DIR set, and SYNTH_CELLS for
# the synthesis cell report. Prints a PASS or FAIL line a check and exits 1 on
# any FAIL.

source flow/beaune_ptr/setup.tcl
source flow/beaune_ptr/bumps.tcl

read_lef $::env(TECH_DIR)/asap7_tech_7m.lef
foreach vt {L SL R} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/$macro_master.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# Outline
set ratio [expr {$core_w / $core_h}]
result outline_aspect [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] \
    [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1)" $core_w $core_h $ratio $aspect]

# Starting utilization
# Cells of the synthesized netlist and the macros over the core.
set report [open $::env(SYNTH_CELLS)]
set synth_area ""
set lib_macro ""
foreach line [split [read $report] "\n"] {
    regexp {^\s*\d+\s+([\d.]+)\s+cells$} $line -> synth_area
    regexp "^\\s*\\d+\\s+(\[\\d.\]+)\\s+$macro_master\$" $line -> lib_macro
}
close $report
if {$synth_area eq "" || $lib_macro eq ""} {
    result utilization 0 "no cell total in $::env(SYNTH_CELLS)"
} else {
    set macro_lef_area 0.0
    set macro_lib_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_lef_area [expr {$macro_lef_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    # The synthesis total counts the macros at their Liberty area, the core at their LEF area.
    set start [expr {($synth_area - $lib_macro + $macro_lef_area) / ($core_w * $core_h)}]
    result utilization [expr {abs($start - $utilization) <= 0.01}] \
        [format "%.1f%% of the core at synthesis (target %.0f%%)" [expr {100 * $start}] [expr {100 * $utilization}]]
}

# Placed utilization, cells without taps and macros over the core
set cell_area 0.0
set tap_area 0.0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr placed
    }
}
set placed_util [expr {($cell_area + $tap_area + $macro_lef_area) / ($core_w * $core_h)}]
# The bound is the block's 60% unless the layout's settings give their own
# (max_placed_utilization), as the compact derivative's do.
if {![info exists max_placed_utilization]} { set max_placed_utilization 0.60 }
result placed_utilization [expr {$placed_util <= $max_placed_utilization}] \
    [format "%.1f%% with taps, %d cells besides taps and macros (at most %.0f%%)" [expr {100 * $placed_util}] $placed \
    [expr {100 * $max_placed_utilization}]]

# Macros
# Every macro is R0 or MY, each pair of a table faces its channel (MY on the
# west, R0 on the east, same row), and the text buffers stand at the north edge.
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_\w+?)\\?\[(\d+)\\?\]} [$inst getName] -> table bank]} {
        result macro_names 0 "[$inst getName] is not a table macro"
        continue
    }
    dict set macros $table $bank $inst
}
set orient_faults {}
set pair_faults {}
set channels {}
dict for {table banks} $macros {
    dict for {bank inst} $banks {
        if {[$inst getOrient] ni {R0 MY}} { lappend orient_faults "[$inst getName] [$inst getOrient]" }
        if {$bank % 2 || $table eq "u_txbuf"} continue
        set west $inst
        if {![dict exists $banks [expr {$bank + 1}]]} { lappend pair_faults "$table $bank has no partner"; continue }
        set east [dict get $banks [expr {$bank + 1}]]
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" ||
            [$west_box yMin] != [$east_box yMin] || [$west_box xMax] >= [$east_box xMin]} {
            lappend pair_faults "$table $bank/[expr {$bank + 1}] do not face each other"
        } else {
            lappend channels [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        }
    }
}
result macro_orientation [expr {![llength $orient_faults]}] \
    [expr {[llength $orient_faults] ? [join $orient_faults {, }] : "[tcl::mathop::+ {*}[lmap table [dict keys $macros] { dict size [dict get $macros $table] }]] macros in R0 or MY"}]
result macro_pairs [expr {![llength $pair_faults]}] \
    [expr {[llength $pair_faults] ? [join $pair_faults {, }] : [format "%d face-to-face pairs, channels %.2f to %.2f um" [llength $channels] [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]}]
# The pin edge of every text buffer faces the middle of the die, where the
# egress pins are.
set text_faults {}
if {[dict exists $macros u_txbuf]} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    dict for {bank inst} [dict get $macros u_txbuf] {
        set box [$inst getBBox]
        if {[$core yMax] - [$box yMax] > 2 * $macro_halo * $dbu} { lappend text_faults "[$inst getName] off the north edge" }
        set facing [expr {[$box xMax] <= $middle ? "MY" : "R0"}]
        if {[$inst getOrient] ne $facing} { lappend text_faults "[$inst getName] faces away from the egress pins" }
    }
}
result text_buffers [expr {[dict exists $macros u_txbuf] && ![llength $text_faults]}] \
    [expr {[llength $text_faults] ? [join $text_faults {, }] : "four text buffers at the north edge, facing the egress pins"}]

# Keep-outs
# No cell may reach into the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set keepout_faults {}
set boxes {}
dict for {table banks} $macros {
    dict for {bank inst} $banks {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $boxes {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend keepout_faults "[$inst getName] in the halo of $name"
        }
    }
}
result keepouts [expr {![llength $keepout_faults]}] \
    [expr {[llength $keepout_faults] ? "[llength $keepout_faults] cells, such as [lindex $keepout_faults 0]" : "no cell within $macro_halo um of a macro"}]

# Pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}
set sdc_channel [open $sdc_file]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp {set feed_chains (\d+)} $sdc_text -> feed_chains]} {
    result pin_sides 0 "no feed_chains in $sdc_file"
    set feed_chains 0
}
set side_faults {}
set middle_faults {}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set want ""
    if {[regexp {^(ord_|ack_)} $name]} { set want bottom }
    if {[regexp {^(md_|feed_clk|feed_rst_n)} $name]} { set want left }
    if {[regexp {^tx_} $name]} { set want top }
    if {$name in {core_rst_n test_mode scan_en core_clk}} { set want bottom }
    if {[regexp {^scan_(in|out)\[(\d+)\]} $name -> kind index]} {
        set want [expr {$index < $feed_chains ? "left" : "bottom"}]
    }
    if {$want eq "" || $side ne $want} { lappend side_faults "$name on $side (want $want)" }
    if {[regexp {^(ord_|ack_|tx_)} $name]} {
        set x [[$bterm getBBox] xCenter]
        if {abs($x - $centre) > 0.35 * [$die dx]} { lappend middle_faults $name }
    }
}
set clock_box [[$block findBTerm core_clk] getBBox]
set clock_corner [expr {[um [expr {[$clock_box xMin] - [$die xMin]}]] <= 5.0 && [pin_side [$block findBTerm core_clk]] eq "bottom"}]
result pin_sides [expr {![llength $side_faults]}] \
    [expr {[llength $side_faults] ? "[llength $side_faults] pins, such as [lrange $side_faults 0 2]" : "[llength [$block getBTerms]] pins on their edges"}]
result pin_middles [expr {![llength $middle_faults]}] \
    [expr {[llength $middle_faults] ? "[llength $middle_faults] off the middle, such as [lindex $middle_faults 0]" : "order, record and egress pins in the middle of their edges"}]
result clock_pin $clock_corner "core_clk [format %.2f [um [$clock_box xMin]]] um from the south-west corner"

# Scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    return NULL
}
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}
# The next scan input after a net: through buffers, to exactly one SI pin or
# the scan output port.
proc next_stop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] } }
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[string match scan_* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} { set buffer $inst }
        }
        if {$buffer eq ""} { return {} }
        set net [[$buffer findITerm Y] getNet]
    }
    return {}
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}
set chain_faults {}
set lengths {}
set chain_count 0
set seen 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    incr chain_count
    set stop [next_stop [$bterm getNet]]
    set length 0
    set clocks {}
    set last ""
    while {[lindex $stop 0] eq "flop"} {
        set flop [lindex $stop 1]
        if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
            lappend chain_faults "chain $index meets [$flop getName] twice or a non-scan cell"
            break
        }
        dict set scan_flops $flop 1
        incr length
        lappend clocks [clock_port [$flop findITerm CLK]]
        set last $flop
        set stop [next_stop [[$flop findITerm QN] getNet]]
    }
    incr seen $length
    if {$stop ne [list port "scan_out\[$index\]"]} { lappend chain_faults "chain $index ends at '$stop'" }
    if {$length > $max_chain_length} { lappend chain_faults "chain $index holds $length flops" }
    set clocks [lsort -unique $clocks]
    set want [expr {$index < $feed_chains ? "feed_clk" : "core_clk"}]
    if {$clocks ne $want} { lappend chain_faults "chain $index is clocked by $clocks (want $want)" }
    if {$last ne ""} {
        set source [[driver_of [[$last findITerm D] getNet]] getName]
        if {[regexp {^(core|feed)_rst_n$} $source]} { lappend chain_faults "chain $index ends on a reset synchronizer" }
    }
    lappend lengths $length
}
if {$seen != [dict size $scan_flops]} { lappend chain_faults "[expr {[dict size $scan_flops] - $seen}] scan flops on no chain" }
if {[llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]} {
    lappend chain_faults "plain flops are left"
}
result scan_chains [expr {![llength $chain_faults] && $chain_count > 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : [format "%d chains, %d flops, %d to %d a chain (at most %d)" $chain_count $seen [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $max_chain_length]}]

# Routing layers
set removed {}
foreach layer {M8 M9 V7 V8} {
    if {[$tech findLayer $layer] ne "NULL"} { lappend removed $layer }
}
result technology [expr {![llength $removed]}] \
    [expr {[llength $removed] ? "the technology still has [join $removed {, }]" : "no M8, M9, V7 or V8 in the technology"}]
result routing_layers [expr {$signal_layers eq "M2-M7" && [string match *-M7 $clock_layers]}] \
    "signals on $signal_layers, clocks on $clock_layers"
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { incr high_wires }
        }
    }
}
result supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above M7"

# Track share of the straps on M6 and M7, and the M7 straps under the bumps
set share_detail {}
set used_total 0
set tracks_total 0
set strap_faults {}
foreach {layer_name axis} {M6 y M7 x} {
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    set spacing [expr {round(0.072 * $dbu)}]
    set half_min [expr {[$layer getWidth] / 2}]
    set low [expr {$axis eq "x" ? [$core xMin] : [$core yMin]}]
    set high [expr {$axis eq "x" ? [$core xMax] : [$core yMax]}]
    set tracks [expr {($high - $low) / $pitch}]
    set blocked [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$axis eq "x"} {
                    if {[$box getDY] < [$box getDX]} continue
                    set from [$box xMin]
                    set to [$box xMax]
                    if {$layer_name eq "M7" && [$box getDX] > [$layer getWidth]} {
                        lappend strap_centres([$net getName]) [format %.3f [um [expr {($from + $to) / 2}]]]
                    }
                } else {
                    if {[$box getDX] < [$box getDY]} continue
                    set from [$box yMin]
                    set to [$box yMax]
                }
                set first [expr {int(ceil(($from - $spacing - $half_min - $low) / double($pitch)))}]
                set last [expr {int(floor(($to + $spacing + $half_min - $low) / double($pitch)))}]
                for {set track $first} {$track <= $last} {incr track} { dict set blocked $track 1 }
            }
        }
    }
    set used [dict size $blocked]
    incr used_total $used
    incr tracks_total $tracks
    lappend share_detail [format "%s %.1f%%" $layer_name [expr {100.0 * $used / $tracks}]]
}
set share [expr {100.0 * $used_total / $tracks_total}]
result strap_share [expr {$share <= 35.0}] [format "straps take %.1f%% of the M6 and M7 tracks (%s, limit 35%%)" $share [join $share_detail {, }]]
foreach net {VDD VSS} {
    set want [lsort -real [m7_strap_centres $net]]
    set have [expr {[info exists strap_centres($net)] ? [lsort -real -unique $strap_centres($net)] : {}}]
    if {$want ne $have} { lappend strap_faults "$net M7 straps at {[lrange $have 0 5] ..}, want {[lrange $want 0 5] ..}" }
}
result bump_straps [expr {![llength $strap_faults]}] \
    [expr {[llength $strap_faults] ? [join $strap_faults {; }] : "every M7 strap of VDD and VSS lies under its net's bump columns"}]

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
