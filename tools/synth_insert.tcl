# The logic that an ECO inserts, built on its own for area, with the block's libraries and bars.
set out $::env(INSERT_DIR)

set_thread_count 1

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

read_rtl -top $::env(INSERT_TOP) {*}$::env(INSERT_FILES)
set_keep_hierarchy -as_named [lmap unit $::env(INSERT_UNITS) {string cat $unit /*}]

synthesize -effort 2 -goal area

write_netlist -flat -paths $out/$::env(INSERT_TOP).v
report_cell_usage -flat > $out/cell_usage.rpt
