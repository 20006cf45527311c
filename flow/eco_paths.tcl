source [file join [file dirname [info script]] setup.tcl]

# ONE CORNER
# Setup is read at SS and hold at FF, each in a session of its own, in both modes.
read_physical
foreach lib [concat $::env(PATHS_LIBS) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {func shift} {
  define_scene ${mode}_corner -mode $mode -liberty [concat $::env(PATHS_LIBS) $::env(MACRO_LIB_FILES)]
}
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $::env(LAYOUT_DIR)/$::env(DESIGN_NAME).spef
set check [expr {$::env(PATHS_CORNER) eq "SS" ? "max" : "min"}]

# NEW LOGIC
# Paths through an output of an inserted cell, or into a new register, grouped by the unit whose
# new cells they cross.
source $::env(ECO_UW2_INSERT)
set new_registers [lmap {name gate} $insert_registers {string map {[ \\[ ] \\]} $name}]

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-6s %-9s %9s  %s" mode unit "slack ps" "path, $::env(PATHS_CORNER) [expr {$check eq "max" ? "setup" : "hold"}]"]
foreach mode {func shift} {
  set_mode $mode
  set scene ${mode}_corner
  foreach unit {u_config u_input u_phase} {
    set outputs [get_pins -quiet -filter "direction == output" uw2_${unit}_*/*]
    set inputs {}
    foreach name $new_registers {
      if {[string match $unit.* $name]} {
        lappend inputs {*}[get_pins -quiet $name/D] {*}[get_pins -quiet $name/SI]
      }
    }
    set paths [concat [find_timing_paths -path_delay $check -through $outputs -scenes $scene -group_path_count 1] \
                      [find_timing_paths -path_delay $check -to $inputs -scenes $scene -group_path_count 1]]
    if {![llength $paths]} {
      error "eco paths: no path through the new logic of $unit"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [$path slack] $path}]] 0 1]
    puts $report [format "%-6s %-9s %9.1f  %s to %s" $mode $unit [expr {[$worst slack] * 1e12}] \
      [get_full_name [[[$worst path] start_path] pin]] [get_full_name [[$worst vertex] pin]]]
  }
}
close $report
