# Functional ECO on the routed layout of release 1.1: the copied cones and
# new registers go into the database, dead logic is swept, the new cells are
# placed in free sites with every other cell held, the new flops join the
# scan chains, and the changed nets are routed again.

source flow/setup.tcl
source flow/corners.tcl
source flow/$design/clock.tcl
source flow/scan.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Cells of the start, with their masters and places
set start_cells [dict create]
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        lappend start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# Edits
set new_cells {}
set new_registers {}
set freed_nets {}
set touched_nets [dict create]

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# The database net of a reference from the patch: a new net, an output pin
# of a register or macro, or an input port behind its port buffer
proc net_of {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        cell {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "eco1_[regsub -all {[^A-Za-z0-9_]} $name$pin _]"]
                $iterm connect $net
            }
            touch $net
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            if {[llength [$net getITerms]] == 1} {
                set iterm [lindex [$net getITerms] 0]
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            touch $net
            return $net
        }
        const {
            set master [[ord::get_db] findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set inst [odb::dbInst_create $::block $master "eco1_tie_[llength $::new_cells]"]
            set net [new_net "eco1_tie_net_[llength $::new_cells]"]
            [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
            lappend ::new_cells $inst
            return $net
        }
        default {
            error "eco: reference $reference is not understood"
        }
    }
}

proc eco_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [net_of $reference]
    }
    lappend ::new_cells $inst
}

# A new register takes its sibling's scan master, clock and scan enable, and
# joins the chain just ahead of the sibling
proc eco_register {name master_name sibling_name connections} {
    set sibling [$::block findInst $sibling_name]
    if {$sibling eq "NULL"} { error "eco: no sibling $sibling_name for $name" }
    # The database keeps a register's brackets escaped, as its netlist reader
    # does, so that the DEF and the netlist write the name as they write the
    # release's registers.
    set inst [odb::dbInst_create $::block [$sibling getMaster] [string map {[ \\[ ] \\]} $name]]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [net_of $reference]
    }
    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set scan_net [[$sibling findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_net
    touch $scan_net
    set output [[$inst findITerm QN] getNet]
    [$sibling findITerm SI] disconnect
    [$sibling findITerm SI] connect $output
    lappend ::new_cells $inst
    lappend ::new_registers $inst
}

# An endpoint of the release moves onto the copied logic
proc eco_endpoint {kind name pin reference} {
    set net [net_of $reference]
    if {$kind eq "port"} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { error "eco: no output port $name" }
        set old [$bterm getNet]
        touch $old
        lappend ::freed_nets $old
        $bterm disconnect
        $bterm connect $net
        return
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no endpoint $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        lappend ::freed_nets $old
        $iterm disconnect
    }
    $iterm connect $net
}

source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# Dead logic
# Starting from the nets that endpoints left, a driver whose outputs reach
# no pin and no port any more is removed, and so on back through its
# inputs. Registers, macros, clock gates and physical cells stay.
proc is_dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

set removed {}
set work $freed_nets
while {[llength $work]} {
    set work [lassign $work net]
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {![dict exists $start_cells [$inst getName]] || ![is_dead $inst]} continue
        set inputs {}
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
            touch $pin_net
            if {![$pin isOutputSignal]} { lappend inputs $pin_net }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        lappend work {*}$inputs
        break
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells of the release swept as dead"
set channel [open $results/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# Power pins of the new cells
global_connect

# Placement
# Each new cell starts at the mean of the placed pins that it connects to;
# cells that connect only to new cells follow in later passes.
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $start_cells $other_name] || [dict exists $placed $other_name]} {
                    lassign [centre $other_inst] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { error "eco: [$inst getName] connects to no placed cell" }
}

# Legal sites with every cell of the start held
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement

# Cells of the start stay as they are, and in place, through the repairs
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Repair of the copied cones on the placement
# Their cells come with synthesis's sizes, which know no wires: the shift
# amount of the refill drives a 40-bit shifter from one mux. They are
# repaired here before routing, towards the setup aim of the routed repair
# below.
define_mode_scenes {SS FF}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 45
detailed_placement
check_placement

# Routing of the changed nets
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
    }
}
puts "eco: [dict size $touched_nets] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -save_guide_updates -verbose 0

# Timing on extracted wires, then repair
extract_parasitics -ext_model_file $rules -for_timing
report_timing_summary $results/5_1_edit_before
# Repair margins
# The copied cone of the refilled count is the synthesized one, and it sits
# on the read path out of the token macros. Release 1.1 read 14 ps more
# setup slack at sign-off than in this timer, and the specification asks for
# 40 ps there, so the repair aims at 45 ps. Only new cells can change, and
# no path of release 1.1 lies under that aim. The hold margin is release
# 1.1's ECO margin, which covers the move to sign-off's extraction.
set eco_setup_margin 45
set eco_hold_margin 12
set eco_rounds 4
set eco_route_minutes 60
repair_on_routed_wires $eco_rounds $eco_setup_margin $eco_hold_margin $rules M2 M7 $eco_route_minutes

set violations [detailed_route_num_drvs]
if {$violations > 0} {
    set violations [route_last_violations]
}
puts "eco: $violations route violations left"

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

# No cell of the start may have moved or changed
set changed 0
foreach {name master} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $master} {
        if {[incr changed] <= 5} { puts "eco: [$inst getName] moved or changed" }
    }
}
if {$changed} { error "eco: $changed cells of release 1.1 moved or changed" }

extract_parasitics -ext_model_file $rules -for_timing
report_timing_summary $results/5_1_edit
save_stage 5_1_edit
write_def $results/5_1_edit.def
if {$violations > 0} { error "the functional ECO left $violations route violations" }
