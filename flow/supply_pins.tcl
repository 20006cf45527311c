# The grid generator makes each M7 strap a pin over its whole length, so a drop analysis would feed
# the block all along its straps. Each pin is cut down to the shapes where one of its M7 straps
# crosses one of the top's M8 straps of the same net, the only places where the top can feed it.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {$top_strap_width / 2}]

foreach {name offset} $top_strap_offsets {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set crossings 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      set bottom [um [$wire yMin]]
      set top [um [$wire yMax]]
      for {set y [expr {[um [$die yMin]] + $offset}]} {$y + $half_width <= $top} {set y [expr {$y + $top_strap_pitch}]} {
        if {$y - $half_width < $bottom} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$wire xMin] [dbu [expr {$y - $half_width}]] [$wire xMax] [dbu [expr {$y + $half_width}]]
        $bpin setPlacementStatus FIRM
        incr crossings
      }
    }
  }
  if {$crossings == 0} {
    error "supply pins: no M7 strap of $name meets an M8 strap"
  }
  puts "supply pins: $name on $crossings crossings"
}
