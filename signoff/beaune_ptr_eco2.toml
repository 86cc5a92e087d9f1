include = ["signoff/beaune_ptr_eco2.limits.toml", "signoff/beaune_ptr.power.toml"]
design = "eco/eco2_design.json"

# Release 1.5: the metal-only ECO on release 1.2's routed layout, in which
# every decoded order stores its token bucket. The synthesized netlist is
# that of the patched RTL, for the equivalence checks.
[files]
synth = "build/eco2/synth/synth.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/6_final.gds"

# The folder of the layout to judge (-D layout_dir=DIR judges a copy
# elsewhere). Sign-off refuses release 1.2's own layout here, because it is
# the start of the frozen comparison.
[vars]
layout_dir = "build/eco2"

# Seven-layer stack, written by flow/tech/make_tech.tcl at build time
[platform]
lef = [
    "build/tech/asap7_tech_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]
gds = [
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement on the ports that the RTL ties low; the
# ECO's new flops join those chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO's flops are stitched into the same chains"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "feed_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_feed_fifo.write_gray", "u_feed_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a word"

[[crossing]]
scheme = "qualified"
from = ["u_feed_fifo.memory*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and are held until read"

# What the ECO keeps of release 1.2's routed layout
[frozen]
start = "build/eco1/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "Release 1.2's base-layer masks are taken as made, so release 1.5 changes metal alone: two gate inputs move from the accept net to data_order's net, and only those two nets are routed again. No cell is added, removed, resized or moved, the fill stays, and the clock tree, ports, pins and outline are release 1.2's."

# ECO size
# Two OA211 inputs move from one net to another, and the two nets are routed
# again with every other wire held, so exactly two nets should count. The
# lower bound fails a layout without the edit.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 2
max = 20
