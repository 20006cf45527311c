# Edits to a routed design keep the unchanged cells where they are and leave the router only the
# nets that the edits touched. The layout is noted before the edits and compared after them.
proc note_layout {} {
  global noted_location noted_master noted_pins
  array unset noted_location
  array unset noted_master
  array unset noted_pins
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set noted_location([$inst getName]) [$inst getLocation]
    set noted_master([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    set noted_pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

# New and resized cells are legalised with the others locked. Returns their count.
proc legalize_edits {} {
  global noted_master
  set changed 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists noted_master($name)] || $noted_master($name) ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# The wires of every net whose pins changed, moved or were resized are removed. Returns their count.
proc unwire_edits {} {
  global noted_location noted_master noted_pins
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set touched [expr {![info exists noted_pins($name)] || $noted_pins($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![info exists noted_location($cell)] || $noted_location($cell) ne [$inst getLocation]
          || $noted_master($cell) ne [[$inst getMaster] getName]} {
        set touched 1
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  return $unwired
}
