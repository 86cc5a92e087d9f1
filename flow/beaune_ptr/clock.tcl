# beaune_ptr clock structure
# core_clk enters at the south-west corner. A root buffer by the pin drives a
# trunk on M6 and M7 to a centre buffer at the centre of the register mass,
# whose H-tree splits the registers into leaf clusters, and the tree builder
# makes the leaf trees below them. The macros' clock gates hang on a branch
# of their own from the trunk: a macro root buffer at their centre drives an
# arm buffer for each group of six gates, and the arms are sized after the
# build so that the macro pins come ahead of the registers. The render queue's clock gates stay
# off the clock during the build and then join the trunk through a gate
# centre buffer. feed_clk gets a root buffer by its west-edge pin and a
# small tree.

set root_buffer BUFx24_ASAP7_75t_L
set centre_buffer BUFx24_ASAP7_75t_L
set htree_buffer BUFx16f_ASAP7_75t_L
set branch_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_cell ICGx4_ASAP7_75t_R
# The macro branch is built in the super-low Vt, so that the macro pins can
# come well ahead of the registers. A macro's gate drives its macro's 25 fF
# clock pin, which the gate of the register trees took 80 ps to do at the
# slow corner.
set macro_gate_cell ICGx4_ASAP7_75t_SL
set macro_root_buffer BUFx24_ASAP7_75t_SL
set macro_arm_buffer BUFx12f_ASAP7_75t_SL
set macro_arm_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The macro gates are split three times, in rows and columns, into eight
# groups of six, each on an arm buffer.
set macro_arm_levels 3
set leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set htree_levels 1
set trunk_layers M6-M7
# The trunk's rule doubles the spacing. Its width is the kit's next legal
# width on M6 and M7 above the 32 nm minimum, because their width table
# holds no 64 nm wire.
set trunk_width 0.16
set tree_max_skew 40

# Limits at the slow corner, pin to every register and macro clock pin
set max_insertion 350
set max_skew 80

# The macro clock pins come this much ahead of the registers' mean at the
# slow corner, so that hold into the macros (50 ps at every corner) needs few
# buffers. Setup into the macros had 247 ps to spare at the slow corner in
# release 1.0, and paths out of them gain what the macros are advanced.
set macro_advance 45

# A speed grade's own values of the settings above
grade_values clock

proc clock_net_of_port {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} { error "clock: port $port drives no net" }
    return $net
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# A clock gate whose gated clock reaches macro pins alone
proc is_macro_gate {inst} {
    if {![is_clock_gate $inst]} { return 0 }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} { return 0 }
    set loads 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
        incr loads
    }
    return [expr {$loads > 0}]
}

# Register clock pins of a net with their places
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_clock_gate [$iterm getInst]]} continue
        lassign [centre_of $iterm] x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc sinks_centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
}

# Split sinks in two halves at the median of one coordinate
proc split_sinks {sinks axis} {
    set sorted [lsort -integer -index [expr {$axis eq "x" ? 1 : 2}] $sinks]
    set cut [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

proc add_clock_buffer {name master_name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set half_width [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {$x - $half_width}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

# H-tree below a net driven at (x, y): each level cuts every cluster in four
# (east-west, then north-south in each half). The four buffers stand
# symmetrically about the driver, at the mean distance of the quarters'
# centres, so that the arms are equal. The sinks move onto the nets of the
# last level.
proc build_htree {name sinks input x y levels} {
    if {$levels == 0} {
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $input
        }
        return [list [$input getName]]
    }
    set quarters {}
    set reach_x 0.0
    set reach_y 0.0
    foreach half [split_sinks $sinks x] {
        foreach part [split_sinks $half y] {
            lassign [sinks_centre $part] part_x part_y
            set reach_x [expr {$reach_x + abs($part_x - $x) / 4.0}]
            set reach_y [expr {$reach_y + abs($part_y - $y) / 4.0}]
            lappend quarters $part
        }
    }
    set taps {}
    set quarter 0
    foreach part $quarters side_x {-1 -1 1 1} side_y {-1 1 -1 1} {
        set arm_x [expr {round($x + $side_x * $reach_x)}]
        set arm_y [expr {round($y + $side_y * $reach_y)}]
        set buffer [add_clock_buffer ${name}_$quarter $::htree_buffer $arm_x $arm_y $input]
        lappend taps {*}[build_htree ${name}_$quarter $part [[$buffer findITerm Y] getNet] $arm_x $arm_y [expr {$levels - 1}]]
        incr quarter
    }
    return $taps
}

# Root, trunk, centre buffer and H-tree of core_clk. The H-tree splits the
# registers alone, and the builder makes the gated trees from their gates'
# outputs. Returns the nets that the builder is to buffer: the leaf taps and
# the gated clocks of registers.
proc build_core_clock {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [clock_net_of_port core_clk]
    set ::macro_gates {}
    set ::register_gates {}
    set gated {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {![is_clock_gate $inst]} continue
        if {[is_macro_gate $inst]} {
            lappend ::macro_gates $inst
        } else {
            lappend ::register_gates $inst
            lappend gated [[[$inst findITerm GCLK] getNet] getName]
        }
    }

    # Every clock gate is sized up: a macro clock pin loads its gate with
    # 25 fF, which the gate of the RTL takes about 190 ps to drive at the
    # slow corner, and a gated register tree is then no deeper than a leaf tree.
    set gate_master [[ord::get_db] findMaster $::gate_cell]
    foreach inst $::register_gates { $inst swapMaster $gate_master }
    set gate_master [[ord::get_db] findMaster $::macro_gate_cell]
    foreach inst $::macro_gates { $inst swapMaster $gate_master }

    set sinks [register_sinks $clock_net]
    lassign [sinks_centre $sinks] centre_x centre_y
    set pin_x [[[$block findBTerm core_clk] getBBox] xMin]
    set core [$block getCoreArea]
    set root [add_clock_buffer clock_root $::root_buffer [expr {max($pin_x, [$core xMin] + $dbu)}] [$core yMin] $clock_net]
    set trunk [[$root findITerm Y] getNet]
    set centre [add_clock_buffer clock_centre $::centre_buffer $centre_x $centre_y $trunk]
    puts "clock: core_clk trunk from ([expr {$pin_x / double($dbu)}], 0) to the sink centre ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}])"

    foreach sink $sinks { [lindex $sink 0] disconnect }
    set taps [build_htree clock_htree $sinks [[$centre findITerm Y] getNet] $centre_x $centre_y $::htree_levels]
    puts "clock: [llength $taps] leaf taps for [llength $sinks] registers; [llength $::register_gates] register clock gates wait"

    # The register gates stay off the clock until the tree stands: on the pin
    # net they would slow its edge and upset the builder's timing.
    foreach inst $::register_gates { [$inst findITerm CLK] disconnect }

    # Macro branch: a root buffer on the trunk at the centre of the macro
    # gates drives an arm buffer at the centre of each group of them
    set macro_sinks {}
    foreach inst $::macro_gates {
        set iterm [$inst findITerm CLK]
        lassign [centre_of $iterm] x y
        lappend macro_sinks [list $iterm $x $y]
        $iterm disconnect
    }
    lassign [sinks_centre $macro_sinks] root_x root_y
    set macro_root [add_clock_buffer clock_macro_root $::macro_root_buffer $root_x $root_y $trunk]
    set root_net [[$macro_root findITerm Y] getNet]
    set groups [list $macro_sinks]
    for {set level 0} {$level < $::macro_arm_levels} {incr level} {
        set groups [concat {*}[lmap group $groups { split_sinks $group [expr {$level % 2 ? "x" : "y"}] }]]
    }
    set arm 0
    foreach group $groups {
        lassign [sinks_centre $group] arm_x arm_y
        set buffer [add_clock_buffer clock_macro_arm_$arm $::macro_arm_buffer $arm_x $arm_y $root_net]
        foreach sink $group { [lindex $sink 0] connect [[$buffer findITerm Y] getNet] }
        incr arm
    }
    puts "clock: [llength $::macro_gates] macro clock gates on $arm arms below clock_macro_root"

    # Trunk rule and layers, also for the macro root's net, which spans the
    # macro rows
    create_ndr -name clock_trunk -width [list M6:M7 $::trunk_width] -spacing {M6:M7 *2}
    foreach net [list $trunk $root_net] {
        assign_ndr -ndr clock_trunk -net [$net getName]
        restrict_net_layers $::trunk_layers [get_nets [$net getName]]
    }
    return [concat $taps $gated]
}

# Root of feed_clk by its pin on the west edge
proc build_feed_clock {} {
    set block [ord::get_db_block]
    set clock_net [clock_net_of_port feed_clk]
    set sinks [register_sinks $clock_net]
    set pin_y [[[$block findBTerm feed_clk] getBBox] yMin]
    set core [$block getCoreArea]
    set root [add_clock_buffer feed_clock_root $::root_buffer [$core xMin] $pin_y $clock_net]
    set output [[$root findITerm Y] getNet]
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
    }
    return [list [$output getName]]
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
    expr {$total / [llength $pins]}
}

# Clock pins of the registers behind a gate
proc gated_register_pins {gate} {
    set pins {}
    foreach pin [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only -flat] {
        if {[get_property $pin is_clock]} { lappend pins $pin }
    }
    return $pins
}

# Gates that wait for the finished tree, with their clock inputs open
proc find_waiting_gates {} {
    set ::macro_gates {}
    set ::register_gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} continue
        if {[is_macro_gate $inst]} {
            lappend ::macro_gates $inst
        } elseif {[[$inst findITerm CLK] getNet] eq "NULL"} {
            lappend ::register_gates $inst
        }
    }
    puts "clock: [llength $::register_gates] register clock gates to join, [llength $::macro_gates] macro clock gates on their branch"
}

# Leaf taps in step: each H-tree buffer above a leaf tree takes the size that
# brings the median arrival of its registers nearest the aim, by default the
# median over all taps.
proc registers_below {net} {
    set pins {}
    set open [list $net]
    while {[llength $open]} {
        set open [lassign $open net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend open [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

proc median_arrival {pins} {
    set arrivals [lsort -real [lmap pin $pins { late_arrival $pin }]]
    lindex $arrivals [expr {[llength $arrivals] / 2}]
}

proc balance_taps {{aim ""}} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^clock_htree(_\\d+){$::htree_levels}\$" [$inst getName]]} continue
        lappend taps $inst [registers_below [[$inst findITerm Y] getNet]]
    }
    if {$aim eq ""} {
        set medians [lsort -real [lmap {inst pins} $taps { median_arrival $pins }]]
        set aim [lindex $medians [expr {[llength $medians] / 2}]]
    }
    size_for_aim $taps $aim
}

# Each buffer takes the size, of branch_buffers, that brings the median
# arrival at its pins nearest the aim.
# Whether an instance, at its place and size, lies wholly in one row and
# overlaps no instance that the legalizer may not move (taps, end caps,
# macros and the other fixed clock buffers). A fixed buffer that grows past
# its row's end or onto a tap cannot be legalized.
proc fits_in_place {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set in_row 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {$x0 >= [$r xMin] && $x1 <= [$r xMax] && $y0 >= [$r yMin] && $y1 <= [$r yMax]} { set in_row 1; break }
    }
    if {!$in_row} { return 0 }
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set o [$other getBBox]
        if {$x0 < [$o xMax] && [$o xMin] < $x1 && $y0 < [$o yMax] && [$o yMin] < $y1} { return 0 }
    }
    return 1
}

proc size_for_aim {buffers_and_pins aim {cells ""}} {
    if {$cells eq ""} { set cells $::branch_buffers }
    foreach {inst pins} $buffers_and_pins {
        set best_cell [[$inst getMaster] getName]
        set best_gap 1e9
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}]
        foreach cell $cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            # A fixed buffer takes only a size that fits where it stands
            if {$fixed && ![fits_in_place $inst]} continue
            estimate_parasitics -placement
            set gap [expr {abs([median_arrival $pins] - $aim)}]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best_cell $cell
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best_cell]
    }
    estimate_parasitics -placement
    foreach {inst pins} $buffers_and_pins {
        puts [format "clock: %s %s, median %.1f ps against %.1f ps" [$inst getName] [[$inst getMaster] getName] [median_arrival $pins] $aim]
    }
}

proc macro_pins_behind {gates} {
    set pins {}
    foreach gate $gates {
        lappend pins {*}[get_pins -of_objects [get_nets -of_objects [get_pins [$gate getName]/GCLK]] -filter "direction == input"]
    }
    return $pins
}

# The register clock gates join the finished tree through a gate centre
# buffer beside the H-tree's centre buffer, on the same trunk, which takes
# the size that brings the gated registers to the direct registers' mean.
# Each macro arm takes the size that brings its macro pins macro_advance
# ahead of that mean. This runs in a fresh session on the saved tree,
# because the estimates of the tree builder's own session come out up to
# 30 ps earlier.
proc join_clock_gates {} {
    set block [ord::get_db_block]
    set mean [mean_arrival [all_registers -clock_pins -clock core_clk]]
    set ::register_mean $mean
    set centre [$block findInst clock_centre]
    lassign [centre_of [$centre findITerm Y]] centre_x centre_y
    set trunk [[$centre findITerm A] getNet]
    set gate_centre [add_clock_buffer clock_gate_centre $::centre_buffer $centre_x $centre_y $trunk]
    set gate_net [[$gate_centre findITerm Y] getNet]
    foreach gate $::register_gates { [$gate findITerm CLK] connect $gate_net }
    detailed_placement
    estimate_parasitics -placement

    set gated_pins {}
    foreach gate $::register_gates { lappend gated_pins {*}[gated_register_pins $gate] }
    size_for_aim [list $gate_centre $gated_pins] $mean
    set arms {}
    foreach inst [$block getInsts] {
        if {![string match clock_macro_arm_* [$inst getName]]} continue
        set gates {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { lappend gates [$iterm getInst] }
        }
        lappend arms $inst [macro_pins_behind $gates]
    }
    size_for_aim $arms [expr {$mean - $::macro_advance}] $::macro_arm_buffers
    puts [format "clock: register mean %.1f ps; %d register clock gates joined, macro pins aimed %.0f ps ahead" $mean \
        [llength $::register_gates] $::macro_advance]
}

# Clock pins of the macros that a clock reaches
proc macro_clock_pins {clock} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins [$inst getName]/*] {
            if {![get_property $pin is_clock]} continue
            set clocks [get_property $pin clocks]
            if {![llength $clocks] || [get_full_name $clocks] ne $clock} continue
            lappend pins $pin
        }
    }
    return $pins
}

# Insertion delay and skew at the slow corner over every register and macro
# clock pin of a clock, and the span of the macro pins alone
proc clock_tree_figures {clock} {
    set arrivals {}
    set macro_arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] { lappend arrivals [late_arrival $pin] }
    foreach pin [macro_clock_pins $clock] { lappend macro_arrivals [late_arrival $pin] }
    foreach arrival [concat $arrivals $macro_arrivals] {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} { error "clock: a clock pin of $clock has no arrival" }
    }
    set all [concat $arrivals $macro_arrivals]
    set latest [tcl::mathfunc::max {*}$all]
    set figures [list $latest [expr {$latest - [tcl::mathfunc::min {*}$all]}]]
    if {[llength $macro_arrivals]} {
        lappend figures [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]
    }
    return $figures
}

proc check_clock_tree {clocks} {
    set faults {}
    foreach clock $clocks {
        lassign [clock_tree_figures $clock] insertion skew macro_earliest macro_latest
        puts [format "clock: %s insertion %.1f ps, skew %.1f ps" $clock $insertion $skew]
        if {$macro_latest ne ""} { puts [format "clock: %s macro pins from %.1f to %.1f ps" $clock $macro_earliest $macro_latest] }
        if {$insertion > $::max_insertion} { lappend faults "$clock insertion delay [format %.1f $insertion] ps is over $::max_insertion ps" }
        if {$skew > $::max_skew} { lappend faults "$clock skew [format %.1f $skew] ps is over $::max_skew ps" }
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "the clock tree misses its limits, see above"
    }
    puts "check: the clock trees meet their insertion and skew limits"
}
