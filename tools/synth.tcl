set out $::env(SYNTH_DIR)
set top $::env(DESIGN_NAME)

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units and the first Vt gives flops and clock buffers, so LVT leads.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# DESIGN
# A level's defines, such as the speed grade's, select its RTL.
foreach name $::env(RTL_DEFINES) {
  read_rtl -define $name
}
read_rtl -top $top {*}$::env(RTL_FILES)

# Every unit stays a module of its own so that cells carry the unit in their names.
set_keep_hierarchy -as_named [lmap unit $::env(UNIT_INSTANCES) {string cat $unit /*}]

# Registers pair by name with the RTL, which the sign-off RTL check and the scan swap rely on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Always-enabled clock gates are kept as instantiated.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
