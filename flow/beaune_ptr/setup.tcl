# beaune_ptr layout settings, by stage

set design beaune_ptr
# Constraints of both modes: the 1.0 GHz grade's, unless the build names a
# speed grade's own (FUNC_SDC and SHIFT_SDC)
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc
if {[info exists ::env(FUNC_SDC)]} { set sdc_file $::env(FUNC_SDC) }
if {[info exists ::env(SHIFT_SDC)]} { set shift_sdc_file $::env(SHIFT_SDC) }
set site asap7sc7p5t
set macro_master fakeregfile_128x64

# Cells
# Only DFFHQN flops, whose SDFH twins the scan swap takes, and no tiny cells.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG*
    *_ASAP7_75t_R
}
set tap_master TAPCELL_ASAP7_75t_L

# Outline
# The core is a 1.6:1 rectangle that holds the first synthesis at 48%
# utilization, cells and macros over the core, on the site and row grid (the
# floorplan record in runs/ derives it). The die keeps a margin for the pins.
set utilization 0.48
set aspect 1.6
set core_width 196.56
set core_height 122.85
set core_margin 1.08

# Macros
# The check macro rows start above the band of risk logic at the south edge,
# west of them a strip holds the feed FIFO and parser, and the channel width
# follows from what is left of the core width.
set macro_halo 0.54
set check_row_bottom 18.9
set feed_strip_width 20.0
set east_margin 2.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.544
set m6_pitch 5.4
set m7_width 0.544
set m7_straps_per_bump 8
set m7_strap_step 1.44
set bump_pitch 40.0
set vdd_bump_offset 10.0
set vss_bump_offset 30.0
set bump_pad 16.0

# Scan
set max_chain_length 500

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set placement_density 0.62
set routing_adjustment 0.25
set m6_routing_adjustment 0.1

# A speed grade's own settings, read last (GRADE_SETUP). It may also give
# its own values of a stage's settings in grade_settings(PART), a list of
# names and values, which that part's file applies after its own values by
# grade_values PART.
proc grade_values {part} {
    if {![info exists ::grade_settings($part)]} return
    foreach {name value} $::grade_settings($part) {
        set ::$name $value
        puts "grade: $part setting $name = $value"
    }
}
if {[info exists ::env(GRADE_SETUP)]} {
    source $::env(GRADE_SETUP)
}
