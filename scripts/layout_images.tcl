# Layout and congestion pictures of a placed or routed beaune_ptr for runs/
# Run in openroad with DEF, TECH_DIR, PLATFORM_DIR and IMAGE_PREFIX set.

source flow/beaune_ptr/setup.tcl

read_lef $::env(TECH_DIR)/asap7_tech_7m.lef
foreach vt {L SL R} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/$macro_master.lef
read_def $::env(DEF)
set prefix $::env(IMAGE_PREFIX)

# Layout
save_image -width 600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $prefix.png

# Congestion
# The picture's own global route uses the flow's layers and adjustment.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $m6_routing_adjustment
global_route -allow_congestion
gui::set_heatmap Routing rebuild
save_image -width 600 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    ${prefix}_congestion.png
