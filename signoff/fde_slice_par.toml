# fde_slice with parity on the weight tables: the RTL with the define FDE_WGT_PARITY, at 909 ps, laid
# out afresh in the strip's die and core, with one more output pin.
include = "signoff/fde_slice_par.limits.toml"
design = "design_par.json"
patience = 3

[files]
synth = "build/fde_slice_par/synth/fde_slice.v"
def = "build/fde_slice_par/final/fde_slice.def"
gds = "build/fde_slice_par/final/fde_slice.gds"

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
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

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
committed = "views/fde_slice_par.lef"
built = "build/fde_slice_par/views/fde_slice_par.lef"

[[rebuilt]]
committed = "views/fde_slice_par_*.lib"
built = "build/fde_slice_par/views/fde_slice_par_*.lib"

[power]
workload = "test=workload"
