source [file join [file dirname [info script]] setup.tcl]

read_physical
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# UNIT TOTALS
# Flops also count at the area of their scan twins, which the floorplan swaps in.
set units [concat $::env(UNIT_INSTANCES) top]
foreach unit $units {
  foreach field {cells flops gates macros slvt area scan_area} {
    set total($unit,$field) 0
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set unit [lindex [split [$inst getName] ./] 0]
  if {$unit ni $units} {
    set unit top
  }
  set area [master_area $master]
  set scan_area $area
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $name -> size]} {
    set scan_area [master_area [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]]
  }
  incr total($unit,cells)
  if {[$master isBlock]} {
    incr total($unit,macros)
  } elseif {[string match DFF* $name]} {
    incr total($unit,flops)
  } elseif {[string match ICG* $name]} {
    incr total($unit,gates)
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr total($unit,slvt)
  }
  set total($unit,area) [expr {$total($unit,area) + $area}]
  set total($unit,scan_area) [expr {$total($unit,scan_area) + $scan_area}]
}

# REPORT
set report [open $::env(SYNTH_DIR)/units.rpt w]
set format "%-10s %8s %7s %6s %6s %6s %10s %10s"
puts $report [format $format unit cells flops gates macros slvt area_um2 scan_um2]
foreach field {cells flops gates macros slvt area scan_area} {
  set sum($field) 0
}
foreach unit $units {
  puts $report [format $format $unit $total($unit,cells) $total($unit,flops) $total($unit,gates) \
    $total($unit,macros) $total($unit,slvt) [format %.1f $total($unit,area)] [format %.1f $total($unit,scan_area)]]
  foreach field {cells flops gates macros slvt area scan_area} {
    set sum($field) [expr {$sum($field) + $total($unit,$field)}]
  }
}
puts $report [format $format total $sum(cells) $sum(flops) $sum(gates) $sum(macros) $sum(slvt) \
  [format %.1f $sum(area)] [format %.1f $sum(scan_area)]]
puts $report [format "SLVT share %.1f%% of cells" [expr {100.0 * $sum(slvt) / $sum(cells)}]]
close $report
