source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

# A floorplan is judged on the built tree's database by a global route alone, with the flow's
# layers and adjustment, before any repair after the tree.
set out $::env(PLAN_DIR)
load_stage $::env(CTS_DIR)/$::env(DESIGN_NAME).odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $out global_route
report_wire_length -summary -global_route > $out/wire_length.rpt

# GUIDES BY GCELL
# Each layer's demand in a gcell is the number of route guides that run through it along the
# layer's direction, and its capacity the tracks across it less the flow's adjustment. A guide of
# one gcell is a via or pin stub and is not counted.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

proc cell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set x0 [cell_index $xs [$box xMin]]
    set x1 [cell_index $xs [expr {[$box xMax] - 1}]]
    set y0 [cell_index $ys [$box yMin]]
    set y1 [cell_index $ys [expr {[$box yMax] - 1}]]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? $x0 == $x1 : $y0 == $y1} {
      continue
    }
    for {set i $x0} {$i <= $x1} {incr i} {
      for {set j $y0} {$j <= $y1} {incr j} {
        if {[info exists demand($layer,$i,$j)]} {
          incr demand($layer,$i,$j)
        } else {
          set demand($layer,$i,$j) 1
        }
      }
    }
  }
}

set file [open $out/gcells.txt w]
puts $file "layer direction capacity_per_um gcell_x_um gcell_y_um"
for {set level 2} {$level <= 7} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set pitch [um [$layer getPitch]]
  puts $file [format "M%d %s %.4f" $level [string tolower [$layer getDirection]] \
    [expr {(1.0 - $::env(ROUTING_LAYER_ADJUSTMENT)) / $pitch}]]
}
puts $file "gcells"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set line [format "%.3f %.3f %.3f %.3f" [um [lindex $xs $i]] [um [lindex $ys $j]] \
      [um [lindex $xs [expr {$i + 1}]]] [um [lindex $ys [expr {$j + 1}]]]]
    for {set level 2} {$level <= 7} {incr level} {
      set key M$level,$i,$j
      append line " " [expr {[info exists demand($key)] ? $demand($key) : 0}]
    }
    puts $file $line
  }
}
close $file

write_def $out/$::env(DESIGN_NAME).def
