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
  read_wire_values
  set_dont_use $::env(DONT_USE_CELLS)
}

# Wire values for estimates. A hook of the layout tool, where it has one, estimates from the kit's
# extraction rules. Otherwise the platform's values stand, with clock wires priced at M5 (19 ohm/um
# against the platform's 51), where the trunk and the trees run.
proc read_wire_values {} {
  if {[info exists ::env(PNR_ESTIMATES)] && $::env(PNR_ESTIMATES) ne ""} {
    source $::env(PNR_ESTIMATES)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
  }
}

# MODES
# The layout is timed in both modes of the constraints at both corners: functional operation in the
# scenes slow and fast, and test in shift_slow and shift_fast. In test the scan enable is timed from
# the tester, so the shift paths into SI, the scan-enable tree and the capture paths at the test
# clock are repaired along with the functional paths. Functional operation is the mode of commands.
proc read_modes {} {
  set_mode func
  read_constraints $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_slow] < 0} {
    define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
  }
  if {$::clock_tree_built} {
    set_mode shift
    set_propagated_clock [all_clocks]
  }
  set_mode func
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Once the tree is built, clocks are propagated and port budgets count from the mean arrival.
proc load_stage {db {tree_built 0}} {
  read_physical
  read_corners
  read_db $db
  set ::clock_tree_built $tree_built
  read_modes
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
