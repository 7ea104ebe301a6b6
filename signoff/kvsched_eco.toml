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
except = []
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
