source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Registers and clock gates on the clock port's own net; none once a tree is built.
proc sinks_on_clock_port {} {
  set count 0
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[regexp {^(S?DF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Extracted parasitics where the database holds wires, else estimates from placement.
proc load_parasitics {spef} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
      read_spef $spef
      return "extracted parasitics"
    }
  }
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}
