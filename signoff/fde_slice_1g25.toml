# The 1.25 GHz speed grade of fde_slice: the same RTL with the define FDE_1G25, laid out afresh in
# release 1.2's die and core, and chosen by the top through its views.
include = "signoff/fde_slice_1g25.limits.toml"
design = "design_1g25.json"
patience = 3

[files]
synth = "build/fde_slice_1g25/synth/fde_slice.v"
def = "build/fde_slice_1g25/final/fde_slice.def"
gds = "build/fde_slice_1g25/final/fde_slice.gds"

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
vars = { CLOCK_PERIOD_PS = "800" }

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
committed = "views/fde_slice_1g25.lef"
built = "build/fde_slice_1g25/views/fde_slice_1g25.lef"

[[rebuilt]]
committed = "views/fde_slice_1g25_*.lib"
built = "build/fde_slice_1g25/views/fde_slice_1g25_*.lib"

[power]
workload = "test=workload"
