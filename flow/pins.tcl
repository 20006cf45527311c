# Pins are spread evenly over a span of their edge, in list order (west to east or south to north),
# each on a track of its layer. Pins beyond the span follow the last at the same step.
proc place_edge_pins {names edge span {beyond {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set layer $::env(IO_PLACER_V)
    set start [expr {[um [$core xMin]] + [lindex $span 0] * [um [$core dx]]}]
    set end [expr {[um [$core xMin]] + [lindex $span 1] * [um [$core dx]]}]
  } else {
    set layer $::env(IO_PLACER_H)
    set start [expr {[um [$core yMin]] + [lindex $span 0] * [um [$core dy]]}]
    set end [expr {[um [$core yMin]] + [lindex $span 1] * [um [$core dy]]}]
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set origin [um [lindex [$grid getGridPatternX 0] 0]]
    set pitch [um [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set origin [um [lindex [$grid getGridPatternY 0] 0]]
    set pitch [um [lindex [$grid getGridPatternY 0] 2]]
  }
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length [expr {8 * $width}]
  set step [expr {[llength $names] > 1 ? ($end - $start) / ([llength $names] - 1) : 0}]

  set index 0
  foreach name [concat $names $beyond] {
    set along [expr {$start + $index * $step}]
    set along [expr {$origin + $pitch * round(($along - $origin) / $pitch)}]
    switch $edge {
      north { set location [list $along [um [$die yMax]]]; set size [list $width $length] }
      south { set location [list $along [um [$die yMin]]]; set size [list $width $length] }
      west  { set location [list [um [$die xMin]] $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# FRONT END, NORTH
place_edge_pins [concat [bits s_axis_tdata 32] s_axis_tvalid [bits s_axis_tuser 2]] north $input_pin_span

# DECODER, SOUTH
place_edge_pins [concat [bits m_axis_tdata 32] m_axis_tvalid m_axis_tuser m_axis_tlast \
  m_status_drop m_status_reject] south $output_pin_span $output_pins_beyond

# CLOCK, RESET AND SCAN, WEST
# Each chain's input and output pins sit side by side, chain 0 lowest; the clock is at mid-height.
set west_pins {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain == $::env(SCAN_CHAINS) / 2} {
    lappend west_pins scan_en clk rst_n
  }
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $west_pins west $west_pin_span
