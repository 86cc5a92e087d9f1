include = ["signoff/beaune_ptr_compact.limits.toml", "signoff/beaune_ptr_compact.power.toml"]
design = "eco/design.json"

# Release 1.4: the compact derivative of release 1.2's block, implemented
# again from synthesis of the patched RTL at 1.0 GHz in a smaller die of
# the same shape, with its own bumps' feed points.

# The layout stage to judge; the repair on sign-off's extraction reads that
# of the flow's repaired layout (-D layout=5_3_eco)
[vars]
layout = "6_final"

[files]
synth = "build/beaune_ptr_compact/synth/synth.v"
def = "build/beaune_ptr_compact/$layout.def"
gds = "build/beaune_ptr_compact/6_final.gds"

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

# Scan is stitched after placement on the ports that the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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

# What the derivative keeps of release 1.2's layout: its ports and the
# order of its pins
[frozen]
start = "build/eco1/6_final.def"
keep = ["ports", "pin_order"]
reason = "The compact derivative takes a smaller slot of the same shape in a second chip, whose neighbours keep release 1.2's pin order: every port stays on its release 1.2 edge in the same order along it. The die is smaller, so pin places and the outline change, and everything inside it is laid out again from the derivative's own synthesis."
