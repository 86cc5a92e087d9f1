# Hold buffers of each stage's layout, by the pin that their chain ends on
# Usage: LAYOUT_DEF=STAGE.def TECH_DIR=... PLATFORM_DIR=... openroad -exit scripts/hold_buffers.tcl
# A hold buffer is an instance whose name starts with "hold", as timing
# repair names them. Each one is followed through any hold buffers behind it
# to the pins that the chain ends on, and counted once under the first kind
# of those pins below.

source [file dirname [info script]]/layout_check.tcl
set check hold-buffers

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

# Sink pins at the end of a hold buffer's chain
proc chain_ends {inst} {
    set ends {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[is_hold_buffer $load_inst]} {
                    lappend todo $load_inst
                } else {
                    lappend ends $load
                }
            }
            foreach bterm [$net getBTerms] { lappend ends $bterm }
        }
    }
    return $ends
}

proc end_kind {end} {
    if {[string match *dbBTerm* $end]} { return "output port" }
    set master [[$end getInst] getMaster]
    set pin [[$end getMTerm] getName]
    if {[$master isBlock]} { return "macro input" }
    if {[string match SDFH* [$master getName]]} {
        if {$pin eq "SI"} { return "scan input" }
        return "flop data"
    }
    if {[string match ICG* [$master getName]]} { return "clock gate enable" }
    return "other cell"
}

set kinds {"macro input" "flop data" "scan input" "clock gate enable" "output port" "other cell"}
set def [need_env $check LAYOUT_DEF]
set block [read_layout $check $def]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
foreach kind $kinds { dict set counts $kind 0 }
set total 0
set area 0.0
set near_macro 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set ends [chain_ends $inst]
    if {![llength $ends]} { fail $check "[$inst getName] in $def drives nothing" }
    set found [lsort -unique [lmap end $ends { end_kind $end }]]
    foreach kind $kinds {
        if {$kind in $found} {
            dict incr counts $kind
            break
        }
    }
    # Within 10 um of a macro's outline
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    foreach box $macro_boxes {
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {$dx <= 10 * $dbu && $dy <= 10 * $dbu} {
            incr near_macro
            break
        }
    }
}
set placed 0
foreach inst [$block getInsts] {
    if {![is_physical_only [$inst getMaster]]} { incr placed }
}
puts [format "%s: %d hold buffers, %.1f um2, %.1f %% of %d placed instances, %d within 10 um of a macro" \
    [file tail $def] $total $area [expr {100.0 * $total / $placed}] $placed $near_macro]
foreach kind $kinds {
    puts [format "    %-18s %6d" $kind [dict get $counts $kind]]
}
