# SPARE CELLS
# Spares for metal-only changes after tape-out: groups of the gates, a flop and, in every second
# group, a clock gate, which a late fix typically needs. The groups stand on a grid of
# SPARE_COLUMNS along the strip and SPARE_ROWS across it, so that every stretch of logic has one
# within about a tenth of the length. A grid point on a macro moves across the strip to the
# nearest free rows, and a group in a unit region joins the region, which would otherwise push it
# out. Every input is tied low by the group's own tie cell, whose output has no load limit, and
# every output is open. The flop's clock is tied too, so it is no sink of the tree, and no chain
# takes it. The gates keep their place and size through repair; the flop is left free, because
# the tree builder stops on a flop that is kept from changes. The cells are named
# spare_<group>_<kind> and counted apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc free_height {x y} {
  global block core margin
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} {
      continue
    }
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
      set y [expr {[$box yMax] + 2 * $margin}]
    } else {
      set y [expr {[$box yMin] - 2 * $margin}]
    }
  }
  return $y
}

proc region_group {x y} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return ""
}

# Where SPARE_MIN_GAP is set, a group that lands nearer than that to an earlier one, as two grid
# points moved off one macro do, steps on away from the macro by twice the gap.
proc nearest_group {x y} {
  global group_places
  set nearest 1e30
  foreach {other_x other_y} $group_places {
    set nearest [expr {min($nearest, abs($x - $other_x) + abs($y - $other_y))}]
  }
  return $nearest
}

set group 0
set spare_cells 0
set group_places {}
for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
  for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $::env(SPARE_COLUMNS))}]
    set grid_y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $::env(SPARE_ROWS))}]
    set y [free_height $x $grid_y]
    if {[info exists ::env(SPARE_MIN_GAP)]} {
      set gap [expr {round($::env(SPARE_MIN_GAP) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
      set step [expr {$y < $grid_y ? -2 * $gap : 2 * $gap}]
      while {[nearest_group $x $y] < $gap} {
        set y [expr {$y + $step}]
      }
    }
    lappend group_places $x $y
    set region [region_group $x $y]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_TIE)] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    set members $::env(SPARE_GROUP)
    if {$group % 2 == 0} {
      lappend members $::env(SPARE_CLOCK_GATE)
    }
    foreach master $members {
      set kind [lindex [split $master _] 0]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$region ne ""} {
        $region addInst $inst
      }
      if {![string match SDF* $master]} {
        $inst setDoNotTouch 1
      }
      incr spare_cells
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    if {$region ne ""} {
      $region addInst $tie
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    incr spare_cells
    incr group
  }
}
global_connect
puts "spares: $group groups, $spare_cells cells"
