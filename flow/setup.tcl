source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The slow corner sets the units and carries setup; the fast one is for hold.
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform prices clock wires at 51 ohm/um; the trunk and the trees run on M5, which has 19.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

# The layout is timed with scan enable free, so that the shift paths into SI get their hold repair
# along with the functional ones; sign-off's modes hold scan_en by case analysis. Scan enable
# itself only has to settle within a shift cycle of 5 ns, about five functional cycles.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -from [get_ports scan_en]
}

# Once the tree is built, clocks are propagated and port budgets count from the mean arrival.
proc load_stage {db {tree_built 0}} {
  read_physical
  read_corners
  read_db $db
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC_FUNC)
  free_scan_enable
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {dir name} {
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog -remove_cells $::env(TAP_CELL_NAME) $dir/$name.v
}

proc find_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
