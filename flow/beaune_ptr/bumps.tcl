# Chip bumps over beaune_ptr and the M7 straps that pass under them
# Needs the outline and grid settings of setup.tcl. Coordinates are in um
# from the die's lower-left corner, which the chip aligns to its bump grid.

proc bump_offset {net} {
    if {$net eq "VDD"} { return $::vdd_bump_offset }
    return $::vss_bump_offset
}

# Centres of the bumps of a net whose pad lies wholly over the die
proc bump_centres {net} {
    set die_width [expr {$::core_width + 2 * $::core_margin}]
    set die_height [expr {$::core_height + 2 * $::core_margin}]
    set half [expr {$::bump_pad / 2}]
    set centres {}
    for {set x [bump_offset $net]} {$x + $half <= $die_width} {set x [expr {$x + $::bump_pitch}]} {
        for {set y [bump_offset $net]} {$y + $half <= $die_height} {set y [expr {$y + $::bump_pitch}]} {
            lappend centres [list $x $y]
        }
    }
    return $centres
}

# Centres of the M7 straps of a net: a group under each bump column, on the
# M7 track grid, and inside the core
proc m7_strap_centres {net} {
    set track_pitch 0.064
    set track_offset 0.016
    set half_width [expr {$::m7_width / 2}]
    set die_width [expr {$::core_width + 2 * $::core_margin}]
    set straps {}
    for {set column [bump_offset $net]} {$column < $die_width} {set column [expr {$column + $::bump_pitch}]} {
        for {set k 0} {$k < $::m7_straps_per_bump} {incr k} {
            set x [expr {$column + ($k - ($::m7_straps_per_bump - 1) / 2.0) * $::m7_strap_step}]
            set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
            if {$x - $half_width < $::core_margin || $x + $half_width > $::core_margin + $::core_width} continue
            lappend straps [format %.3f $x]
        }
    }
    return $straps
}
