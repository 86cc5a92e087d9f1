# Closest clock wire to each changed net, layer by layer, and the closest
# wire of a net with a non-default rule against that rule's spacing. A
# report for the run record; it judges nothing.
# Environment: RESULTS, PLATFORM_DIR, TECH_DIR, SPACING_REPORT.

source flow/setup.tcl
load_stage 6_final
set block [ord::get_db_block]

# Wire shapes of a net by layer: {layer {x1 y1 x2 y2} ...}
proc net_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $boxes }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} continue
        set box [$shape getBox]
        lappend boxes [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Spacing of a net's non-default rule on a layer, 0 without one
proc rule_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 0 }
    set layer_rule [$rule getLayerRule [[[ord::get_db] getTech] findLayer $layer]]
    if {$layer_rule eq "NULL"} { return 0 }
    return [$layer_rule getSpacing]
}

set clock_boxes {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
    if {!$clock && !$ruled} continue
    foreach {layer box} [net_boxes $net] { lappend clock_boxes $layer $box $net }
}

set report [open $::env(SPACING_REPORT) w]
puts $report "net layer closest_clock_um clock_net closest_ruled_um rule_spacing_um ruled_net"
set names [open $results/eco2_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
    set closest [dict create]
    set closest_ruled [dict create]
    foreach {layer box} [net_boxes [$block findNet $name]] {
        lassign $box ax1 ay1 ax2 ay2
        foreach {clock_layer clock_box clock_net} $clock_boxes {
            if {$clock_layer ne $layer} continue
            lassign $clock_box bx1 by1 bx2 by2
            set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
            set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
            set gap [expr {hypot($dx, $dy)}]
            if {![dict exists $closest $layer] || $gap < [lindex [dict get $closest $layer] 0]} {
                dict set closest $layer [list $gap [$clock_net getName]]
            }
            set spacing [rule_spacing $clock_net $layer]
            if {$spacing > 0 && (![dict exists $closest_ruled $layer] || $gap - $spacing < [lindex [dict get $closest_ruled $layer] 2])} {
                dict set closest_ruled $layer [list $gap $spacing [expr {$gap - $spacing}] [$clock_net getName]]
            }
        }
    }
    dict for {layer entry} $closest {
        lassign $entry gap clock_net
        set ruled "- - -"
        if {[dict exists $closest_ruled $layer]} {
            lassign [dict get $closest_ruled $layer] ruled_gap spacing - ruled_net
            set ruled [format "%.3f %.3f %s" [expr {$ruled_gap / 1000.0}] [expr {$spacing / 1000.0}] $ruled_net]
        }
        puts $report [format "%s %s %.3f %s %s" $name $layer [expr {$gap / 1000.0}] $clock_net $ruled]
    }
}
close $names
close $report
