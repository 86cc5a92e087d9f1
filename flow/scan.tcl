# Scan procedures shared by the stitch after placement and the re-stitch in
# clock-tree order: drivers, clock ports, data sources and synchronizer pairs

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc is_buffer_or_inverter {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_buffer_or_inverter $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Source behind a data pin through buffers and inverters: a port, a flop or logic
proc data_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return {} }
        if {[string match *dbBTerm* $driver]} { return [list port [$driver getName]] }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        if {![is_buffer_or_inverter $inst]} { return [list logic $inst] }
        set iterm [$inst findITerm A]
    }
    return {}
}

# Flops reached from an output net through buffers and inverters
proc flops_fed_by {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {[is_buffer_or_inverter $inst]} {
            lappend found {*}[flops_fed_by [[$inst findITerm Y] getNet]]
        } else {
            lappend found logic
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}


# Synchronizers of a dict of scan flops and their clock ports. A first stage
# samples a reset pin or a flop of the other clock. It is always followed in
# its chain by its own second stage, so its output feeds nothing but that
# flop, and it never ends a chain. Returns a dict from each first stage to its
# second stage.
proc synchronizer_pairs {domain} {
    set second_stage [dict create]
    dict for {inst clock} $domain {
        lassign [data_source [$inst findITerm D]] kind source
        set first 0
        if {$kind eq "port" && $source in {core_rst_n feed_rst_n}} { set first 1 }
        if {$kind eq "flop" && [dict get $domain $source] ne $clock} { set first 1 }
        if {!$first} continue
        set fed [flops_fed_by [[$inst findITerm QN] getNet]]
        if {[llength $fed] != 1 || [lindex $fed 0] eq "logic" || [dict get $domain [lindex $fed 0]] ne $clock} {
            error "scan: synchronizer stage [$inst getName] does not feed exactly one flop of its clock"
        }
        dict set second_stage $inst [lindex $fed 0]
    }
    return $second_stage
}
