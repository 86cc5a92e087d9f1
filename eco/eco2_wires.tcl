# Release 1.5: the changed nets' new wires from the scratch route go onto
# the edited database, code for code, and nothing else changes

source flow/setup.tcl
load_stage 5_1_edit
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc tech_layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { error "eco2 wires: no layer $name" }
    return $layer
}

# Junction codes name earlier points by their place in the scratch wire,
# so each place is mapped to the one the encoder gives here.
set encoder ""
set places [dict create]
set nets {}
set codes [open $results/eco2_wires.tcl]
while {[gets $codes line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        wire_begin {
            set net [$block findNet [lindex $line 1]]
            if {$net eq "NULL"} { error "eco2 wires: no net [lindex $line 1]" }
            if {[$net getWire] ne "NULL"} { error "eco2 wires: [$net getName] still has wires" }
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            set places [dict create]
            lappend nets $net
        }
        path {
            lassign $words - layer type
            $encoder newPath [tech_layer $layer] $type
        }
        junction {
            lassign $words - place type
            if {![dict exists $places $place]} { error "eco2 wires: junction on unknown place $place" }
            $encoder newPath [dict get $places $place] $type
        }
        point {
            lassign $words - place x y
            dict set places $place [$encoder addPoint $x $y]
        }
        point_ext {
            lassign $words - place x y ext
            dict set places $place [$encoder addPoint $x $y $ext]
        }
        via {
            lassign $words - place name
            set via [$block findVia $name]
            if {$via eq "NULL"} { error "eco2 wires: no via $name in the database" }
            dict set places $place [$encoder addVia $via]
        }
        tech_via {
            lassign $words - place name
            set via [$tech findVia $name]
            if {$via eq "NULL"} { error "eco2 wires: no technology via $name" }
            dict set places $place [$encoder addTechVia $via]
        }
        rect {
            lassign $words - x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
        }
        iterm {
            lassign [lrange $line 1 end] cell pin
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} { error "eco2 wires: no cell $cell" }
            $encoder addITerm [$inst findITerm $pin]
        }
        bterm {
            $encoder addBTerm [$block findBTerm [lindex $line 1]]
        }
        wire_end {
            $encoder end
            set encoder ""
        }
        default {
            error "eco2 wires: line '$line' is not understood"
        }
    }
}
close $codes
if {$encoder ne ""} { error "eco2 wires: the last wire has no end" }
if {[llength $nets] != 2} { error "eco2 wires: [llength $nets] nets in the route, not 2" }
foreach net $nets {
    puts "eco2 wires: [$net getName] [format %.2f [expr {[[$net getWire] getLength] / 1000.0}]] um"
}

save_stage 5_3_eco
write_def $results/5_3_eco.def
