# Pipeline stages of the buses between units are placed where the level's settings put them, since
# the placer, which sees equal wire wherever a stage lies between its ends, gathers them at one end.
# STAGE_PLACES lists a regular expression on the instance name (without escapes) and a place in um
# from the die's origin. The matching registers leave any unit region, stand in a block of rows
# at the place and are held there through the timing-driven placement; stage_places_release
# frees them afterwards for legalization and repair.
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set stage_cells {}

foreach {pattern x y} $::env(STAGE_PLACES) {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "stage places: no instance matches $pattern"
  }

  # Eight cells a row, rows upward from the place.
  set index 0
  foreach inst $members {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    set cell_x [expr {$x + ($index % 8) * 20 * $site_width}]
    set cell_y [expr {$y + ($index / 8) * $row_height}]
    $inst setLocation [dbu $cell_x] [dbu $cell_y]
    $inst setPlacementStatus FIRM
    lappend stage_cells $inst
    incr index
  }
  puts "stage places: [llength $members] cells of $pattern at $x $y um"
}

proc stage_places_release {} {
  global stage_cells
  foreach inst $stage_cells {
    $inst setPlacementStatus PLACED
  }
}
