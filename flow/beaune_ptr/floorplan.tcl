# beaune_ptr floorplan: outline, macros, pins and taps

source [file dirname [info script]]/../setup.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set core_centre [expr {$core_margin + $core_width / 2}]

# Macros by table
# Every macro is found by its instance path and ordered by bank, so pair k
# of a table holds banks 2k and 2k + 1.
proc macros_of {table} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "^${table}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bank]} { lappend found [list $bank $inst] }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu)}]

# Check macros
# Ten face-to-face pairs stand in two staggered rows above the risk logic.
# The MY macro of a pair is on the west, so both pin edges face the pair's
# own north-south channel. An upper pair sits over the gap between two lower
# pairs, and that gap, as wide as a channel, carries its nets down to the risk
# logic, so no macro's nets cross another macro. The lower channels go on
# north between the upper pairs and carry the nets to the renderer.
# West to east in the order of the data flow: the parser writes the symbol
# tables from the west, credit and tokens sit over the middle of the loop,
# and position headroom fills the east.
set pairs {}
foreach table {u_sym u_cred u_tok u_pos} {
    set banks [macros_of $table]
    if {[llength $banks] % 2} { error "floorplan: $table has an odd number of macros" }
    foreach {west east} $banks { lappend pairs [list $west $east] }
}
set pair_count [llength $pairs]
set columns [expr {$pair_count + 1}]
set site_width 0.054
set channel_width [expr {($core_width - $feed_strip_width - $east_margin - $columns * $macro_width) / $pair_count}]
set channel_width [expr {floor($channel_width / $site_width) * $site_width}]
set step [expr {2 * ($macro_width + $channel_width)}]
set block_left [expr {$core_left + $feed_strip_width}]
set lower_y [expr {$core_bottom + $check_row_bottom}]
set upper_y [expr {$lower_y + $macro_height + 2 * $macro_halo}]
puts "floorplan: $pair_count check pairs, channels of $channel_width um"
set index 0
foreach pair $pairs {
    lassign $pair west east
    set slot [expr {$index / 2}]
    if {$index % 2 == 0} {
        set x [expr {$block_left + $slot * $step}]
        set y $lower_y
    } else {
        set x [expr {$block_left + $slot * $step + $macro_width + $channel_width}]
        set y $upper_y
    }
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $channel_width}] $y] -orientation R0
    incr index
}

# Text buffer macros
# Two on each side of the egress pins, every one with its pin edge towards
# the pins (MY on the west, R0 on the east), so no text buffer's nets cross
# another macro. The outer macro of a side reaches the middle through a
# channel of twice the usual width beside it and the band under the inner one.
set text_pins_width [expr {$core_width * 0.45}]
set text [macros_of u_txbuf]
if {[llength $text] != 4} { error "floorplan: expected four text buffer macros, found [llength $text]" }
set y [expr {$core_top - $macro_halo - $macro_height}]
set west_inner [expr {$core_centre - $text_pins_width / 2 - $macro_width}]
set east_inner [expr {$core_centre + $text_pins_width / 2}]
lassign $text outer_west inner_west inner_east outer_east
place_macro -macro_name [$inner_west getName] -location [list $west_inner $y] -orientation MY
place_macro -macro_name [$outer_west getName] -location [list [expr {$west_inner - $macro_width - 2 * $channel_width}] $y] -orientation MY
place_macro -macro_name [$inner_east getName] -location [list $east_inner $y] -orientation R0
place_macro -macro_name [$outer_east getName] -location [list [expr {$east_inner + $macro_width + 2 * $channel_width}] $y] -orientation R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep-outs
# Rows stop a halo short of every macro, and the channels keep their rows for
# the D-stage registers. Row pieces under four rows tall between macros
# are dropped, since the grid cannot reach their rails.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_height 1.08

# Pins
# Orders and records take the middle of the south edge under the risk logic,
# and the test ports sit east of them. The market-data pins and the feed
# chains enter on the west edge beside the macro rows, by the FIFO and parser
# in the strip west of them.
# The egress pins take the middle of the north edge between the text buffers.
set south_width [expr {$core_width * 0.6}]
set south_begin [expr {$core_centre - $south_width / 2}]
set south_end [expr {$core_centre + $south_width / 2}]
set_io_pin_constraint -region bottom:$south_begin-$south_end \
    -pin_names [get_ports {ord_tdata[*] ord_tvalid ord_tready ack_data[*] ack_valid ack_ready}]

# The scan port lists are the ones that the constraints built.
set_io_pin_constraint -region bottom:[expr {$south_end + 2}]-[expr {$core_right - 2}] \
    -pin_names [get_ports [concat core_rst_n test_mode scan_en $core_scan_in $core_scan_out]]
set_io_pin_constraint -region left:[expr {$lower_y + 2}]-[expr {$upper_y + $macro_height - 2}] \
    -pin_names [get_ports [concat {md_tdata[*] md_tkeep[*] md_tlast md_tvalid md_tready feed_clk feed_rst_n} $feed_scan_in $feed_scan_out]]
set_io_pin_constraint -region top:[expr {$core_centre - $text_pins_width / 2 + 2}]-[expr {$core_centre + $text_pins_width / 2 - 2}] \
    -pin_names [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid tx_tready}]

# The clock enters at the south-west corner from the chip spine.
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$core_left + 1}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1

# A layout that takes the slot of another one takes that layout's signal
# pins as they stand (PIN_SOURCE, a DEF): the same layer, shape, place and
# status for every pin, so the pin order is the same too. The pin placer
# places by the netlist's connections, so a netlist synthesized again would
# otherwise move pins along their edges.
# A layout in a smaller slot of the same shape takes them onto the same
# edges in the same order: each pin's place along its edge is scaled from
# the source's core to this core, put on the nearest track of its layer, and
# kept at least the source's closest spacing after the pin before it. Where
# the dies are equal, the places are copied unchanged.
proc copy_signal_pins {def} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set channel [open $def r]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
        error "floorplan: $def has no DEF units or other units than the block's"
    }
    if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> source_width source_height]} {
        error "floorplan: $def has no die area from the origin"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "floorplan: $def has no PINS section" }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set same [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $source_width && [$die yMax] == $source_height}]
    # The source's core keeps the same margin to its die as this one.
    set margin_x [$core xMin]
    set margin_y [$core yMin]
    set scale_x [expr {double([$core dx]) / ($source_width - 2 * $margin_x)}]
    set scale_y [expr {double([$core dy]) / ($source_height - 2 * $margin_y)}]
    set edge_tolerance [expr {2 * [$block getDbUnitsPerMicron]}]
    set pins {}
    foreach {entry name body} [regexp -all -inline -- {- (\S+) \+ NET ([^;]*);} $section] {
        if {[string match "* + SPECIAL *" " $body "]} continue
        if {[regexp -all {\+ LAYER } $body] != 1
            || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body -> layer_name x1 y1 x2 y2]
            || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $body -> status x y]} {
            error "floorplan: pin $name of $def is not one shape placed with orientation N"
        }
        if {$y <= $edge_tolerance} {
            set edge south
        } elseif {$y >= $source_height - $edge_tolerance} {
            set edge north
        } elseif {$x <= $edge_tolerance} {
            set edge west
        } elseif {$x >= $source_width - $edge_tolerance} {
            set edge east
        } else {
            error "floorplan: pin $name of $def is on no edge"
        }
        lappend pins [list $name $edge $layer_name $x1 $y1 $x2 $y2 $status $x $y]
    }
    if {!$same} {
        # Along each edge in the source's order
        set placed {}
        foreach edge {south north west east} {
            set along [expr {$edge in {south north} ? 8 : 9}]
            set on_edge [lsort -integer -index $along [lsearch -all -inline -index 1 $pins $edge]]
            if {[llength $on_edge] == 0} continue
            set positions [lmap pin $on_edge { lindex $pin $along }]
            set spacing [tcl::mathfunc::min {*}[lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] { expr {$b - $a} }]]
            set layer [$tech findLayer [lindex $on_edge 0 2]]
            set grid [$block findTrackGrid $layer]
            if {$edge in {south north}} {
                lassign [$grid getGridPatternX 0] origin count step
                set scale $scale_x
                set margin $margin_x
                set core_end [$core xMax]
            } else {
                lassign [$grid getGridPatternY 0] origin count step
                set scale $scale_y
                set margin $margin_y
                set core_end [$core yMax]
            }
            set spacing [expr {int(ceil(double($spacing) / $step)) * $step}]
            set previous ""
            foreach pin $on_edge {
                lassign $pin name edge layer_name x1 y1 x2 y2 status x y
                set position [expr {$margin + ([lindex $pin $along] - $margin) * $scale}]
                set position [expr {$origin + round(($position - $origin) / double($step)) * $step}]
                if {$previous ne "" && $position < $previous + $spacing} { set position [expr {$previous + $spacing}] }
                if {$position > $core_end} { error "floorplan: the $edge pins run past the core's end at $name" }
                set previous $position
                switch $edge {
                    south { set x $position }
                    north { set x $position; set y [expr {$y - $source_height + [$die yMax]}] }
                    west { set y $position }
                    east { set y $position; set x [expr {$x - $source_width + [$die xMax]}] }
                }
                lappend placed [list $name $edge $layer_name $x1 $y1 $x2 $y2 $status $x $y]
            }
            puts [format "floorplan: %d %s pins scaled by %.4f along the edge, closest spacing %.3f um" \
                [llength $on_edge] $edge $scale [expr {$spacing / double([$block getDbUnitsPerMicron])}]]
        }
        set pins $placed
    }
    set copied 0
    foreach pin $pins {
        lassign $pin name edge layer_name x1 y1 x2 y2 status x y
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "floorplan: pin $name of $def is not a port of this block" }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "floorplan: no layer $layer_name" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        # DEF's FIXED is the database's FIRM
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        incr copied
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr ports
    }
    if {$copied != $ports} { error "floorplan: $def gives $copied signal pins, the block has $ports" }
    puts "floorplan: $copied signal pins [expr {$same ? {copied} : {scaled}}] from $def"
}
if {[info exists ::env(PIN_SOURCE)]} {
    copy_signal_pins $::env(PIN_SOURCE)
}

check_macros
save_stage 2_1_floorplan
