# Layout settings of the compact derivative (release 1.4), read after the
# block's own settings (flow/beaune_ptr/setup.tcl). The derivative is
# release 1.2's block at 1.0 GHz, implemented again from synthesis in a
# smaller slot of the same 1.6:1 shape. The specification's section on the
# compact derivative derives every figure here.

# Outline
# Synthesized cells and macros (11,562.7 um2, macros at their LEF area) at
# 56% of the core, on the row and site grid: 421 rows of 0.27 um and 3,368
# sites of 0.054 um, 1.600:1 and 55.9%. The die keeps the 1.08 um margin.
set utilization 0.56
set core_width 181.872
set core_height 113.67

# Macros
# The text buffers keep the north edge and the check rows keep their height,
# so the band of risk logic under the check rows loses what the core loses
# in height: it starts 36 rows up instead of 70.
set check_row_bottom 9.72

# Placed utilization
# The floorplan check bounds the placed layout's cells, taps and macros over
# the core. The block's bound of 60% lies 12 points over its 48% start; the
# derivative starts at 56%, and its first placement (attempt 1 of the
# derivative's run record) read 60.9% after the scan swap, taps and the
# placement repair. Its bound keeps about the same headroom over that.
set max_placed_utilization 0.65

# Clock tree
# In the derivative's second layout (attempt 2 of its run record) the skew
# over every register and macro pin read 79.2 ps of 80 at SS on sign-off's
# extraction. The macro clock pins led the registers' mean by 53.0 ps (mean
# 206.0 against 259.0 ps), where release 1.1 read 29.6 ps: the macro branch
# is shorter in the smaller core, and six of the eight arms already took the
# smallest size offered (BUFx8_ASAP7_75t_SL) and still came 6 to 13 ps ahead
# of their aim in the flow's estimate. The latest registers were the render
# queue's gated ones (273.5 ps, 14.5 ps after the mean). The arms may take
# the two smaller super-low-Vt buffers as well, and, as in the 1.1 GHz
# grade, the render queue's clock gates and the branch buffers (the gate
# centre and the H-tree taps) are super-low Vt.
set grade_settings(clock) {
    macro_arm_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    gate_cell ICGx4_ASAP7_75t_SL
    branch_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
}

# Hold repair on the global routes
# With a positive margin this repair also pads ends that already meet it but
# read narrow for coupling and variation. In the derivative's first layout it
# padded 820 such ends with 496 cells, against 212 in release 1.1's layout,
# and 160 of them stand on the egress output ports, which sign-off then
# reads at +53.7 ps of hold at FF (+45.1 ps in release 1.2's layout with no
# cell). A margin just under zero leaves that padding out; the ends that miss
# are padded by the routed repairs, which pad missed ends only.
set route_hold_margin -0.5

# Repair on sign-off's extraction
# Hold margin of each endpoint class in ps on sign-off's own extraction of
# the routed layout: the +8 ps aim at the fast corner, the distance from this
# step's timer to sign-off's on the same extraction, and 1 ps for the nets
# that the repair's cells split, rounded up to 0.5 ps. In the derivative's
# first layout (attempt 1 of its run record) that distance was 0.3 ps for
# flop data (11.3 against 11.0 ps), 0.7 ps for the scan input ports' first
# flops (13.2 against 12.5 ps) and 0.1 ps for the macro inputs (14.7
# against 14.6 ps), and the move from the flow's extraction to sign-off's
# was 0.7, 0.0 and 1.6 ps lower.
set signoff_hold_margins {flop_data 9.5 macro_inputs 9.5 scan_inputs 10}
set signoff_setup_margin 3
