# The block's abstract as a chip reads it: outline, pin edges and layers, supply pins, obstructions

source [file dirname [info script]]/layout_check.tcl
source flow/beaune_ptr/setup.tcl
set check views-abstract
set views [need_env $check VIEWS]
set tech_dir [need_env $check TECH_DIR]
set def [need_env $check LAYOUT_DEF]
set sources [need_env $check POWER_SOURCES]
set abstract $views/$design.lef
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS views-abstract $name: $detail"
    } else {
        puts "FAIL views-abstract $name: $detail"
        incr ::failures
    }
}

proc read_text {file} {
    need_file $::check $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

need_file $check $tech_dir/asap7_tech_7m.lef
read_lef $tech_dir/asap7_tech_7m.lef
need_file $check $abstract
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail $check "$abstract has no macro $design" }
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Outline
# The die of the layout, from its DEF header, and of the outline settings
need_file $check $def
set channel [open $def r]
set header ""
while {[gets $channel line] >= 0 && ![string match DIEAREA* $line]} { append header $line \n }
append header $line
close $channel
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1] ||
    ![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_dbu]} {
    fail $check "no DIEAREA or UNITS in $def"
}
set die_width [expr {($x1 - $x0) / double($def_dbu)}]
set die_height [expr {($y1 - $y0) / double($def_dbu)}]
set planned_width [expr {$core_width + 2 * $core_margin}]
set planned_height [expr {$core_height + 2 * $core_margin}]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set same [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005 &&
                abs($width - $planned_width) < 0.0005 && abs($height - $planned_height) < 0.0005}]
result outline [expr {$same && [$master getType] eq "BLOCK"}] \
    [format "class %s, %.3f x %.3f um (die %.3f x %.3f um, outline settings %.3f x %.3f um)" \
        [$master getType] $width $height $die_width $die_height $planned_width $planned_height]

# Signal pins
# Edges as the floorplan places the port groups: orders, records, resets,
# test ports, core scan chains and the clock on the south edge, market data
# and the feed chains on the west, egress on the north. Pins on the south
# and north edges are on the vertical pin layer, those on the west on the
# horizontal one.
if {![regexp {set feed_chains (\d+)} [read_text $sdc_file] -> feed_chains]} { fail $check "no feed_chains in $sdc_file" }
proc wanted_edge {name} {
    if {[regexp {^(ord_|ack_|tx_|md_)} $name -> prefix]} {
        return [dict get {ord_ bottom ack_ bottom tx_ top md_ left} $prefix]
    }
    if {$name in {core_clk core_rst_n test_mode scan_en}} { return bottom }
    if {$name in {feed_clk feed_rst_n}} { return left }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind index]} {
        return [expr {$index < $::feed_chains ? "left" : "bottom"}]
    }
    return ""
}
set edge_layer [dict create bottom $pin_layer_vertical top $pin_layer_vertical left $pin_layer_horizontal right $pin_layer_horizontal]
set pin_faults {}
set size_faults {}
set signal_count 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr signal_count
    set name [$term getName]
    set edge [wanted_edge $name]
    if {$edge eq ""} {
        lappend pin_faults "$name has no edge in the floorplan"
        continue
    }
    set layer [dict get $edge_layer $edge]
    set touching 0
    set shapes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            set box_layer [$box getTechLayer]
            set layer_name [expr {$box_layer eq "NULL" ? "none" : [$box_layer getName]}]
            if {$layer_name ne $layer} {
                lappend pin_faults "$name has a shape on $layer_name (want $layer)"
                continue
            }
            set short_side [expr {min([$box getDX], [$box getDY])}]
            if {$short_side < [$box_layer getWidth] || [$box getDX] * [$box getDY] < [$box_layer getArea] * $dbu * $dbu * 0.999} {
                lappend size_faults "$name [um [$box getDX]] x [um [$box getDY]] um"
            }
            switch $edge {
                bottom { set touching [expr {$touching || [$box yMin] == 0}] }
                top { set touching [expr {$touching || [$box yMax] == [$master getHeight]}] }
                left { set touching [expr {$touching || [$box xMin] == 0}] }
                right { set touching [expr {$touching || [$box xMax] == [$master getWidth]}] }
            }
        }
    }
    if {!$shapes} { lappend pin_faults "$name has no shape" }
    if {$shapes && !$touching} { lappend pin_faults "$name is off the $edge edge" }
}
result signal_pins [expr {![llength $pin_faults] && $signal_count > 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, such as [lrange $pin_faults 0 2]" : \
        "$signal_count pins, each on its floorplan edge, $pin_layer_vertical on the south and north, $pin_layer_horizontal on the west"}]
result pin_shapes [expr {![llength $size_faults]}] \
    [expr {[llength $size_faults] ? "[llength $size_faults] shapes under their layer's width or area, such as [lrange $size_faults 0 2]" : \
        "every pin shape has at least its layer's width and area"}]

# Supply pins
# Every feed point of sign-off's power sources lies on a pin shape of its
# net, and supply pins are on M7 alone.
set points [dict create]
set net ""
foreach line [split [read_text $sources] \n] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} continue
    if {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} {
        if {$net eq ""} { fail $check "a feed point before any net in $sources: $line" }
        dict lappend points $net [list $layer $x $y]
    }
}
if {![dict size $points]} { fail $check "no feed points in $sources" }
set supply_faults {}
set supply_boxes {}
set fed 0
dict for {net feeds} $points {
    set term [$master findMTerm $net]
    if {$term eq "NULL"} {
        lappend supply_faults "no pin $net"
        continue
    }
    if {[$term getSigType] ni {POWER GROUND}} { lappend supply_faults "$net is of use [$term getSigType]" }
    set boxes {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer_name [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
            if {$layer_name ne "M7"} { lappend supply_faults "$net has a shape on $layer_name" }
            lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend supply_boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach feed $feeds {
        lassign $feed layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set covered 0
        foreach box $boxes {
            lassign $box box_layer left bottom right top
            if {$box_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set covered 1; break }
        }
        if {$covered} { incr fed } else { lappend supply_faults "$net feed point at ($feed) is on no pin shape" }
    }
}
set supply_count [llength [lmap term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} continue; set term }]]
if {$supply_count != [dict size $points]} { lappend supply_faults "$supply_count supply pins for [dict size $points] nets with feed points" }
result supply_pins [expr {![llength $supply_faults]}] \
    [expr {[llength $supply_faults] ? "[llength $supply_faults] faults, such as [lrange $supply_faults 0 2]" : \
        "[join [dict keys $points] { and }] on M7, all $fed feed points of $sources on their own net's pin"}]

# Obstructions
set obstruction_layers {}
set outside 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    lappend obstruction_layers [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} { incr outside }
}
set obstruction_layers [lsort -unique $obstruction_layers]

# Supply pins left open
# The chip lands its bump vias on the M7 straps, so no obstruction may cover
# any part of a supply pin shape.
set covered_pins 0
foreach pin $supply_boxes {
    lassign $pin pin_layer pin_left pin_bottom pin_right pin_top
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $pin_layer} continue
        if {[$box xMin] < $pin_right && $pin_left < [$box xMax] && [$box yMin] < $pin_top && $pin_bottom < [$box yMax]} {
            incr covered_pins
            break
        }
    }
}
result supply_access [expr {[llength $supply_boxes] && !$covered_pins}] \
    [expr {$covered_pins ? "$covered_pins of [llength $supply_boxes] supply pin shapes lie under an obstruction" : \
        "no obstruction covers any of the [llength $supply_boxes] supply pin shapes"}]

set allowed {M1 M2 M3 M4 M5 M6 M7}
set stray [lmap layer $obstruction_layers { if {$layer in $allowed} continue; set layer }]
result obstructions [expr {![llength $stray] && !$outside && [llength $obstruction_layers]}] \
    [expr {[llength $stray] || $outside ? "on [join $stray {, }] besides M1 to M7, $outside outside the outline" : \
        "on [join $obstruction_layers {, }] only, inside the outline"}]

# Removed layers
# By name anywhere in the file, since the seven-layer technology drops a
# shape on such a layer with a warning only.
set named {}
foreach layer {M8 M9 V7 V8} {
    if {[regexp "\\m$layer\\M" [read_text $abstract]]} { lappend named $layer }
}
result removed_layers [expr {![llength $named]}] \
    [expr {[llength $named] ? "the abstract names [join $named {, }]" : "no M8, M9, V7 or V8 in the abstract"}]

puts "check_views_abstract: $failures failed"
if {$failures} { exit 1 }
