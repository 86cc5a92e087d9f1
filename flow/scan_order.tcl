# Scan chains in clock-tree order, once the tree stands
# The chains of the placed layout were stitched by location before the tree
# existed, so that a flop's scan input was often fed from a neighbour on
# another leaf of the tree, whose clock comes at another time, and hold
# repair padded those hops. Here every chain is stitched again from the same
# flops of the same clock: the flops of one leaf follow each other, and the
# chain goes from leaf to leaf in the order of the tree, leaving a branch of
# the tree only when that branch's leaves are done. Each chain keeps to one
# of the tree's large branches (a tap of the H-tree), whose leaves are cut
# into strips across the edge that holds the scan ports, and a chain runs
# out towards that edge's far side on one half of its strip and back on the
# other, so that its first and last flops lie at the end of its strip
# nearest its ports.
# Buffers that fed only the old scan inputs are removed, and the layout is
# legalized.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_stage 4_1_cts
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# The one scan input or scan output port that follows a net, through
# buffers and inverters: its kind and object
proc next_in_chain {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer_or_inverter $inst] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    if {[llength $found] != 1} { error "scan order: [llength $found] scan inputs or outputs follow net [$net getName]" }
    return [lindex $found 0]
}

# The chains as stitched: the flops of each, and its clock from its index
set chain_count [llength [get_ports {scan_in[*]}]]
set domain [dict create]
set old_chains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set clock [expr {$index < $feed_chains ? "feed_clk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        lassign [next_in_chain $net] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} { error "scan order: chain $index reaches $target" }
            break
        }
        if {[dict exists $domain $target]} { error "scan order: [$target getName] is on two chains" }
        dict set domain $target $clock
        lappend flops $target
        set net [[$target findITerm QN] getNet]
    }
    dict set old_chains $index $flops
}
set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
if {$scan_flops != [dict size $domain]} {
    error "scan order: [expr {$scan_flops - [dict size $domain]}] scan flops are on no chain"
}
set second_stage [synchronizer_pairs $domain]
set is_second [dict create]
dict for {first second} $second_stage { dict set is_second $second 1 }
puts "scan order: [dict size $domain] flops on $chain_count chains, [dict size $second_stage] synchronizers kept whole"

proc port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Distance of each chain's first flop from its scan input port and of its
# last flop from its scan output port, in um
proc end_distances {index flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[distance [port_point "scan_in\[$index\]"] [centre [lindex $flops 0]]] / double($dbu)}] \
        [expr {[distance [centre [lindex $flops end]] [port_point "scan_out\[$index\]"]] / double($dbu)}]
}

# The edge that holds a clock's scan ports: the along-edge coordinate
# (0 for x, 1 for y) and the side (the depth into the die grows away from it)
proc port_edge {indices} {
    set die [[ord::get_db_block] getDieArea]
    set sums {0 0 0 0}
    foreach index $indices {
        foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
            lassign [port_point $port] x y
            set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
            set sums [lmap sum $sums gap $gaps { expr {$sum + $gap} }]
        }
    }
    set side [lsearch $sums [tcl::mathfunc::min {*}$sums]]
    return [lindex {{1 west} {1 east} {0 south} {0 north}} $side]
}

proc depth_of {point side} {
    set die [[ord::get_db_block] getDieArea]
    lassign $point x y
    switch $side {
        west { expr {$x - [$die xMin]} }
        east { expr {[$die xMax] - $x} }
        south { expr {$y - [$die yMin]} }
        north { expr {[$die yMax] - $y} }
    }
}

# Units of one clock by leaf: a unit is a flop, or a synchronizer's two
# stages, and its leaf is the clock net at its (first) flop.
proc leaves_of {clock} {
    global domain is_second second_stage
    set leaves [dict create]
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict keys $domain]] {
        if {[dict get $domain $inst] ne $clock || [dict exists $is_second $inst]} continue
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} { lappend unit [dict get $second_stage $inst] }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { error "scan order: [$inst getName] has no clock net" }
        dict lappend leaves [$net getName] $unit
    }
    return $leaves
}

# Clock nets above a leaf net, from the clock's root down to the leaf's own,
# through buffers, inverters and clock gates
proc clock_path {net} {
    set path [list [$net getName]]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer_or_inverter $driver]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
        set path [linsert $path 0 [$net getName]]
    }
    return $path
}

# Leaves in the order of the clock tree: the leaves under one branch stay
# together, and the branches below each net follow each other by the mean
# depth of their leaves, away from the port edge or back to it
proc order_by_tree {leaves level direction} {
    if {[llength $leaves] < 2} { return $leaves }
    set branches [dict create]
    foreach leaf $leaves {
        dict lappend branches [lindex [lindex $leaf 5] $level] $leaf
    }
    if {[dict size $branches] == 1} {
        set branch [lindex [dict values $branches] 0]
        if {[llength [lindex [lindex $branch 0] 5]] <= $level + 1} {
            return [lsort -real -$direction -index 4 $branch]
        }
        return [order_by_tree $branch [expr {$level + 1}] $direction]
    }
    set keyed {}
    dict for {net branch} $branches {
        set sum 0.0
        foreach leaf $branch { set sum [expr {$sum + [lindex $leaf 4]}] }
        lappend keyed [list [expr {$sum / [llength $branch]}] $branch]
    }
    set order {}
    foreach entry [lsort -real -$direction -index 0 $keyed] {
        lappend order {*}[order_by_tree [lindex $entry 1] [expr {$level + 1}] $direction]
    }
    return $order
}

proc leaf_centre {units} {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]
}

proc unit_size {units} {
    set count 0
    foreach unit $units { incr count [llength $unit] }
    return $count
}

# Cut leaves, sorted by a coordinate, into parts of near-equal flop counts,
# each part whole leaves: returns the parts
proc cut_leaves {leaves parts} {
    set total 0
    foreach leaf $leaves { incr total [lindex $leaf 2] }
    set result {}
    set part {}
    set done 0
    set index 1
    foreach leaf $leaves {
        lappend part $leaf
        incr done [lindex $leaf 2]
        if {$index < $parts && $done >= round($index * double($total) / $parts)} {
            lappend result $part
            set part {}
            incr index
        }
    }
    lappend result $part
    if {[llength $result] != $parts} { error "scan order: [llength $result] strips for $parts chains" }
    return $result
}

# Order within a leaf: nearest unit next, from the point where the chain is
proc order_leaf {units from} {
    set order {}
    while {[llength $units]} {
        set best 0
        set best_gap 1e18
        set index 0
        foreach unit $units {
            set gap [distance $from [centre [lindex $unit 0]]]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best $index
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order {*}$unit
        set from [centre [lindex $unit end]]
    }
    return [list $order $from]
}

# Branches of the clock tree that the chains keep to. From the top of the
# tree down, a branch that holds at least a chain's worth of flops in more
# than one sub-branch is split into those, and a sub-branch smaller than a
# chain joins the nearest branch in the end, and so does the smallest group
# while the groups need more chains than there are. Returns the groups of
# leaves.
proc flops_of {leaves} {
    set count 0
    foreach leaf $leaves { incr count [lindex $leaf 2] }
    return $count
}

proc tree_groups {leaves target chains} {
    set groups {}
    set small {}
    set open [list [list $leaves 0]]
    while {[llength $open]} {
        set open [lassign $open entry]
        lassign $entry set level
        set branches [dict create]
        foreach leaf $set { dict lappend branches [lindex [lindex $leaf 5] $level] $leaf }
        if {[dict size $branches] == 1 && [lindex [dict keys $branches] 0] ne ""} {
            lappend open [list $set [expr {$level + 1}]]
            continue
        }
        set big {}
        set rest {}
        dict for {net branch} $branches {
            if {$net ne "" && [flops_of $branch] >= $target} { lappend big $branch } else { lappend rest $branch }
        }
        if {![llength $big]} {
            lappend groups $set
            continue
        }
        foreach branch $big { lappend open [list $branch [expr {$level + 1}]] }
        lappend small {*}$rest
    }
    # Small branches join the group whose leaves lie nearest on average
    foreach branch $small {
        set best [nearest_group $branch $groups]
        lset groups $best [concat [lindex $groups $best] $branch]
    }
    # While the groups need more chains than there are, the smallest joins
    # the group nearest it.
    while {[llength $groups] > 1 && [chains_needed $groups] > $chains} {
        set sorted [lsort -command {apply {{a b} { expr {[flops_of $a] - [flops_of $b]} }}} $groups]
        set groups [lrange $sorted 1 end]
        set best [nearest_group [lindex $sorted 0] $groups]
        lset groups $best [concat [lindex $groups $best] [lindex $sorted 0]]
    }
    return $groups
}

proc nearest_group {branch groups} {
    set best 0
    set best_gap 1e18
    set index 0
    foreach group $groups {
        set gap 0.0
        foreach a $branch {
            foreach b $group {
                set gap [expr {$gap + abs([lindex $a 3] - [lindex $b 3]) + abs([lindex $a 4] - [lindex $b 4])}]
            }
        }
        set gap [expr {$gap / [llength $group]}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best $index
        }
        incr index
    }
    return $best
}

# Chains that groups need: each at least one, and enough for its flops
proc chains_needed {groups} {
    global max_chain_length
    set need 0
    foreach group $groups { incr need [expr {max(1, int(ceil([flops_of $group] / double($max_chain_length))))}] }
    return $need
}

# Chains for each group, in proportion to its flops (largest remainders),
# each group at least as many as its flops need
proc chains_for_groups {groups chains} {
    global max_chain_length
    set total 0
    foreach group $groups { incr total [flops_of $group] }
    set counts {}
    set remainders {}
    set given 0
    set index 0
    foreach group $groups {
        set share [expr {double([flops_of $group]) * $chains / $total}]
        set count [expr {max(int($share), int(ceil([flops_of $group] / double($max_chain_length))))}]
        lappend counts $count
        lappend remainders [list $index [expr {$share - $count}]]
        incr given $count
        incr index
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $chains} break
        set index [lindex $entry 0]
        lset counts $index [expr {[lindex $counts $index] + 1}]
        incr given
    }
    if {$given != $chains} { error "scan order: the tree's branches need $given chains, there are $chains" }
    return $counts
}

# New chains of one clock: the leaves of each branch group are cut into
# strips across the port edge, one for each of the group's chains, and the
# strips are matched to the chains in the order of their ports along the edge
proc order_clock {clock indices} {
    lassign [port_edge $indices] along side
    set leaves {}
    dict for {net units} [leaves_of $clock] {
        set point [leaf_centre $units]
        set path [clock_path [[ord::get_db_block] findNet $net]]
        lappend leaves [list $net $units [unit_size $units] [lindex $point $along] [depth_of $point $side] $path]
    }
    set target [expr {[flops_of $leaves] / double([llength $indices])}]
    set groups [tree_groups $leaves $target [llength $indices]]
    set strips {}
    foreach group $groups count [chains_for_groups $groups [llength $indices]] {
        foreach strip [cut_leaves [lsort -real -index 3 $group] $count] {
            set sum 0.0
            foreach leaf $strip { set sum [expr {$sum + [lindex $leaf 3]}] }
            lappend strips [list [expr {$sum / [llength $strip]}] $strip]
        }
    }
    puts "scan order: $clock leaves in [llength $groups] branches of the tree, [llength $strips] strips"
    set ports {}
    foreach index $indices {
        lappend ports [list $index [lindex [port_point "scan_in\[$index\]"] $along]]
    }
    set chains {}
    foreach entry [lsort -real -index 0 $strips] port [lsort -real -index 1 $ports] {
        set strip [lindex $entry 1]
        set index [lindex $port 0]
        set in_point [port_point "scan_in\[$index\]"]
        # Out on the half of the strip nearer the scan input, back on the other
        lassign [cut_leaves $strip 2] low high
        if {abs([lindex [lindex $high 0] 3] - [lindex $in_point $along]) < abs([lindex [lindex $low end] 3] - [lindex $in_point $along])} {
            lassign [list $high $low] low high
        }
        set path [concat [order_by_tree $low 0 increasing] [order_by_tree $high 0 decreasing]]
        set flops {}
        set from $in_point
        foreach leaf $path {
            lassign [order_leaf [lindex $leaf 1] $from] order from
            lappend flops {*}$order
        }
        lappend chains $index [list $clock $flops [llength $path]]
    }
    return $chains
}

set new_chains [dict create]
set core_indices {}
set feed_indices {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {$index < $feed_chains} { lappend feed_indices $index } else { lappend core_indices $index }
}
dict for {index entry} [order_clock feed_clk $feed_indices] { dict set new_chains $index $entry }
dict for {index entry} [order_clock core_clk $core_indices] { dict set new_chains $index $entry }

# Hops from one leaf to another, before and after
proc leaf_hops {flops} {
    set hops 0
    set previous ""
    foreach inst $flops {
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $net ne $previous} { incr hops }
        set previous $net
    }
    return $hops
}

# Rewiring
# Every scan input is taken off, and so is each scan output port from its
# net. Each chain is joined again in its new order, from a new buffer at its
# scan input port to a new buffer at its scan output port, and the old port
# buffers, which then drive nothing, go with the others that fed only old
# scan inputs. The old buffers stood on the way to the old end flops, which
# can lie far from the new ones.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc add_port_buffer {name input output port} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::port_buffer $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[port_point $port]
    $inst setPlacementStatus PLACED
}
dict for {inst clock} $domain { [$inst findITerm SI] disconnect }
for {set index 0} {$index < $chain_count} {incr index} {
    [$block findBTerm "scan_out\[$index\]"] disconnect
}
set report [open $results/scan_order.rpt w]
puts $report [format "%-6s %-9s %6s %6s %6s %8s %8s  %s" chain clock flops leaves hops "in um" "out um" "first .. last"]
set hops_before 0
set hops_after 0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [dict get $new_chains $index] clock flops leaves
    if {[llength $flops] > $max_chain_length} { error "scan order: chain $index holds [llength $flops] flops" }
    if {[dict exists $second_stage [lindex $flops end]]} { error "scan order: chain $index ends on a synchronizer's first stage" }
    set previous [odb::dbNet_create $block scan_order_${index}_in]
    add_port_buffer scan_order_in_buffer_$index [[$block findBTerm "scan_in\[$index\]"] getNet] $previous "scan_in\[$index\]"
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $previous
        }
    }
    set output [odb::dbNet_create $block scan_order_${index}_out]
    [$block findBTerm "scan_out\[$index\]"] connect $output
    add_port_buffer scan_order_out_buffer_$index $previous $output "scan_out\[$index\]"
    set old [dict get $old_chains $index]
    incr hops_before [leaf_hops $old]
    incr hops_after [leaf_hops $flops]
    lassign [end_distances $index $old] old_in old_out
    lassign [end_distances $index $flops] new_in new_out
    puts $report [format "%-6d %-9s %6d %6d %6d %8.1f %8.1f  %s .. %s" $index $clock [llength $flops] $leaves \
        [leaf_hops $flops] $new_in $new_out [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan order: chain %d, %d flops on %d leaves, first flop %.1f um from its input (was %.1f), last %.1f um from its output (was %.1f)" \
        $index [llength $flops] $leaves $new_in $old_in $new_out $old_out]
}
# Buffers and scan outputs that fed only the old scan inputs
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![is_buffer_or_inverter $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set changed 1
    }
}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} continue
    set iterm [lindex $iterms 0]
    if {[[$iterm getMTerm] getName] eq "QN" && [is_scan_flop [$iterm getInst]]} {
        $iterm disconnect
        odb::dbNet_destroy $net
    }
}

puts $report "leaf to leaf hops: $hops_before before, $hops_after after; $removed buffers removed"
close $report
puts "scan order: $hops_before leaf to leaf hops before, $hops_after after; $removed buffers that fed only scan inputs removed"

# Legal places
detailed_placement
global_connect
check_placement
check_supplies

save_stage 4_2_scan_order
write_def $results/4_2_scan_order.def
