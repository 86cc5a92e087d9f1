# Placed instance count and utilization of a layout

source [file dirname [info script]]/layout_check.tcl
set check instances
set def [need_env $check LAYOUT_DEF]
set ceiling [need_env $check INSTANCE_CEILING]
set planned [need_env $check INSTANCE_PLAN]
set block [read_layout $check $def]
set dbu [$block getDbUnitsPerMicron]

# Count by kind
set count [dict create cells 0 macros 0 physical 0 unplaced 0]
set area [dict create cells 0.0 macros 0.0 physical 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} {
        set kind physical
    } elseif {[$master isBlock]} {
        set kind macros
    } elseif {[$master isCore]} {
        set kind cells
    } else {
        fail $check "[$inst getName] is of class [$master getType], which the count does not know"
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$kind ne "physical" && [$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} { dict incr count unplaced }
}
set placed [expr {[dict get $count cells] + [dict get $count macros]}]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { fail $check "the core area is empty" }
set utilization [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]
set with_taps [expr {100.0 * ([dict get $area cells] + [dict get $area macros] + [dict get $area physical]) / $core_area}]

puts "layout                  $def"
puts [format "standard cells          %7d  %10.1f um2" [dict get $count cells] [dict get $area cells]]
puts [format "macros                  %7d  %10.1f um2" [dict get $count macros] [dict get $area macros]]
puts [format "fill, decap, tap (out)  %7d  %10.1f um2" [dict get $count physical] [dict get $area physical]]
puts [format "placed instances        %7d  (%.2f of the planned %d, ceiling %d)" $placed [expr {double($placed) / $planned}] $planned $ceiling]
puts [format "core area               %10.1f um2" $core_area]
puts [format "utilization             %6.2f %%  (cells and macros over the core; %.2f %% with tap, fill and decap)" $utilization $with_taps]

# Verdict
if {[dict get $count unplaced]} { fail $check "[dict get $count unplaced] instances are not placed" }
if {[dict get $count macros] == 0} { fail $check "no macro found" }
if {$placed > $ceiling} { fail $check "$placed placed instances, over the ceiling of $ceiling" }
puts [format "PASS %s: %d placed instances (ceiling %d), utilization %.2f %%" $check $placed $ceiling $utilization]
