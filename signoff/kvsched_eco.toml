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
except = ["clkbuf_0__013090_", "clkbuf_0__013094_", "clkbuf_0__013098_", "clkbuf_0__013107_", "clkbuf_0__013121_",
  "clkbuf_0__013122_", "clkbuf_0__013124_", "clkbuf_0__013125_", "clkbuf_0__013127_", "clkbuf_0__013137_",
  "clkbuf_0__013138_", "clkbuf_0__013139_", "clkbuf_0__013140_", "clkbuf_0__013141_", "clkbuf_0__013142_",
  "clkbuf_0__013143_", "clkbuf_0__013144_", "clkbuf_2_0__f__013090_", "clkbuf_2_0__f__013137_",
  "clkbuf_2_1__f__013090_", "clkbuf_2_1__f__013137_", "clkbuf_2_2__f__013090_", "clkbuf_2_2__f__013137_",
  "clkbuf_2_3__f__013090_", "clkbuf_2_3__f__013137_", "clkbuf_leaf_0__013090_", "clkbuf_leaf_0__013094_",
  "clkbuf_leaf_0__013098_", "clkbuf_leaf_0__013107_", "clkbuf_leaf_0__013121_", "clkbuf_leaf_0__013122_",
  "clkbuf_leaf_0__013124_", "clkbuf_leaf_0__013125_", "clkbuf_leaf_0__013127_", "clkbuf_leaf_0__013133_",
  "clkbuf_leaf_0__013134_", "clkbuf_leaf_0__013135_", "clkbuf_leaf_0__013136_", "clkbuf_leaf_0__013137_",
  "clkbuf_leaf_0__013138_", "clkbuf_leaf_0__013139_", "clkbuf_leaf_0__013140_", "clkbuf_leaf_0__013141_",
  "clkbuf_leaf_0__013142_", "clkbuf_leaf_0__013143_", "clkbuf_leaf_0__013144_", "clkbuf_leaf_1__013090_",
  "clkbuf_leaf_1__013094_", "clkbuf_leaf_1__013098_", "clkbuf_leaf_1__013107_", "clkbuf_leaf_1__013121_",
  "clkbuf_leaf_1__013122_", "clkbuf_leaf_1__013124_", "clkbuf_leaf_1__013125_", "clkbuf_leaf_1__013127_",
  "clkbuf_leaf_1__013133_", "clkbuf_leaf_1__013134_", "clkbuf_leaf_1__013135_", "clkbuf_leaf_1__013136_",
  "clkbuf_leaf_1__013137_", "clkbuf_leaf_1__013138_", "clkbuf_leaf_1__013139_", "clkbuf_leaf_1__013140_",
  "clkbuf_leaf_1__013141_", "clkbuf_leaf_1__013142_", "clkbuf_leaf_1__013143_", "clkbuf_leaf_1__013144_",
  "clkbuf_leaf_2__013090_", "clkbuf_leaf_2__013094_", "clkbuf_leaf_2__013098_", "clkbuf_leaf_2__013107_",
  "clkbuf_leaf_2__013121_", "clkbuf_leaf_2__013122_", "clkbuf_leaf_2__013137_", "clkbuf_leaf_2__013138_",
  "clkbuf_leaf_2__013139_", "clkbuf_leaf_2__013140_", "clkbuf_leaf_2__013141_", "clkbuf_leaf_2__013142_",
  "clkbuf_leaf_2__013143_", "clkbuf_leaf_2__013144_", "clkbuf_leaf_3__013090_", "clkbuf_leaf_3__013094_",
  "clkbuf_leaf_3__013098_", "clkbuf_leaf_3__013107_", "clkbuf_leaf_3__013121_", "clkbuf_leaf_3__013122_",
  "clkbuf_leaf_3__013137_", "clkbuf_leaf_3__013138_", "clkbuf_leaf_3__013139_", "clkbuf_leaf_4__013090_",
  "clkbuf_leaf_4__013121_", "clkbuf_leaf_4__013122_", "clkbuf_leaf_4__013137_", "clkbuf_leaf_4__013138_",
  "clkbuf_leaf_5__013090_", "clkbuf_leaf_5__013121_", "clkbuf_leaf_5__013122_", "clkbuf_leaf_5__013137_",
  "clkbuf_leaf_5__013138_", "clkbuf_leaf_6__013090_", "clkbuf_leaf_6__013138_", "clkbuf_leaf_7__013090_",
  "clkbuf_leaf_8__013090_", "clkbuf_leaf_9__013090_", "clkbuf_leaf_10__013090_", "clkbuf_leaf_11__013090_",
  "clkbuf_leaf_101_clk_core", "clkbuf_leaf_123_clk_core", "clkbuf_leaf_140_clk_core", "gate_skew20425",
  "gate_skew20428", "gate_skew20430", "gate_skew20431", "gate_skew20434", "gate_skew20437", "gate_skew20440",
  "gate_skew20442", "gate_skew20443", "gate_skew20446", "gate_skew20449", "gate_skew20569", "gate_skew20572",
  "u_bucket.u_advance_gate.u_cell", 'u_ingress.g_beat_slice\[0\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[1\].u_gate.u_cell', 'u_ingress.g_beat_slice\[2\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[3\].u_gate.u_cell', 'u_ingress.g_beat_slice\[4\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[5\].u_gate.u_cell', 'u_ingress.g_beat_slice\[6\].u_gate.u_cell',
  'u_ingress.g_beat_slice\[7\].u_gate.u_cell', 'u_ingress.g_p1_slice\[0\].u_gate.u_cell',
  'u_ingress.g_p1_slice\[2\].u_gate.u_cell', 'u_ingress.g_p1_slice\[3\].u_gate.u_cell',
  'u_ingress.g_p1_slice\[4\].u_gate.u_cell', 'u_ingress.g_p1_slice\[5\].u_gate.u_cell',
  'u_ingress.g_p1_slice\[6\].u_gate.u_cell', 'u_ingress.g_p1_slice\[7\].u_gate.u_cell',
  'u_ingress.g_stage\[3\].g_slice\[3\].u_data_gate.u_cell', 'u_ingress.g_stage\[4\].g_slice\[3\].u_data_gate.u_cell',
  'u_ingress.g_stage\[5\].g_slice\[3\].u_data_gate.u_cell', "u_ingress.u_middle_gate.u_cell",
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
