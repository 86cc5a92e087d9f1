# beaune_ptr power grid
# Rails on M1 and M2, M5 north-south (denser over the macros, down to their
# M4 supply pins), M6 east-west and M7 north-south under the bumps. The
# widths and pitches are derived in the grid record in runs/.

source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/bumps.tcl
load_stage 2_1_floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset 0.5

# M7 under the bumps
# Each strap of a column is its own stripe pattern at the bump pitch, so every
# strap of the net passes under the pads of its column.
foreach net {VDD VSS} {
    set straps [m7_strap_centres $net]
    set first_column [lindex $straps 0]
    foreach x $straps {
        if {$x - $first_column >= $bump_pitch - 0.001} break
        add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_width -pitch $bump_pitch \
            -offset [expr {$x - $core_margin}]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays between wide straps break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grid
# M5 straps over each macro pick up its M4 rails and meet the M6 straps above.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo [expr {$macro_halo / 2}] $macro_halo [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies floorplan
save_stage 2_2_grid
