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
# The clock tree keeps its cells, places and sinks. Only the cells below change master: flow/eco.tcl gives the
# clock gates whose enables miss their SLVT twins and faster buffers in their own trees, and the clock pins of the
# late ends a later edge by new sizes of their drivers and of the delay buffers before them. It writes the list it
# took to eco_clock_sizes.txt in the ECO's reports, and make eco-clock-sizes fails where this list differs from it.
# The list is generated from that file by make eco-clock-sizes-renew (scripts/eco_clock_sizes.py --write).
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = ["clkbuf_0__013077_", "clkbuf_0__013079_", "clkbuf_0__013080_", "clkbuf_0__013081_", "clkbuf_0__013083_",
  "clkbuf_0__013084_", "clkbuf_0__013085_", "clkbuf_0__013092_", "clkbuf_0__013093_", "clkbuf_0__013094_",
  "clkbuf_0__013097_", "clkbuf_0__013100_", "clkbuf_0__013101_", "clkbuf_0__013102_", "clkbuf_0__013103_",
  "clkbuf_0__013105_", "clkbuf_0__013108_", "clkbuf_0__013109_", "clkbuf_0__013111_", "clkbuf_0__013112_",
  "clkbuf_0__013117_", "clkbuf_0__013121_", "clkbuf_0__013124_", "clkbuf_0__013126_", "clkbuf_0__013127_",
  "clkbuf_0__013128_", "clkbuf_0__013129_", "clkbuf_0__013131_", "clkbuf_2_0__f__013077_", "clkbuf_2_0__f__013124_",
  "clkbuf_2_1__f__013077_", "clkbuf_2_1__f__013124_", "clkbuf_2_2__f__013077_", "clkbuf_2_2__f__013124_",
  "clkbuf_2_3__f__013124_", "clkbuf_4_2__f_clk_core", "clkbuf_leaf_0__013077_", "clkbuf_leaf_0__013078_",
  "clkbuf_leaf_0__013079_", "clkbuf_leaf_0__013080_", "clkbuf_leaf_0__013081_", "clkbuf_leaf_0__013082_",
  "clkbuf_leaf_0__013083_", "clkbuf_leaf_0__013084_", "clkbuf_leaf_0__013085_", "clkbuf_leaf_0__013086_",
  "clkbuf_leaf_0__013087_", "clkbuf_leaf_0__013088_", "clkbuf_leaf_0__013089_", "clkbuf_leaf_0__013090_",
  "clkbuf_leaf_0__013092_", "clkbuf_leaf_0__013093_", "clkbuf_leaf_0__013094_", "clkbuf_leaf_0__013096_",
  "clkbuf_leaf_0__013097_", "clkbuf_leaf_0__013098_", "clkbuf_leaf_0__013099_", "clkbuf_leaf_0__013100_",
  "clkbuf_leaf_0__013101_", "clkbuf_leaf_0__013102_", "clkbuf_leaf_0__013103_", "clkbuf_leaf_0__013104_",
  "clkbuf_leaf_0__013105_", "clkbuf_leaf_0__013106_", "clkbuf_leaf_0__013107_", "clkbuf_leaf_0__013108_",
  "clkbuf_leaf_0__013109_", "clkbuf_leaf_0__013111_", "clkbuf_leaf_0__013112_", "clkbuf_leaf_0__013113_",
  "clkbuf_leaf_0__013114_", "clkbuf_leaf_0__013116_", "clkbuf_leaf_0__013117_", "clkbuf_leaf_0__013118_",
  "clkbuf_leaf_0__013119_", "clkbuf_leaf_0__013120_", "clkbuf_leaf_0__013121_", "clkbuf_leaf_0__013122_",
  "clkbuf_leaf_0__013123_", "clkbuf_leaf_0__013124_", "clkbuf_leaf_0__013125_", "clkbuf_leaf_0__013126_",
  "clkbuf_leaf_0__013127_", "clkbuf_leaf_0__013128_", "clkbuf_leaf_0__013129_", "clkbuf_leaf_0__013130_",
  "clkbuf_leaf_0__013131_", "clkbuf_leaf_1__013077_", "clkbuf_leaf_1__013078_", "clkbuf_leaf_1__013079_",
  "clkbuf_leaf_1__013080_", "clkbuf_leaf_1__013081_", "clkbuf_leaf_1__013082_", "clkbuf_leaf_1__013083_",
  "clkbuf_leaf_1__013084_", "clkbuf_leaf_1__013085_", "clkbuf_leaf_1__013086_", "clkbuf_leaf_1__013087_",
  "clkbuf_leaf_1__013088_", "clkbuf_leaf_1__013089_", "clkbuf_leaf_1__013090_", "clkbuf_leaf_1__013092_",
  "clkbuf_leaf_1__013093_", "clkbuf_leaf_1__013094_", "clkbuf_leaf_1__013096_", "clkbuf_leaf_1__013097_",
  "clkbuf_leaf_1__013098_", "clkbuf_leaf_1__013099_", "clkbuf_leaf_1__013100_", "clkbuf_leaf_1__013101_",
  "clkbuf_leaf_1__013102_", "clkbuf_leaf_1__013103_", "clkbuf_leaf_1__013104_", "clkbuf_leaf_1__013105_",
  "clkbuf_leaf_1__013106_", "clkbuf_leaf_1__013107_", "clkbuf_leaf_1__013108_", "clkbuf_leaf_1__013109_",
  "clkbuf_leaf_1__013111_", "clkbuf_leaf_1__013112_", "clkbuf_leaf_1__013113_", "clkbuf_leaf_1__013114_",
  "clkbuf_leaf_1__013116_", "clkbuf_leaf_1__013117_", "clkbuf_leaf_1__013118_", "clkbuf_leaf_1__013119_",
  "clkbuf_leaf_1__013120_", "clkbuf_leaf_1__013121_", "clkbuf_leaf_1__013122_", "clkbuf_leaf_1__013123_",
  "clkbuf_leaf_1__013124_", "clkbuf_leaf_1__013125_", "clkbuf_leaf_1__013126_", "clkbuf_leaf_1__013127_",
  "clkbuf_leaf_1__013128_", "clkbuf_leaf_1__013129_", "clkbuf_leaf_1__013130_", "clkbuf_leaf_1__013131_",
  "clkbuf_leaf_2__013077_", "clkbuf_leaf_2__013083_", "clkbuf_leaf_2__013084_", "clkbuf_leaf_2__013085_",
  "clkbuf_leaf_2__013093_", "clkbuf_leaf_2__013103_", "clkbuf_leaf_2__013108_", "clkbuf_leaf_2__013109_",
  "clkbuf_leaf_2__013124_", "clkbuf_leaf_2__013125_", "clkbuf_leaf_2__013126_", "clkbuf_leaf_2__013127_",
  "clkbuf_leaf_2__013128_", "clkbuf_leaf_2__013129_", "clkbuf_leaf_2__013130_", "clkbuf_leaf_2__013131_",
  "clkbuf_leaf_3__013077_", "clkbuf_leaf_3__013083_", "clkbuf_leaf_3__013084_", "clkbuf_leaf_3__013085_",
  "clkbuf_leaf_3__013093_", "clkbuf_leaf_3__013103_", "clkbuf_leaf_3__013108_", "clkbuf_leaf_3__013109_",
  "clkbuf_leaf_3__013124_", "clkbuf_leaf_3__013127_", "clkbuf_leaf_3__013128_", "clkbuf_leaf_3__013129_",
  "clkbuf_leaf_3_clk_core", "clkbuf_leaf_4__013077_", "clkbuf_leaf_4__013108_", "clkbuf_leaf_4__013109_",
  "clkbuf_leaf_4__013124_", "clkbuf_leaf_5__013077_", "clkbuf_leaf_5__013108_", "clkbuf_leaf_5__013124_",
  "clkbuf_leaf_6__013077_", "clkbuf_leaf_6__013124_", "clkbuf_leaf_7__013077_", "clkbuf_leaf_8__013077_",
  "clkbuf_leaf_8_clk_core", "clkbuf_leaf_9__013077_", "clkbuf_leaf_10__013077_", "clkbuf_leaf_11__013077_",
  "clkbuf_leaf_12__013077_", "clkbuf_leaf_13__013077_", "clkbuf_leaf_14__013077_", "clkbuf_leaf_19_clk_core",
  "clkbuf_leaf_29_clk_core", "clkbuf_leaf_51_clk_core", "clkbuf_leaf_52_clk_core", "clkbuf_leaf_124_clk_core",
  "clkbuf_leaf_125_clk_core", "clkbuf_leaf_135_clk_core", "clkbuf_leaf_136_clk_core", "clkbuf_leaf_142_clk_core",
  "clkbuf_leaf_143_clk_core", "clkbuf_leaf_151_clk_core", "clkbuf_leaf_153_clk_core", "clkbuf_leaf_155_clk_core",
  "clkbuf_leaf_156_clk_core", "gate_skew17140", "gate_skew17143", "gate_skew17145", "gate_skew17146",
  "gate_skew17147", "gate_skew17148", "gate_skew17151", "gate_skew17152", "gate_skew17153", "gate_skew17154",
  "gate_skew17157", "gate_skew17160", "gate_skew17161", "gate_skew17162", "gate_skew17163", "gate_skew17164",
  "gate_skew17165", "gate_skew17168", "gate_skew17169", "gate_skew17170", "gate_skew17171", "gate_skew17172",
  "gate_skew17173", "gate_skew17179", "gate_skew17180", "gate_skew17181", "gate_skew17188", "gate_skew17195",
  "gate_skew17196", "gate_skew17204", "gate_skew17211", "gate_skew17212", "gate_skew17214", "gate_skew17220",
  "gate_skew17227", "gate_skew17228", "gate_skew17230", "gate_skew17233", "gate_skew17236", "gate_skew17244",
  "gate_skew17245", "gate_skew17246", "u_bucket.u_advance_gate.u_cell", 'u_ingress.g_beat_slice\[0\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[1\].u_gate.u_cell', 'u_ingress.g_beat_slice\[2\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[3\].u_gate.u_cell', 'u_ingress.g_beat_slice\[4\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[5\].u_gate.u_cell', 'u_ingress.g_beat_slice\[6\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[7\].u_gate.u_cell', 'u_ingress.g_p1_slice\[0\].u_gate.u_cell',
  'u_ingress.g_p1_slice\[1\].u_gate.u_cell', 'u_ingress.g_p1_slice\[2\].u_gate.u_cell',
  'u_ingress.g_p1_slice\[3\].u_gate.u_cell', 'u_ingress.g_p1_slice\[4\].u_gate.u_cell',
  'u_ingress.g_p1_slice\[5\].u_gate.u_cell', 'u_ingress.g_p1_slice\[6\].u_gate.u_cell',
  'u_ingress.g_p1_slice\[7\].u_gate.u_cell', 'u_ingress.g_stage\[2\].g_slice\[0\].u_data_gate.u_cell',
  'u_ingress.g_stage\[2\].g_slice\[1\].u_data_gate.u_cell', 'u_ingress.g_stage\[2\].g_slice\[2\].u_data_gate.u_cell',
  'u_ingress.g_stage\[2\].g_slice\[3\].u_data_gate.u_cell', 'u_ingress.g_stage\[2\].g_slice\[4\].u_data_gate.u_cell',
  'u_ingress.g_stage\[2\].g_slice\[5\].u_data_gate.u_cell', 'u_ingress.g_stage\[2\].g_slice\[6\].u_data_gate.u_cell',
  'u_ingress.g_stage\[2\].g_slice\[7\].u_data_gate.u_cell', 'u_ingress.g_stage\[3\].g_slice\[0\].u_data_gate.u_cell',
  'u_ingress.g_stage\[3\].g_slice\[1\].u_data_gate.u_cell', 'u_ingress.g_stage\[3\].g_slice\[2\].u_data_gate.u_cell',
  'u_ingress.g_stage\[3\].g_slice\[3\].u_data_gate.u_cell', 'u_ingress.g_stage\[3\].g_slice\[4\].u_data_gate.u_cell',
  'u_ingress.g_stage\[3\].g_slice\[5\].u_data_gate.u_cell', 'u_ingress.g_stage\[3\].g_slice\[6\].u_data_gate.u_cell',
  'u_ingress.g_stage\[3\].g_slice\[7\].u_data_gate.u_cell', 'u_ingress.g_stage\[4\].g_slice\[0\].u_data_gate.u_cell',
  'u_ingress.g_stage\[4\].g_slice\[1\].u_data_gate.u_cell', 'u_ingress.g_stage\[4\].g_slice\[2\].u_data_gate.u_cell',
  'u_ingress.g_stage\[4\].g_slice\[3\].u_data_gate.u_cell', 'u_ingress.g_stage\[4\].g_slice\[4\].u_data_gate.u_cell',
  'u_ingress.g_stage\[4\].g_slice\[5\].u_data_gate.u_cell', 'u_ingress.g_stage\[4\].g_slice\[6\].u_data_gate.u_cell',
  'u_ingress.g_stage\[4\].g_slice\[7\].u_data_gate.u_cell', 'u_ingress.g_stage\[5\].g_slice\[0\].u_data_gate.u_cell',
  'u_ingress.g_stage\[5\].g_slice\[1\].u_data_gate.u_cell', 'u_ingress.g_stage\[5\].g_slice\[2\].u_data_gate.u_cell',
  'u_ingress.g_stage\[5\].g_slice\[3\].u_data_gate.u_cell', 'u_ingress.g_stage\[5\].g_slice\[4\].u_data_gate.u_cell',
  'u_ingress.g_stage\[5\].g_slice\[5\].u_data_gate.u_cell', 'u_ingress.g_stage\[5\].g_slice\[6\].u_data_gate.u_cell',
  'u_ingress.g_stage\[5\].g_slice\[7\].u_data_gate.u_cell', "u_ingress.u_middle_gate.u_cell",
  "u_ingress.u_p1_gate.u_cell"]
reason = "new size or flavour from the ECO, for the enables of the late clock gates and the late ends of the response paths; same nets and places"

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
