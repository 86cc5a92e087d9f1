# Scan stitching by location after global placement
# Each clock gets its own chains (the feed chains first, on the lowest
# indices), each chain at most max_chain_length flops, in a serpentine over
# the placed flops. The chains end on port buffers, and scan_en gets a
# buffer tree by location.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_stage 3_1_place
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx4_ASAP7_75t_L]
set root_buffer [$db findMaster BUFx12f_ASAP7_75t_L]

# Scan flops by clock
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk feed_clk}} { error "stitch: [$inst getName] is clocked from '$port'" }
    dict set domain $inst $port
}

# Synchronizers, each kept whole in its chain
set second_stage [synchronizer_pairs $domain]
set is_second [dict create]
dict for {first second} $second_stage { dict set is_second $second 1 }
puts "stitch: [dict size $second_stage] synchronizers kept whole in their chains"

# Chain counts
set chain_count [llength [get_ports {scan_in[*]}]]
set counts [dict create core_clk 0 feed_clk 0]
dict for {inst clock} $domain { dict incr counts $clock }
set chains_of [dict create feed_clk $feed_chains core_clk [expr {$chain_count - $feed_chains}]]
foreach clock {feed_clk core_clk} {
    set need [expr {int(ceil([dict get $counts $clock] / double($max_chain_length)))}]
    puts "stitch: $clock has [dict get $counts $clock] scan flops, at least $need chains, given [dict get $chains_of $clock]"
    if {$need > [dict get $chains_of $clock]} { error "stitch: $clock needs $need chains" }
}

# Serpentine order
# Bands of band_height run west to east and back, and a synchronizer pair
# moves as one unit.
set band_height [expr {int(10.0 * $dbu)}]
set order [dict create feed_clk {} core_clk {}]
foreach clock {feed_clk core_clk} {
    set units {}
    dict for {inst flop_clock} $domain {
        if {$flop_clock ne $clock || [dict exists $is_second $inst]} continue
        lassign [centre $inst] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} { lappend unit [dict get $second_stage $inst] }
        lappend units [list $band $key $unit]
    }
    dict set order $clock [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $units]] { lindex $entry 2 }]
}

# Cut each order into chains of near equal length
set chains {}
set first_chain [dict create feed_clk 0 core_clk $feed_chains]
foreach clock {feed_clk core_clk} {
    set units [dict get $order $clock]
    set count [dict get $chains_of $clock]
    set total [dict get $counts $clock]
    set index [dict get $first_chain $clock]
    set chain {}
    set done 0
    foreach unit $units {
        set target [expr {round(($index - [dict get $first_chain $clock] + 1) * double($total) / $count)}]
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$done >= $target && $index < [dict get $first_chain $clock] + $count - 1} {
            lappend chains [list $index $clock $chain]
            set chain {}
            incr index
        }
    }
    lappend chains [list $index $clock $chain]
}

# Port buffers
proc add_buffer {master name input_net output_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    list [$box xMin] [$box yMin]
}

# Stitching
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first .. last"]
foreach entry $chains {
    lassign $entry index clock chain
    if {[llength $chain] > $max_chain_length} { error "stitch: chain $index holds [llength $chain] flops" }
    if {![llength $chain]} { error "stitch: chain $index is empty" }
    if {[dict exists $second_stage [lindex $chain end]]} { error "stitch: chain $index ends on a synchronizer's first stage" }

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set in_net [$in_port getNet]
    set out_net [$out_port getNet]

    # The scan output was tied low until now.
    set tie [driver_of $out_net]
    if {$tie ne "NULL" && ![string match *dbBTerm* $tie]} { $tie disconnect }

    set previous [odb::dbNet_create $block scan_chain_${index}_in]
    add_buffer $buffer scan_in_buffer_$index $in_net $previous [port_location $in_port]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $previous
        }
    }
    add_buffer $buffer scan_out_buffer_$index $previous $out_net [port_location $out_port]
    puts $report [format "%-6d %-9s %6d  %s .. %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

# Scan enable tree
# Loads are taken in the serpentine order of the chains, fanout_limit to a
# buffer at their centre, level by level up to the port.
set fanout_limit 24
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set in_chain [dict create]
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        lappend loads [$inst findITerm SE]
        dict set in_chain $inst 1
    }
}
foreach iterm [$scan_enable getITerms] {
    if {![dict exists $in_chain [$iterm getInst]]} { lappend loads $iterm }
}
set level 0
while {[llength $loads] > $fanout_limit} {
    set next {}
    for {set start 0} {$start < [llength $loads]} {incr start $fanout_limit} {
        set group [lrange $loads $start [expr {$start + $fanout_limit - 1}]]
        set net [odb::dbNet_create $block scan_en_tree_${level}_[llength $next]]
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [centre [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set tree_buffer [odb::dbInst_create $block $buffer scan_en_buffer_${level}_[llength $next]]
        [$tree_buffer findITerm Y] connect $net
        $tree_buffer setLocation {*}$location
        $tree_buffer setPlacementStatus PLACED
        lappend next [$tree_buffer findITerm A]
    }
    set loads $next
    incr level
}
set root_net [odb::dbNet_create $block scan_en_tree_root]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
add_buffer $root_buffer scan_en_port_buffer $scan_enable $root_net [port_location [$block findBTerm scan_en]]
puts "stitch: scan_en tree of $level levels"

# Legal places for the new buffers
global_connect
detailed_placement
check_placement

check_constrained
check_macros
check_supplies

save_stage 3_2_stitch
write_def $results/3_2_stitch.def
write_verilog -remove_cells {TAPCELL*} $results/3_2_stitch.v

# Functional copy for the equivalence check, without the scan outputs
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL*} $results/3_2_stitch_functional.v
