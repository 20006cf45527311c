include = "signoff/fde_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fde_slice/synth/fde_slice.v"
def = "build/fde_slice/metal_eco/fde_slice.def"
gds = "build/fde_slice/metal_eco/fde_slice.gds"

# Release 1.2 is a metal-only change on release 1.1's final layout, rebuilt from its RTL. The
# layers named here are kept as released, so the change may touch only M1, V1, M2, V2 and M3.
[frozen]
start = "build/fde_slice/final/fde_slice.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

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
committed = "views/fde_slice.lef"
built = "build/fde_slice/views/fde_slice.lef"

[[rebuilt]]
committed = "views/fde_slice_SS.lib"
built = "build/fde_slice/views/fde_slice_SS.lib"

[[rebuilt]]
committed = "views/fde_slice_TT.lib"
built = "build/fde_slice/views/fde_slice_TT.lib"

[[rebuilt]]
committed = "views/fde_slice_FF.lib"
built = "build/fde_slice/views/fde_slice_FF.lib"

[power]
workload = "test=workload"
