include = "signoff/fde_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fde_slice/synth/fde_slice.v"
def = "build/fde_slice/final/fde_slice.def"
gds = "build/fde_slice/final/fde_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"

[power]
workload = "test=workload"
