include = ["signoff/beaune_ptr_eco1.limits.toml", "signoff/beaune_ptr.power.toml"]
design = "eco/design.json"

# The layout stage to judge; the ECO's repair step reads sign-off's
# extraction of its edited layout (-D layout=5_1_edit)
[vars]
layout = "6_final"

# Release 1.2: the functional ECO of a 28-bit token epoch on the routed
# layout of release 1.1. The synthesized netlist is that of the patched RTL.
[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/$layout.def"
gds = "build/eco1/6_final.gds"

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

# What the ECO keeps of release 1.1's routed layout
[frozen]
start = "build/beaune_ptr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The exceptions are the 16 registers that the 28-bit epoch adds, which join the clock tree's leaves beside their siblings, and the cells of release 1.1 that the ECO swept once nothing read them: the old cone of the refilled count with its repair cells, and the tie cells of the token macros' write data bits 39 to 36. No other cell of release 1.1 moves or changes. Fillers are laid again around the new cells."
# except list: begin (written by eco/frozen_except.py)
except = [
    "u_order_path.u_decoder.decode_epoch[24]$_DFF_P_",
    "u_order_path.u_decoder.decode_epoch[25]$_DFF_P_",
    "u_order_path.u_decoder.decode_epoch[26]$_DFF_P_",
    "u_order_path.u_decoder.decode_epoch[27]$_DFF_P_",
    "u_order_path.u_ingress.epoch_count[24]$_DFFE_PP_",
    "u_order_path.u_ingress.epoch_count[25]$_DFFE_PP_",
    "u_order_path.u_ingress.epoch_count[26]$_DFFE_PP_",
    "u_order_path.u_ingress.epoch_count[27]$_DFFE_PP_",
    "u_order_path.u_risk.data_epoch[24]$_DFF_P_",
    "u_order_path.u_risk.data_epoch[25]$_DFF_P_",
    "u_order_path.u_risk.data_epoch[26]$_DFF_P_",
    "u_order_path.u_risk.data_epoch[27]$_DFF_P_",
    "u_order_path.u_risk.update_token_value[60]$_DFF_P_",
    "u_order_path.u_risk.update_token_value[61]$_DFF_P_",
    "u_order_path.u_risk.update_token_value[62]$_DFF_P_",
    "u_order_path.u_risk.update_token_value[63]$_DFF_P_",
    "_52949_",
    "_52950_",
    "_52951_",
    "_52952_",
    "_52953_",
    "_52954_",
    "_52955_",
    "_52956_",
    "_52957_",
    "_52958_",
    "_52959_",
    "_52960_",
    "_52962_",
    "_52963_",
    "_52964_",
    "_52965_",
    "_52966_",
    "_52967_",
    "_52968_",
    "_52969_",
    "_52970_",
    "_52971_",
    "_52973_",
    "_52974_",
    "_52977_",
    "_52978_",
    "_52979_",
    "_52980_",
    "_52981_",
    "_52983_",
    "_52984_",
    "_52985_",
    "_52986_",
    "_52987_",
    "_52988_",
    "_52989_",
    "_52993_",
    "_52994_",
    "_52996_",
    "_52998_",
    "_52999_",
    "_53000_",
    "_53001_",
    "_53002_",
    "_53003_",
    "_53004_",
    "_53005_",
    "_53006_",
    "_53007_",
    "_53008_",
    "_53009_",
    "_53010_",
    "_53011_",
    "_53012_",
    "_53013_",
    "_53014_",
    "_53015_",
    "_53016_",
    "_53017_",
    "_53018_",
    "_53019_",
    "_53020_",
    "_53021_",
    "_53022_",
    "_53026_",
    "_53027_",
    "_53028_",
    "_53029_",
    "_53030_",
    "_53032_",
    "_53033_",
    "_53034_",
    "_53035_",
    "_53036_",
    "_53037_",
    "_53038_",
    "_53039_",
    "_53040_",
    "_53042_",
    "_53043_",
    "_53044_",
    "_53045_",
    "_53046_",
    "_53047_",
    "_53048_",
    "_53049_",
    "_53050_",
    "_53051_",
    "_53052_",
    "_53053_",
    "_53054_",
    "_53056_",
    "_53057_",
    "_53058_",
    "_53059_",
    "_53060_",
    "_53061_",
    "_53062_",
    "_53063_",
    "_53064_",
    "_53065_",
    "_53066_",
    "_53067_",
    "_53068_",
    "_53069_",
    "_53071_",
    "_53072_",
    "_53073_",
    "_53075_",
    "_53076_",
    "_53077_",
    "_53079_",
    "_53080_",
    "_53082_",
    "_53083_",
    "_53086_",
    "_53087_",
    "_53088_",
    "_53089_",
    "_53090_",
    "_53093_",
    "_53094_",
    "_53095_",
    "_53097_",
    "_53098_",
    "_53099_",
    "_53100_",
    "_53102_",
    "_53105_",
    "_53106_",
    "_53108_",
    "_53109_",
    "_53110_",
    "_53111_",
    "_53112_",
    "_53113_",
    "_53115_",
    "_53118_",
    "_53119_",
    "_53120_",
    "_53121_",
    "_53122_",
    "_53124_",
    "_53126_",
    "_53127_",
    "_53128_",
    "_53129_",
    "_53130_",
    "_53131_",
    "_53132_",
    "_53133_",
    "_53134_",
    "_53135_",
    "_53136_",
    "_53137_",
    "_53139_",
    "_53140_",
    "_53141_",
    "_53142_",
    "_53143_",
    "_53144_",
    "_53145_",
    "_53146_",
    "_53147_",
    "_53148_",
    "_53149_",
    "_53150_",
    "_53151_",
    "_53152_",
    "_53153_",
    "_53154_",
    "_53155_",
    "_53156_",
    "_53157_",
    "_53158_",
    "_53159_",
    "_53160_",
    "_53161_",
    "_53162_",
    "_53163_",
    "_53165_",
    "_53166_",
    "_53167_",
    "_53168_",
    "_53169_",
    "_53170_",
    "_53171_",
    "_53172_",
    "_53173_",
    "_53174_",
    "_53175_",
    "_53176_",
    "_53177_",
    "_53178_",
    "_53179_",
    "_53180_",
    "_53182_",
    "_53183_",
    "_53184_",
    "_53185_",
    "_53186_",
    "_53187_",
    "_53188_",
    "_53189_",
    "_53190_",
    "_53191_",
    "_53192_",
    "_53195_",
    "_53196_",
    "_53197_",
    "_53199_",
    "_53201_",
    "_53202_",
    "_53204_",
    "_53205_",
    "_53206_",
    "_53207_",
    "_53208_",
    "_53209_",
    "_53210_",
    "_53211_",
    "_53213_",
    "_53214_",
    "_53215_",
    "_53216_",
    "_53217_",
    "_53218_",
    "_53219_",
    "_53220_",
    "_53221_",
    "_53222_",
    "_53223_",
    "_53224_",
    "_53225_",
    "_53226_",
    "_53227_",
    "_53228_",
    "_53229_",
    "_53230_",
    "_53231_",
    "_53232_",
    "_53233_",
    "_53234_",
    "_53235_",
    "_53236_",
    "_53237_",
    "_53238_",
    "_53239_",
    "_53240_",
    "_53241_",
    "_53242_",
    "_53243_",
    "_53244_",
    "_53245_",
    "_53246_",
    "_53252_",
    "_53253_",
    "_53254_",
    "_53255_",
    "_53256_",
    "_53257_",
    "_53258_",
    "_53259_",
    "_53260_",
    "_53261_",
    "_53262_",
    "_53272_",
    "_53273_",
    "_53274_",
    "_53275_",
    "_53276_",
    "_53277_",
    "_53278_",
    "_53279_",
    "_53280_",
    "_53281_",
    "_53282_",
    "_53283_",
    "_53284_",
    "_53285_",
    "_53286_",
    "_53287_",
    "_53288_",
    "_53289_",
    "_53290_",
    "_53291_",
    "_53292_",
    "_53293_",
    "_53294_",
    "_53295_",
    "_53296_",
    "_53297_",
    "_53298_",
    "_53299_",
    "_53300_",
    "_53301_",
    "_53302_",
    "_53303_",
    "_53304_",
    "_53305_",
    "_53306_",
    "_53307_",
    "_53308_",
    "_53309_",
    "_53310_",
    "_53311_",
    "_53312_",
    "_53313_",
    "_53314_",
    "_53315_",
    "_53316_",
    "_53317_",
    "_53318_",
    "_53319_",
    "_53320_",
    "_53321_",
    "_53322_",
    "_53323_",
    "_53326_",
    "_53327_",
    "_53328_",
    "_53329_",
    "_53330_",
    "_53331_",
    "_53332_",
    "_53333_",
    "_53334_",
    "_53335_",
    "rebuffer1876",
    "remap3918",
    "remap3928",
    "remap3929",
    "remap3930",
    "remap3931",
    "remap3932",
    "remap3969",
    "remap3970",
    "remap3971",
    "remap3972",
    "remap3973",
    "remap3974",
    "remap3975",
    "remap3986",
    "remap3987",
    "remap3988",
    "remap3989",
    "remap3990",
    "remap3998",
    "remap3999",
    "remap4000",
    "remap4001",
    "remap4011",
    "remap4012",
    "remap4019",
    "remap4021",
    "remap4022",
    "remap4023",
    "remap4025",
    "remap4026",
    "remap4027",
    "remap4033",
    "remap4044",
    "remap4045",
    "remap4049",
    "remap4060",
    "remap4061",
    "remap4129",
    "remap4177",
    "remap4178",
    "remap4217",
    "remap4218",
    "remap4219",
    "remap4250",
    "remap4251",
    "u_tok[0].u_macro_2724",
    "u_tok[0].u_macro_2725",
    "u_tok[0].u_macro_2726",
    "u_tok[0].u_macro_2727",
    "u_tok[1].u_macro_2728",
    "u_tok[1].u_macro_2729",
    "u_tok[1].u_macro_2730",
    "u_tok[1].u_macro_2731",
]
# except list: end

# ECO size
# Synthesis of the patched RTL gives 16 new registers, and the fan-in cones
# of the 40 changed endpoints hold 473 cells, 489 in all. Repair of the new
# nets and hold padding of the new paths may add up to a quarter more. The
# release's own cone of the refilled count has 366 cells that nothing else
# reads, and the database adds the repair and hold cells of those paths. No
# cell of release 1.1 may move. About 550 new nets and 230 nets of the
# release that gain or lose a pin are routed, and the router may take up
# neighbours on the way.
[[goal]]
figure = "cells_added"
max = 620

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
