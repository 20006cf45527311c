source [file join [file dirname [info script]] .. .. flow setup.tcl]

set target_pct 54.0
set tolerance_pct 0.5
# The 1.25 GHz grade takes release 1.2's core, so its starting utilization is a result, bounded
# from above so that placement stays routable (see the grade's plan).
set grade [expr {$::env(LEVEL) eq "fde_slice_1g25"}]
set max_pct 57.0
# The 2:1 derivative and the parity derivative have fixed cores, so their starting utilization may
# lie a point either way.
set derivative [expr {$::env(LEVEL) in {fde_slice_2to1 fde_slice_par}}]
if {$derivative} {
  set tolerance_pct 1.0
}

set report [open $::env(OWN_REPORT) w]
if {![file readable $::env(OWN_DB)]} {
  puts $report "FAIL start_utilization not measured: cannot read $::env(OWN_DB)"
  close $report
  error "start utilization: no database"
}
read_physical
read_db $::env(OWN_DB)
set block [ord::get_db_block]

# AREAS
# Taps are left out: they come with the rows, not with the netlist.
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# VERDICT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$grade} {
  set figure [format "%.2f%% (cells %.1f um2 and macros %.1f um2 over a core of %.1f um2; at most %.0f%%)" \
    $utilization $cell_area $macro_area $core_area $max_pct]
  set missed [expr {$utilization > $max_pct}]
} else {
  set target [format "target %.0f%%" $target_pct]
  if {$derivative} {
    append target [format " within %.0f point" $tolerance_pct]
  }
  set figure [format "%.2f%% (cells %.1f um2 and macros %.1f um2 over a core of %.1f um2; %s)" \
    $utilization $cell_area $macro_area $core_area $target]
  set missed [expr {abs($utilization - $target_pct) > $tolerance_pct}]
}
if {$plain_flops > 0} {
  puts $report "FAIL start_utilization $figure, but $plain_flops flops have no scan yet"
} elseif {$missed} {
  puts $report "FAIL start_utilization $figure"
} else {
  puts $report "PASS start_utilization $figure"
}
close $report
if {$plain_flops > 0 || $missed} {
  error "start utilization missed"
}
