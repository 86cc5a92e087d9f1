# Checks that stop a layout step

# Constraints that match nothing
# Each object query that the constraint file makes at its top level must find
# something. Queries from inside procedures (the port budget procedures) may
# come back empty.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {[info level] == 1 && [llength $found] == 0} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query ""
        rename ::unchecked_$query ::$query
    }
    if {$failed} { error "read_sdc $file: $message" }
}

# Unconstrained endpoints
# Before stitching, the open scan inputs of the flops can be left out by
# passing their pin pattern.
proc check_constrained {{unstitched ""}} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set lines [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$}]
    if {$unstitched ne ""} {
        set open [lsearch -all -inline -glob $lines "  $unstitched"]
        set lines [lsearch -all -inline -not -glob $lines "  $unstitched"]
        set header [lsearch -all -inline -regexp $lines {^Warning: There are \d+ unconstrained endpoints\.$}]
        if {[llength $lines] == 1 && [llength $header] == 1} {
            regexp {(\d+)} [lindex $header 0] -> count
            if {$count == [llength $open]} { set lines {} }
        }
        puts "check: [llength $open] open scan inputs left for stitching"
    }
    if {[llength $lines]} {
        puts [join $lines "\n"]
        error "unconstrained endpoints found, see above"
    }
    puts "check: every endpoint is constrained"
}

# Macro legality
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is [$inst getPlacementStatus], not fixed" }
        if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name has orientation [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { lappend faults "the design has no macro" }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "illegal macros, see above"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros are legal"
}

# Supply connections
proc check_supplies {{stage ""}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "[llength $faults] supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "check: every supply pin is connected and the grid is whole"
}

# Timing summary of a stage: slack of each clock and the worst paths
proc report_timing_summary {prefix} {
    set report [open $prefix.timing.rpt w]
    foreach clock {core_clk feed_clk} {
        puts $report "clock $clock"
        with_output_to_variable text { report_checks -path_delay max -path_group $clock -format end -group_path_count 10 }
        puts $report $text
    }
    with_output_to_variable text { report_wns }
    puts $report $text
    with_output_to_variable text { report_tns }
    puts $report $text
    with_output_to_variable text { report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 1 }
    puts $report $text
    close $report
    report_wns
    report_tns
}

# Buffers and inverters of the scan enable and test mode trees, which case
# analysis holds constant in both modes
proc constant_tree_buffers {} {
    set found {}
    foreach port {scan_en test_mode} {
        set open [list [[[ord::get_db_block] findBTerm $port] getNet]]
        while {[llength $open]} {
            set open [lassign $open net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                lappend found $inst
                lappend open [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
