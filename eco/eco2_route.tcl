# Release 1.5 route of the changed nets, in a scratch copy of the edited layout.
# The router moves neighbouring wires to make way, so every other net is
# turned into special wiring, shape for shape, which it cannot move. Only the
# changed nets' new wires leave this session, as a list of wire codes.

source flow/setup.tcl
read_physical_views
read_def $results/5_1_edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set names [open $results/eco2_nets.txt]
foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco2 route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "eco2 route: $name still has wires" }
    lappend changed $name
}
close $names

# Hold every other wire
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco2 route: net [$net getName] has pins but no wires"
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2 route: $held nets held as $shapes special shapes"

# Route
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $results/eco2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco2 route: $violations violations"
if {$violations} { error "eco2 route: $violations violations left, see $results/eco2_route_drc.rpt" }

# Wire codes of the changed nets, replayed on the database by the next step
set codes [open $results/eco2_wires.tcl w]
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "eco2 route: $name was not routed" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    puts $codes "wire_begin [list $name]"
    while {1} {
        set code [$decoder next]
        set id [$decoder getJunctionId]
        switch $code {
            0 { puts $codes "path [[$decoder getLayer] getName] [$decoder getWireType]" }
            1 { puts $codes "junction [$decoder getJunctionValue] [$decoder getWireType]" }
            4 { puts $codes "point $id [$decoder getPoint]" }
            5 { puts $codes "point_ext $id [$decoder getPoint_ext]" }
            6 { puts $codes "via $id [[$decoder getVia] getName]" }
            7 { puts $codes "tech_via $id [[$decoder getTechVia] getName]" }
            8 { puts $codes "rect [$decoder getRect]" }
            9 { puts $codes "iterm [list [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]]" }
            10 { puts $codes "bterm [list [[$decoder getBTerm] getName]]" }
            12 break
            default { error "eco2 route: wire code $code of $name is not handled" }
        }
    }
    puts $codes "wire_end"
}
close $codes
write_def $results/5_2_route_scratch.def
