source [file join [file dirname [info script]] layout.tcl]

# TYPICAL CORNER
read_physical
foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(OWN_DB)
read_constraints $::env(SDC_FUNC)

# CLOCK
# Before the tree the clock port drives thousands of pins itself, and its slew would be that of
# one buffer, so the clock stays ideal until a tree is built.
if {[sinks_on_clock_port] == 0} {
  set_propagated_clock [all_clocks]
  set clock "propagated clock"
} else {
  set clock "ideal clock, no tree"
}
set parasitics [load_parasitics [file rootname $::env(OWN_REPORT)].spef]

# ACTIVITY
read_vcd -scope activity_tb/dut -nets $::env(OWN_VCD)
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  error "power: no activity annotation in: $annotation"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]

# POWER
with_output_to_variable text {report_power -digits 6}
# The Clock group is the clock network: its buffers, clock gates and wires, without the registers'
# clock pins, which count as Sequential.
foreach group {Sequential Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
    error "power: no $group row in the power report"
  }
}
set cells_mw [expr {1000 * ($watts(Total) - $watts(Macro) - $watts(Pad))}]

set report [open $::env(OWN_REPORT) w]
puts $report "netlist $::env(OWN_STAGE)"
puts $report "conditions $parasitics, $clock"
puts $report [format "annotated_pct %.1f" $annotated_pct]
puts $report [format "total_mw %.3f" [expr {1000 * $watts(Total)}]]
puts $report [format "macro_mw %.3f" [expr {1000 * $watts(Macro)}]]
puts $report [format "cells_mw %.3f" $cells_mw]
puts $report [format "clock_mw %.3f" [expr {1000 * $watts(Clock)}]]
puts $report [format "sequential_mw %.3f" [expr {1000 * $watts(Sequential)}]]
close $report
