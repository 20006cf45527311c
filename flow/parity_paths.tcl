source [file join [file dirname [info script]] setup.tcl]

# ONE CORNER
# Setup is read at SS and hold at FF, each in a session of its own.
read_physical
foreach lib [concat $::env(PATHS_LIBS) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/$::env(DESIGN_NAME).odb
# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_DIR)/$::env(DESIGN_NAME).spef
set check [expr {$::env(PATHS_CORNER) eq "SS" ? "max" : "min"}]

# PARITY PATHS
# Each stretch of the weight words and their check, from the tables' reads to the flag's pin.
set stretches {
  "table read to read register"    {u_store.u_wgt0.u_ram u_store.u_wgt1.u_ram}   {u_store.weight_read*}
  "read register to check"         {u_store.weight_read*}                          {u_fdstage.wgt_error* u_fdstage.check_*}
  "check to decoder"               {u_fdstage.wgt_error* u_fdstage.check_*}        {u_config.g_error_stage?0?.*}
  "decoder return to set state"    {u_config.g_error_stage?1?.*}                   {u_config.*}
  "check to scheduler"             {u_fdstage.wgt_error* u_fdstage.check_*}        {u_sched.g_error_stage?0?.*}
  "scheduler return to table"      {u_sched.g_error_stage?1?.*}                    {u_sched.*}
  "decoder parity to weight stage" {u_config.*}                                    {u_config.g_weight_stage?0?.*}
  "weight stage to table write"    {u_config.g_weight_stage?1?.*}                  {u_store.*}
  "store write to table"           {u_store.weight_w*}                             {u_store.u_wgt0.u_ram u_store.u_wgt1.u_ram}
}
set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-32s %9s  %s" "stretch, $::env(PATHS_CORNER) [expr {$check eq "max" ? "setup" : "hold"}]" "slack ps" "path"]
# Scan inputs are left out: their shift paths belong to the test mode.
foreach {name from to} $stretches {
  set path ""
  foreach candidate [find_timing_paths -path_delay $check -from [get_cells $from] -to [get_cells $to] \
      -group_path_count 200 -endpoint_path_count 1] {
    if {![string match */SI [get_full_name [[$candidate vertex] pin]]]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} {
    error "parity paths: no path for $name"
  }
  puts $report [format "%-32s %9.1f  %s to %s" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [[[$path path] start_path] pin]] [get_full_name [[$path vertex] pin]]]
}
set paths [find_timing_paths -path_delay $check -to [get_ports m_status_parity] -group_path_count 1]
if {![llength $paths]} {
  error "parity paths: no path to m_status_parity"
}
set path [lindex $paths 0]
puts $report [format "%-32s %9.1f  %s to %s" "flag register to pin" [expr {[$path slack] * 1e12}] \
  [get_full_name [[[$path path] start_path] pin]] m_status_parity]
close $report
