source [file join [file dirname [info script]] .. signoff own layout.tcl]

# TYPICAL CORNER
read_physical
foreach lib [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(COST_DB)
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $::env(COST_DIR)/typical.spef]
read_vcd -scope activity_tb/dut -nets $::env(COST_VCD)
set block [ord::get_db_block]

# PARITY REGISTERS
# The registers and clock gates that only the define adds, by their RTL names, with the netlist's
# escapes taken out.
set patterns {
  u_config.flip_*
  u_config.g_error_stage*
  u_config.g_weight_stage*data_q?32?* u_config.g_weight_stage*data_q?33?*
  u_store.weight_read*data?32?* u_store.weight_read*data?33?*
  u_store.weight_wdata?32?* u_store.weight_wdata?33?*
  u_store.weight_write_data?32?* u_store.weight_write_data?33?*
  u_fdstage.check_* u_fdstage.u_check_gate* u_fdstage.wgt_error*
  u_sched.entry_weight_error* u_sched.flag_enable* u_sched.g_error_stage* u_sched.out_weight_error*
  u_sched.u_flag_gate*
  u_output.g_command_stage*error_q* u_output.read_weight_error* u_output.m_status_parity*
}
array set member {}
set registers 0
set gates 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set member([$inst getId]) $inst
      if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
      } else {
        incr registers
      }
      break
    }
  }
}

# OWN LOGIC
# A logic cell belongs to the parity logic when every load of its output does, or is the flag's
# port; buffers that repair put in front of those loads count with them.
proc loads_in_set {inst} {
  global member
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {![info exists member([[$load getInst] getId])]} {
        return 0
      }
      incr loads
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne "m_status_parity"} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}
set logic 0
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists member([$inst getId])] || [$master isBlock] || [$master getType] ne "CORE"
        || [regexp {^(S?DF|ICG|TIE|FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    if {[loads_in_set $inst]} {
      set member([$inst getId]) $inst
      incr logic
      set grown 1
    }
  }
}

# AREA AND POWER
set area 0.0
set instances {}
foreach {id inst} [array get member] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  lappend instances [sta::find_instance [$inst getName]]
}
with_output_to_variable text {report_power -instances $instances -digits 6}
set watts 0.0
set rows 0
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
      && [string is double -strict $total]} {
    incr rows
    set watts [expr {$watts + $total}]
  }
}
with_output_to_variable text {report_power -digits 6}
if {$rows != [llength $instances]} {
  error "parity cost: $rows power rows for [llength $instances] cells"
}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> all_watts
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_watts

# The two weight memories are 0.57 um wider than the 32-bit ones, at the same height.
set macro_extra [expr {2 * (8.930 - 8.360) * 42.0}]
set report [open $::env(COST_DIR)/parity_cost.rpt w]
puts $report "Parity logic of fde_slice_par ([file tail $::env(COST_DB)], TT, $parasitics, workload activity)"
puts $report [format "registers %d, clock gates %d, logic cells %d, %d cells in all" $registers $gates $logic \
  [array size member]]
puts $report [format "cell area %.1f um2, and %.1f um2 more of weight memory outline" $area $macro_extra]
puts $report [format "power %.3f mW of %.3f mW of standard cells (%.2f%%)" [expr {1000 * $watts}] \
  [expr {1000 * ($all_watts - $macro_watts)}] [expr {100 * $watts / ($all_watts - $macro_watts)}]]
close $report
