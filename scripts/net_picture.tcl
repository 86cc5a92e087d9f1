# Picture of a few nets over the area that holds them, with every other
# net's wires left out
# Run in openroad with DEF, TECH_DIR, PLATFORM_DIR, NETS and PICTURE set.

read_lef $::env(TECH_DIR)/asap7_tech_7m.lef
foreach vt {L SL R} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set area {}
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "net picture: no routed net $name" }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$area eq ""} {
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $area x1 y1 x2 y2
            set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $::env(NETS) [$net getName]] >= 0} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The nets' pins with a margin of 2 um
set unit [$block getDbUnitsPerMicron]
lassign $area x1 y1 x2 y2
set area [list [expr {$x1 / double($unit) - 2}] [expr {$y1 / double($unit) - 2}] \
    [expr {$x2 / double($unit) + 2}] [expr {$y2 / double($unit) + 2}]]
save_image -area $area -width 640 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
