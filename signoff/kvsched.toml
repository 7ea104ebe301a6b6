include = "signoff/kvsched.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kvsched.v"
def = "build/layout/results/asap7/kvsched/base/6_final.def"
gds = "build/layout/results/asap7/kvsched/base/6_final.gds"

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

[power]
mode = "func"
workload = "test=workload"
