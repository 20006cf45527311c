# The 2:1 derivative of fde_slice for the compact top: the same RTL and clock, laid out afresh in a
# 216 x 108 um die.
include = "signoff/fde_slice_2to1.limits.toml"
design = "design_2to1.json"
patience = 3

[files]
synth = "build/fde_slice_2to1/synth/fde_slice.v"
def = "build/fde_slice_2to1/final/fde_slice.def"
gds = "build/fde_slice_2to1/final/fde_slice.gds"

# Scan ports keep the functional budgets in func; in shift every port takes the tester's 1 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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

# The hand-off views kept in views/ must equal the ones that make views writes.
[[rebuilt]]
committed = "views/fde_slice_2to1.lef"
built = "build/fde_slice_2to1/views/fde_slice_2to1.lef"

[[rebuilt]]
committed = "views/fde_slice_2to1_*.lib"
built = "build/fde_slice_2to1/views/fde_slice_2to1_*.lib"

[power]
workload = "test=workload"
