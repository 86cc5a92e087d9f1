# Scan chains of a stitched netlist, traced from each scan_in port to its scan_out

source [file dirname [info script]]/layout_check.tcl
set check scan-chains
set netlist [need_env $check SCAN_NETLIST]
set design [need_env $check DESIGN_NAME]
set max_flops [need_env $check MAX_CHAIN_FLOPS]
set sdc [need_env $check SCAN_SDC]
set table [need_env $check CHAIN_TABLE]
file delete -force $table

# Netlist, as Verilog against the LEF views or as a DEF
if {[string match *.def $netlist]} {
    set block [read_layout $check $netlist]
} else {
    set tech_dir [need_env $check TECH_DIR]
    set platform_dir [need_env $check PLATFORM_DIR]
    read_lef $tech_dir/asap7_tech_7m.lef
    foreach vt {L SL R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    need_file $check $netlist
    read_verilog $netlist
    link_design $design
    set block [ord::get_db_block]
}

# Feed chains take the lowest indices, as many as the constraints say.
need_file $check $sdc
set channel [open $sdc r]
set sdc_text [read $channel]
close $channel
if {![regexp {(?n)^\s*set\s+feed_chains\s+(\d+)\s*$} $sdc_text -> feed_chains]} {
    fail $check "$sdc does not set feed_chains"
}

# Cell kinds
proc is_scan_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}
proc inversion_of {master} {
    set name [$master getName]
    if {[regexp {^(INV|CKINV)} $name]} { return 1 }
    if {[regexp {^(BUF|HB)} $name]} { return 0 }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates,
# kept for each net because clock nets are large
set root_of_net [dict create]
proc clock_root {iterm {depth 0}} {
    global root_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "(open)" }
    if {[dict exists $root_of_net $net]} { return [dict get $root_of_net $net] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set root "(undriven)"
    } elseif {[string match *dbBTerm* $driver]} {
        set root [$driver getName]
    } elseif {$depth > 100} {
        set root "(too deep)"
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set root [clock_root [$inst findITerm CLK] [expr {$depth + 1}]]
        } elseif {[inversion_of $master] ne ""} {
            set root [clock_root [$inst findITerm A] [expr {$depth + 1}]]
        } else {
            set root "(logic [$inst getName])"
        }
    }
    dict set root_of_net $net $root
    return $root
}

# What drives a data pin, through buffers and inverters: a port, a flop or logic
proc data_source {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {open} }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return {open} }
        if {[string match *dbBTerm* $driver]} { return [list port [$driver getName]] }
        set inst [$driver getInst]
        if {[is_scan_flop [$inst getMaster]]} { return [list flop $inst] }
        if {[inversion_of [$inst getMaster]] eq ""} { return [list logic $inst] }
        set iterm [$inst findITerm A]
    }
    return {open}
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the number of inversions on the way
proc chain_successors {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[inversion_of $master] ne "" && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [inversion_of $master]}]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $index $inversions]
            }
        }
    }
    return $found
}

# Every flop of the netlist and its clock
set clock_of [dict create]
set not_scan {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
        dict set clock_of $inst [clock_root [$inst findITerm CLK]]
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
        lappend not_scan [$inst getName]
    }
}

proc is_first_stage {inst} {
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "port" && $source in {core_rst_n feed_rst_n}} { return 1 }
    if {$kind eq "flop" && [dict get $::clock_of $source] ne [dict get $::clock_of $inst]} { return 1 }
    return 0
}

# Trace each chain
set faults {}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { fail $check "$netlist has no scan_in port" }
if {[$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    fail $check "the scan_out ports do not match the $chain_count scan_in ports"
}
set on_chain [dict create]
set rows {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set inversions 0
    set end ""
    set clocks {}
    while {$net ne "NULL"} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            set end "breaks after [llength $flops] flops, where [llength $next] scan inputs or outputs follow"
            break
        }
        lassign [lindex $next 0] kind target step
        incr inversions $step
        if {$kind eq "port"} {
            if {$target != $index} { set end "reaches scan_out\[$target\]" }
            break
        }
        if {[dict exists $on_chain $target]} {
            set end "meets [$target getName] a second time"
            break
        }
        dict set on_chain $target $index
        lappend flops $target
        incr inversions
        if {[dict get $clock_of $target] ni $clocks} { lappend clocks [dict get $clock_of $target] }
        set net [[$target findITerm QN] getNet]
    }
    if {$net eq "NULL"} { set end "stops at an open scan output" }

    set length [llength $flops]
    set clock [join $clocks ,]
    if {$end ne ""} { lappend faults "chain $index $end" }
    if {$length > $max_flops} { lappend faults "chain $index holds $length flops" }
    if {$length == 0} { lappend faults "chain $index holds no flop" }
    if {[llength $clocks] > 1} { lappend faults "chain $index mixes the clocks $clock" }
    set expected [expr {$index < $feed_chains ? "feed_clk" : "core_clk"}]
    if {$length && $clock ne $expected} { lappend faults "chain $index is on $clock, not $expected" }
    set last_stage 0
    if {$length && [is_first_stage [lindex $flops end]]} {
        set last_stage 1
        lappend faults "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    set first [expr {$length ? [[lindex $flops 0] getName] : "-"}]
    set last [expr {$length ? [[lindex $flops end] getName] : "-"}]
    lappend rows [list $index $clock $length [expr {$inversions % 2}] $first $last]
}

# Full scan: every scan flop on a chain, and no flop without scan
set unchained [expr {[dict size $clock_of] - [dict size $on_chain]}]
if {$unchained} { lappend faults "$unchained scan flops are on no chain" }
if {[llength $not_scan]} { lappend faults "[llength $not_scan] flops have no scan input, such as [lindex $not_scan 0]" }

# Table for the shift simulation, then the report
set channel [open $table w]
puts $channel "# chain clock flops inverted first last"
foreach row $rows { puts $channel [join $row "\t"] }
close $channel

puts "netlist  $netlist"
puts [format "%-5s %-9s %5s %8s  %s" chain clock flops inverted "first .. last"]
foreach row $rows {
    lassign $row index clock length inverted first last
    puts [format "%-5d %-9s %5d %8s  %s .. %s" $index $clock $length [expr {$inverted ? "yes" : "no"}] $first $last]
}
set first_stages [llength [lsearch -all -inline [lmap flop [dict keys $clock_of] { is_first_stage $flop }] 1]]
puts "scan flops [dict size $clock_of], on chains [dict size $on_chain], synchronizer first stages $first_stages, feed chains $feed_chains of $chain_count"

if {[llength $faults]} {
    puts [join $faults "\n"]
    fail $check "[llength $faults] faults, see above"
}
set longest [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
puts "PASS $check: $chain_count chains, longest $longest flops (limit $max_flops), one clock each, no chain ends on a synchronizer's first stage"
