include = "signoff/kvsched_eco.limits.toml"
design = "design.json"

# The frozen final layout is the variant base. make eco writes the variant eco from it, under the derived
# technology LEF and extraction rules that make kit-update writes to build/kit.
[vars]
variant = "eco"
frozen = "build/layout/results/asap7/kvsched/base"
kit = "build/kit"

[files]
synth = "build/synth/kvsched.v"
def = "build/layout/results/asap7/kvsched/$variant/6_final.def"
gds = "build/layout/results/asap7/kvsched/$variant/6_final.gds"

[platform]
lef = ["$kit/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx.rules"

# The ECO keeps every frozen cell that keeps its master in place, but resized and rebuilt cells move in
# legalization and fill is laid anew, so placement is not held here. flow/eco.tcl prints the count of unchanged
# frozen cells that legalization moved; it is not zero (runs/eco_closure.rst) and no check fails on it.
# The clock tree keeps its cells, places and sinks. Only the drivers below change size: flow/eco.tcl gives the
# clock pins of the late ends on the response paths (station next pointers and beat-register clock gates) a later
# edge by a smaller leaf buffer or a delay cell in place of a gate's buffer, and writes the list it took to
# eco_clock_sizes.txt in the ECO's reports. A driver that the stage resizes and this list lacks fails the check.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = ["clkbuf_leaf_120_clk_core", "clkbuf_leaf_124_clk_core", "clkbuf_leaf_125_clk_core",
  "clkbuf_leaf_135_clk_core", "clkbuf_leaf_141_clk_core", "clkbuf_leaf_143_clk_core", "clkbuf_leaf_153_clk_core",
  "clkbuf_leaf_155_clk_core", "clkbuf_leaf_156_clk_core", "clkbuf_leaf_19_clk_core", "clkbuf_leaf_29_clk_core",
  "clkbuf_leaf_51_clk_core", "clkbuf_leaf_52_clk_core", "clkbuf_leaf_59_clk_core", "clkbuf_leaf_62_clk_core",
  "clkbuf_leaf_63_clk_core", "clkbuf_leaf_82_clk_core", "gate_skew17140", "gate_skew17143", "gate_skew17146",
  "gate_skew17148", "gate_skew17151", "gate_skew17154", "gate_skew17157", "gate_skew17160", "gate_skew17163",
  "gate_skew17164", "gate_skew17165", "gate_skew17169", "gate_skew17171", "gate_skew17173", "gate_skew17180",
  "gate_skew17181", "gate_skew17195", "gate_skew17196", "gate_skew17211", "gate_skew17212", "gate_skew17214",
  "gate_skew17227", "gate_skew17228", "gate_skew17230", "gate_skew17245", "gate_skew17246"]
reason = "resized by the ECO for a later clock edge at the late ends of the response paths; sizes only, on the same nets and places"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["west_data[532]", "west_data[533]", "west_data[534]", "west_data[535]", "west_data[536]",
  "west_data[537]", "west_data[538]", "west_data[539]", "west_data[540]", "west_data[541]", "west_data[542]",
  "west_data[543]", "south_rsp_data[8]", "south_rsp_data[9]", "south_rsp_data[10]", "south_rsp_data[11]",
  "south_rsp_data[12]", "south_rsp_data[13]", "south_rsp_data[14]", "south_rsp_data[15]",
  "south_rsp_data[16]", "south_rsp_data[17]", "south_rsp_data[18]", "south_rsp_data[19]",
  "south_rsp_data[20]", "south_rsp_data[21]", "south_rsp_data[22]", "south_rsp_data[23]",
  "south_rsp_data[24]", "south_rsp_data[25]", "south_rsp_data[26]", "south_rsp_data[27]",
  "south_rsp_data[28]", "south_rsp_data[29]", "south_rsp_data[30]", "south_rsp_data[31]",
  "south_rsp_data[32]", "south_rsp_data[33]", "south_rsp_data[34]", "south_rsp_data[35]",
  "south_rsp_data[36]", "south_rsp_data[37]", "south_rsp_data[38]", "south_rsp_data[39]",
  "south_rsp_data[40]", "south_rsp_data[41]", "south_rsp_data[42]", "south_rsp_data[43]",
  "south_rsp_data[44]", "south_rsp_data[45]", "south_rsp_data[46]", "south_rsp_data[47]",
  "south_rsp_data[48]", "south_rsp_data[49]", "south_rsp_data[50]", "south_rsp_data[51]",
  "south_rsp_data[52]", "south_rsp_data[53]", "south_rsp_data[54]", "south_rsp_data[55]",
  "south_rsp_data[56]", "south_rsp_data[57]", "south_rsp_data[58]", "south_rsp_data[59]",
  "south_rsp_data[60]", "south_rsp_data[61]", "south_rsp_data[62]", "south_rsp_data[63]"]
reason = "the interface manual reserves header bits 31 to 20 of a request beat and bits 63 to 8 of a table response, and the block ignores them"

[power]
mode = "func"
workload = "test=workload"
