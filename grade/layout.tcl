# Layout settings of the 1.1 GHz speed grade, read after the block's own
# settings (flow/beaune_ptr/setup.tcl). The floorplan, grid, pins and scan
# settings are the 1.0 GHz grade's; only what the grade's timing calls for
# differs here, each with the report that called for it.

# Clock tree
# The render queue's eight register clock gates join the trunk through the
# gate centre buffer, sized for the registers' mean. In the grade's first
# layout (attempt 1 of the grade's run record) no size of the low-Vt buffer
# brought them nearer than 18.6 ps after the mean (clock_gate_centre
# BUFx12f, median 297.9 ps against 279.3 ps, post-tree log), and the skew
# over every register and macro pin read 76.9 ps of 80 on sign-off's
# extraction. That branch is built in the super-low Vt, as the macro branch
# is: the eight gates and the gate centre buffer. The branch buffer sizes
# below also serve the four H-tree tap buffers, which are super-low Vt too.
set grade_settings(clock) {
    gate_cell ICGx4_ASAP7_75t_SL
    branch_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
}

# Routed repair
# Attempt 1 read hold at FF +12.1 ps in the flow's timer after the routed
# repair at a 12 ps margin, and +6.7 ps at sign-off (u_tok[1].u_macro from
# ingress beat_data[17]), 5.4 ps lower. The aim is +5 ps, and a chip's flat
# timing can take 4 to 6 ps more, so the grade's margin is 14 ps.
set grade_settings(eco) {
    eco_hold_margin 14
}
