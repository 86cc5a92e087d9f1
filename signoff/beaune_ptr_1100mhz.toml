include = ["signoff/beaune_ptr_1100mhz.limits.toml", "signoff/beaune_ptr.power.toml"]
design = "grade/design.json"

# Release 1.3: the 1.1 GHz speed grade of release 1.2's block, implemented
# again from synthesis of the patched RTL in the same die and pins. The
# power sources are the 1.0 GHz grade's, since the die and bumps are.

[files]
synth = "build/beaune_ptr_1100mhz/synth/synth.v"
def = "build/beaune_ptr_1100mhz/6_final.def"
gds = "build/beaune_ptr_1100mhz/6_final.gds"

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
sdc = ["constraints/func_1100mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1100mhz.sdc"]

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

# What the grade keeps of release 1.2's layout: the footprint alone
[frozen]
start = "build/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The 1.1 GHz grade takes the same slot of the chip as release 1.2's layout, so its die, ports, pin places and pin order equal that layout's. Everything inside the outline is laid out again from the grade's own synthesis."
