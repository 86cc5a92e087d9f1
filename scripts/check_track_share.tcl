# Share of the M6 and M7 tracks that the power grid leaves to signals

source [file dirname [info script]]/layout_check.tcl
set check track-share
set def [need_env $check LAYOUT_DEF]
set minimum [need_env $check SIGNAL_TRACK_MIN_PCT]
set block [read_layout $check $def]
set die [$block getDieArea]

# Merged length of a list of {low high} intervals
proc covered_length {intervals} {
    set total 0
    set reach ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$reach eq "" || $low > $reach} {
            incr total [expr {$high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            incr total [expr {$high - $reach}]
            set reach $high
        }
    }
    return $total
}

set failed {}
puts "layout  $def"
puts "layer  tracks  pitch  supply wires  taken by the grid  left to signals"
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { fail $check "the technology has no $layer_name" }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { fail $check "the layout has no tracks on $layer_name" }
    set minimum_width [$layer getMinWidth]

    # Tracks run along the preferred direction.
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set along_low [$die xMin]
        set along_high [$die xMax]
    } else {
        set tracks [$grid getGridX]
        set along_low [$die yMin]
        set along_high [$die yMax]
    }
    if {[llength $tracks] < 2} { fail $check "$layer_name has [llength $tracks] tracks" }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

    # Stretches taken on each track
    # A track is taken where a minimum-width wire on it would break the
    # width-dependent spacing to a supply wire. Grid vias are left out,
    # because their metal lies inside the straps that they join.
    array unset taken
    set wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                incr wires
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set across [list [$box yMin] [$box yMax]]
                    set along [list [$box xMin] [$box xMax]]
                    set width [expr {[$box yMax] - [$box yMin]}]
                    set length [expr {[$box xMax] - [$box xMin]}]
                } else {
                    set across [list [$box xMin] [$box xMax]]
                    set along [list [$box yMin] [$box yMax]]
                    set width [expr {[$box xMax] - [$box xMin]}]
                    set length [expr {[$box yMax] - [$box yMin]}]
                }
                set keep_out [expr {[$layer getSpacing [expr {min($width, $length)}] [expr {max($width, $length)}]] + $minimum_width / 2.0}]
                set low [expr {[lindex $across 0] - $keep_out}]
                set high [expr {[lindex $across 1] + $keep_out}]
                set spacing [$layer getSpacing]
                set stretch [list [expr {max($along_low, [lindex $along 0] - $spacing)}] [expr {min($along_high, [lindex $along 1] + $spacing)}]]
                foreach track $tracks {
                    if {$track > $low && $track < $high} { lappend taken($track) $stretch }
                }
            }
        }
    }
    if {$wires == 0} { fail $check "the layout has no supply wire on $layer_name" }

    set total [expr {double([llength $tracks]) * ($along_high - $along_low)}]
    set lost 0
    foreach track [array names taken] { incr lost [covered_length $taken($track)] }
    set share [expr {100.0 * (1.0 - $lost / $total)}]
    puts [format "%-6s %6d  %5.3f  %12d  %16.2f %%  %14.2f %%" $layer_name [llength $tracks] \
        [expr {double($pitch) / [$block getDbUnitsPerMicron]}] $wires [expr {100.0 - $share}] $share]
    if {$share < $minimum} { lappend failed [format "%s leaves %.2f %% of its tracks to signals" $layer_name $share] }
    lappend shares [format "%s %.2f %%" $layer_name $share]
}

if {[llength $failed]} { fail $check "[join $failed {, }], under $minimum %" }
puts "PASS $check: [join $shares {, }] of the tracks left to signals (at least $minimum %)"
