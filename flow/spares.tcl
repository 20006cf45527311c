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

# Where SPARE_SIDEWAYS is set, a point on a macro moves to the nearest free place beside it, east
# or west, or across the core as above, so that the rows beside a macro keep their group.
proc macro_at {x y} {
  global block margin
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
      return $box
    }
  }
  return ""
}

proc free_place {x y} {
  global core margin
  set box [macro_at $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  set best {}
  foreach side_x [list [expr {[$box xMin] - 2 * $margin}] [expr {[$box xMax] + 2 * $margin}]] {
    if {$side_x >= [$core xMin] && $side_x <= [$core xMax] && [macro_at $side_x $y] eq ""} {
      lappend best [list [expr {abs($side_x - $x)}] $side_x $y]
    }
  }
  set across_y [free_height $x $y]
  if {[macro_at $x $across_y] eq ""} {
    lappend best [list [expr {abs($across_y - $y)}] $x $across_y]
  }
  if {[llength $best] == 0} {
    error "spares: no free place near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lrange [lindex [lsort -real -index 0 $best] 0] 1 2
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
    if {[info exists ::env(SPARE_SIDEWAYS)] && $::env(SPARE_SIDEWAYS)} {
      lassign [free_place $x $grid_y] x y
    } else {
      set y [free_height $x $grid_y]
    }
    # A step that would land on a macro goes the other way, or east or west, instead.
    if {[info exists ::env(SPARE_MIN_GAP)]} {
      set gap [expr {round($::env(SPARE_MIN_GAP) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
      set step [expr {$y < $grid_y ? -2 * $gap : 2 * $gap}]
      set steps 0
      while {[nearest_group $x $y] < $gap} {
        if {[incr steps] > 20} {
          error "spares: group $group finds no place clear of the others"
        }
        set moved 0
        foreach {dx dy} [list 0 $step 0 [expr {-$step}] [expr {2 * $gap}] 0 [expr {-2 * $gap}] 0] {
          if {[macro_at [expr {$x + $dx}] [expr {$y + $dy}]] eq ""} {
            set x [expr {$x + $dx}]
            set y [expr {$y + $dy}]
            set moved 1
            break
          }
        }
        if {!$moved} {
          error "spares: group $group has no free step near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
        }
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
