# fde_slice release 1.2 with a second unique word, as a functional ECO on release 1.2's final
# database. The RTL is the patched copy that make writes, and files.synth its resynthesis.
include = "signoff/fde_slice_uw2.limits.toml"
design = "design_uw2.json"
patience = 3

[files]
synth = "build/fde_slice_uw2/synth/fde_slice.v"
def = "build/fde_slice_uw2/eco_uw2/fde_slice.def"
gds = "build/fde_slice_uw2/eco_uw2/fde_slice.gds"

# Against release 1.2's final layout, no port, placed cell, pin or outline may change. The base
# layers are kept too, which makes sign-off count filler and decap (placement does not): the only
# changes allowed there are the edit's cells (named uw2_*, and its scan flops by their registers)
# on sites that filler and decap held, and the removal of those 109 filler and decap cells, each
# named below as in eco/uw2_removed_fill.txt, which make LEVEL=fde_slice_uw2 removed-fill writes
# from the ECO stage.
[frozen]
start = "build/fde_slice/metal_eco/fde_slice.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO's 72 gates and buffer and 123 filler cells (uw2_*) and its 8 scan flops, named as their registers, stand on the sites of 109 filler and decap cells of release 1.2, which the ECO stage removed"
except = [
  "uw2_*",
  "u_config.packet_uw_b*", "u_config.set_uw_b*", "u_input.block_uw_b*", "u_input.sign_b_*",
  "u_phase.u_cfg.g_bank*.bank_uw_b*",
  "FILLER_155_5014", "FILLER_155_5024", "FILLER_157_4993", "FILLER_171_5286", "FILLER_171_5300",
  "FILLER_172_5259", "FILLER_173_5249", "FILLER_173_5271", "FILLER_175_5274", "FILLER_175_5296",
  "FILLER_176_5278", "FILLER_176_5284", "FILLER_176_5290", "FILLER_176_5292", "FILLER_178_5300",
  "FILLER_180_5414", "FILLER_180_5436", "FILLER_180_5466", "FILLER_181_5477", "FILLER_181_5521",
  "FILLER_183_4895", "FILLER_183_4917", "FILLER_183_5492", "FILLER_184_5526", "FILLER_184_5540",
  "FILLER_184_5544", "FILLER_184_5561", "FILLER_185_5473", "FILLER_185_5514", "FILLER_185_5536",
  "FILLER_185_5538", "FILLER_186_5536", "FILLER_187_5513", "FILLER_187_5519", "FILLER_196_4847",
  "FILLER_196_4869", "FILLER_196_4883", "FILLER_207_1617", "FILLER_209_1091", "FILLER_209_1113",
  "FILLER_209_1119", "FILLER_209_1129", "FILLER_209_1593", "FILLER_209_1615", "FILLER_209_1625",
  "FILLER_209_1627", "FILLER_210_1122", "FILLER_210_1128", "FILLER_210_1609", "FILLER_211_1106",
  "FILLER_211_1112", "FILLER_211_1576", "FILLER_211_1590", "FILLER_211_1594", "FILLER_211_1604",
  "FILLER_211_1626", "FILLER_212_1107", "FILLER_212_1129", "FILLER_212_1591", "FILLER_212_1593",
  "FILLER_213_1089", "FILLER_213_1103", "FILLER_213_1105", "FILLER_213_1117", "FILLER_213_1598",
  "FILLER_213_1620", "FILLER_213_1630", "FILLER_214_1093", "FILLER_214_1107", "FILLER_214_4812",
  "FILLER_215_4816", "FILLER_216_1631", "FILLER_216_1633", "FILLER_217_1587", "FILLER_218_1572",
  "FILLER_218_1576", "FILLER_218_1582", "FILLER_218_1628", "FILLER_218_4798", "FILLER_219_1135",
  "FILLER_219_1157", "FILLER_220_1107", "FILLER_222_1096", "FILLER_222_1140", "FILLER_222_1162",
  "FILLER_222_1225", "FILLER_224_1025", "FILLER_225_1126", "FILLER_226_1028", "FILLER_226_1050",
  "FILLER_226_1075", "FILLER_226_1097", "FILLER_226_1103", "FILLER_226_1105", "FILLER_227_1096",
  "FILLER_227_1138", "FILLER_227_1160", "FILLER_231_1544", "FILLER_231_1566", "FILLER_231_4767",
  "FILLER_232_1605", "FILLER_232_1615", "FILLER_232_1617", "FILLER_233_1672", "FILLER_241_1590",
  "FILLER_243_1468", "FILLER_243_1474", "FILLER_244_1422", "FILLER_245_1388"
]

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
