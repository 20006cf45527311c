# A pin edge keeps its channel free of other macros, any other edge its halo.
proc gap_between {west_pins east_pins} {
  global macro_channel macro_halo
  expr {($west_pins eq "east" ? $macro_channel : $macro_halo) + ($east_pins eq "west" ? $macro_channel : $macro_halo)}
}

foreach {name master pattern pins} $macros {
  set insts [find_insts $master $pattern]
  if {[llength $insts] != 1} {
    error "macro $name: [llength $insts] instances of $master match $pattern"
  }
  set macro_inst($name) [lindex $insts 0]
  set macro_pins($name) $pins
}

set core [[ord::get_db_block] getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# Macro pins are on tracks where the origin is a multiple of the M4 pitch, so a north macro may
# stand up to one pitch below the core edge.
set pin_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]

# Each row is laid out west to east from its centre, or from its west x where one is given, and
# slid to stay inside the core.
foreach {edge centre names} $macro_rows {
  set row_width 0.0
  set previous ""
  foreach name $names {
    set master [$macro_inst($name) getMaster]
    if {$previous ne ""} {
      set row_width [expr {$row_width + [gap_between $macro_pins($previous) $macro_pins($name)]}]
    }
    set row_width [expr {$row_width + [um [$master getWidth]]}]
    set previous $name
  }
  if {[dict exists $macro_row_west [lindex $names 0]]} {
    set x [dict get $macro_row_west [lindex $names 0]]
  } else {
    set x [expr {$core_left + $centre * $core_width - $row_width / 2}]
  }
  set x [expr {min(max($x, $core_left), $core_right - $row_width)}]
  set x [expr {$core_left + $site_width * floor(($x - $core_left) / $site_width)}]

  set previous ""
  foreach name $names {
    set inst $macro_inst($name)
    set master [$inst getMaster]
    if {$previous ne ""} {
      set x [expr {$x + [gap_between $macro_pins($previous) $macro_pins($name)]}]
    }
    set y [expr {$edge eq "south" ? $core_bottom : $core_top - [um [$master getHeight]]}]
    set y [expr {$pin_pitch * floor($y / $pin_pitch + 1e-6)}]
    set orientation [expr {$macro_pins($name) eq "west" ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [um [$master getWidth]]}]
    set previous $name
  }
}
