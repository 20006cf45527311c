# fde_slice release 1.2 with a second unique word, as a functional ECO on release 1.2's final
# database. The RTL is the patched copy that make writes, and files.synth its resynthesis.
include = "signoff/fde_slice_uw2.limits.toml"
design = "design_uw2.json"
patience = 3

[files]
synth = "build/fde_slice_uw2/synth/fde_slice.v"
def = "build/fde_slice_uw2/eco_uw2/fde_slice.def"
gds = "build/fde_slice_uw2/eco_uw2/fde_slice.gds"

# Against release 1.2's final layout, no port, placed cell, pin or outline may change. The ECO
# places its cells on sites that filler and decap held and removes only the fill under them, which
# placement does not count: the removed cells are listed in eco/uw2_removed_fill.txt.
[frozen]
start = "build/fde_slice/metal_eco/fde_slice.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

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
committed = "views/fde_slice_uw2.lef"
built = "build/fde_slice_uw2/views/fde_slice_uw2.lef"

[[rebuilt]]
committed = "views/fde_slice_uw2_SS.lib"
built = "build/fde_slice_uw2/views/fde_slice_uw2_SS.lib"

[[rebuilt]]
committed = "views/fde_slice_uw2_TT.lib"
built = "build/fde_slice_uw2/views/fde_slice_uw2_TT.lib"

[[rebuilt]]
committed = "views/fde_slice_uw2_FF.lib"
built = "build/fde_slice_uw2/views/fde_slice_uw2_FF.lib"

[power]
workload = "test=workload"
