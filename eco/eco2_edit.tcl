# Release 1.5 edit: both token write enables take data_order in place of accept

source flow/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# The OR input that takes data_order. A1 and A2 of OA211 are like pins, so
# A2 is the other choice if the path through A1 misses.
set order_pin A1

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no cell $name in the database" }
    return $inst
}

# The one cell that drives a net
proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { error "eco2: net [$net getName] has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# data_order at its true polarity: the inverter on the register's QN
set order_register [find_cell {u_order_path.u_risk.data_order$_DFF_P_}]
set order_qn [[$order_register findITerm QN] getNet]
set inverters {}
foreach iterm [$order_qn getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"
        && [string match INV* [master_of [$iterm getInst]]]} {
        lappend inverters [$iterm getInst]
    }
}
if {[llength $inverters] != 1} { error "eco2: [llength $inverters] inverters on data_order's QN" }
set order_inverter [lindex $inverters 0]
set order_net [[$order_inverter findITerm Y] getNet]
puts "eco2: data_order is net [$order_net getName], driven by [$order_inverter getName] ([master_of $order_inverter])"

# Gates in front of the bank write enables
set gates {}
set accept_nets {}
foreach bank {0 1} {
    set register [find_cell "u_order_path.u_risk.update_token_write\\\[$bank\\\]\$_DFF_P_"]
    set gate [[driver_of [[$register findITerm D] getNet]] getInst]
    if {![string match OA211x* [master_of $gate]]} {
        error "eco2: bank $bank write enable is driven by [$gate getName] ([master_of $gate]), not an OA211"
    }
    lappend gates $gate
    lappend accept_nets [[$gate findITerm $order_pin] getNet]
    puts "eco2: bank $bank write enable [$register getName] takes [$gate getName] ([master_of $gate])"
}
if {[lindex $gates 0] eq [lindex $gates 1]} { error "eco2: both banks share one gate" }
if {[lindex $accept_nets 0] ne [lindex $accept_nets 1]} { error "eco2: the two gates take different nets on $order_pin" }
set accept_net [lindex $accept_nets 0]
if {$accept_net eq $order_net} { error "eco2: $order_pin already takes data_order" }
foreach gate $gates {
    foreach pin {A1 A2} {
        if {[[$gate findITerm $pin] getNet] eq $order_net} { error "eco2: [$gate getName] already takes data_order on $pin" }
    }
}

# Reconnect
# Every cell of release 1.2 is dont_touch; each gate is freed for its edit alone.
set changes [open $results/eco2_changes.tsv w]
puts $changes "cell\tmaster\tpin\told_net\tnew_net"
foreach gate $gates {
    set iterm [$gate findITerm $order_pin]
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $iterm disconnect
    $iterm connect $order_net
    $gate setDoNotTouch $held
    puts $changes "[$gate getName]\t[master_of $gate]\t$order_pin\t[$accept_net getName]\t[$order_net getName]"
}
close $changes

# The changed nets lose their wires and are routed again
set routed [open $results/eco2_nets.txt w]
foreach net [list $accept_net $order_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $routed [$net getName]
    puts "eco2: [$net getName] now has [llength [$net getITerms]] pins"
}
close $routed

save_stage 5_1_edit
write_def $results/5_1_edit.def
