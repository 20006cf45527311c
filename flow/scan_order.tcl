# SCAN ORDER BY CLOCK GROUP
# Sourced once the clock tree stands. The chains are stitched again so that a flop's successor
# shares as deep a clock path as the placement allows: the flops are taken in the order of a walk
# down the tree, from the west tap to the east one, each buffer's or gate's branches nearest first,
# and each leaf's flops by nearest neighbour. The walk is cut into as many chains as there are scan
# ports, balanced within one flop, so that each chain serves one stretch of the strip. The chains
# keep their ports and the buffers at them, and repair then buffers the hops between the ports on
# the west edge and the chains' stretches.
# QN feeds the next SI, so every stage inverts, as before.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc is_scan_flop {inst} {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# THE TREE
# Each clock cell's loads: clock cells below it and scan flops.
proc clock_loads {net} {
  set cells {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_output $inst] ne ""} {
      lappend cells $inst
    } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    }
  }
  list $cells $flops
}

# The flops below a net and their centroid, kept for the walk.
proc subtree {net} {
  global subtree_flops subtree_centre
  set key [$net getName]
  if {[info exists subtree_flops($key)]} {
    return $subtree_flops($key)
  }
  lassign [clock_loads $net] cells flops
  foreach cell $cells {
    lappend flops {*}[subtree [clock_output $cell]]
  }
  set subtree_flops($key) $flops
  if {[llength $flops]} {
    set sx 0
    set sy 0
    foreach flop $flops {
      lassign [centre_of $flop] x y
      incr sx $x
      incr sy $y
    }
    set subtree_centre($key) [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
  }
  return $flops
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The walk: at each net, the leaf's own flops by nearest neighbour, then the branches below it,
# each time the one whose flops' centroid is nearest to the last flop taken.
proc walk {net} {
  global order here subtree_centre
  lassign [clock_loads $net] cells flops
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
      set d [distance [centre_of $flop] $here]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set here [centre_of $flop]
  }
  set branches {}
  foreach cell $cells {
    set output [clock_output $cell]
    if {[llength [subtree $output]]} {
      lappend branches $output
    }
  }
  while {[llength $branches]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach branch $branches {
      set d [distance $subtree_centre([$branch getName]) $here]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set branch [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    walk $branch
  }
}

set order {}
set here [list [[$block getCoreArea] xMin] [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]
for {set tap 0} {[set tap_net [$block findNet clock_tap_${tap}_clk]] ne "NULL"} {incr tap} {
  walk $tap_net
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
if {[llength $order] != $flop_count || [llength [lsort -unique $order]] != $flop_count} {
  set missed {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [lsearch -exact $order $inst] < 0} {
      lappend missed [$inst getName]
    }
  }
  error "scan order: the walk down the tree took [llength $order] flops of $flop_count, missing [lrange $missed 0 9]"
}

# THE PORTS' ENDS
# The net that feeds each chain's first SI, past the scan_in port's buffers and any inverter pair
# that repair made of one, and the load on the last flop's QN net that leads to the scan_out port.
proc si_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

proc head_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {[si_load $net] eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan order: scan_in\[$chain\] reaches no SI pin"
    }
    set net $next
  }
  return $net
}

# The walk back passes only buffers that drive nothing else, since a repair buffer on the last
# flop's output may also drive its functional loads.
proc tail_load {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [clock_driver $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1} {
      return $load
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [head_net $chain]
  lappend tails [tail_load $chain]
}

# RESTITCH
set old_nets {}
foreach inst $order {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
foreach load $tails {
  if {[$load getNet] ne "NULL"} {
    lappend old_nets [[$load getNet] getName]
  }
  $load disconnect
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# The report gives each chain's length, ends and the lengths in um of the hops from its scan_in
# pin to its first flop and from its last flop to its scan_out pin; the order file lists every flop.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set report [open $::env(CTS_DIR)/scan_chains.rpt w]
set order_file [open $::env(CTS_DIR)/scan_order.txt w]
set total [llength $order]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set net [lindex $heads $chain]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $order_file "$chain [incr position] [$inst getName]"
  }
  [lindex $tails $chain] connect $net
  set hop_in [distance [pin_centre [$block findBTerm "scan_in\[$chain\]"]] [centre_of [lindex $members 0]]]
  set hop_out [distance [centre_of [lindex $members end]] [pin_centre [$block findBTerm "scan_out\[$chain\]"]]]
  puts $report [format "chain %2d %6d flops  first %s  last %s  hops %.0f %.0f um" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName] [um $hop_in] [um $hop_out]]
}
close $report
close $order_file

# Buffers and inverters left driving nothing once their SI loads moved are removed, back to a net
# with other loads.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  expr {1 + ($input ne "NULL" ? [remove_dead $input] : 0)}
}
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_dead $net]
  }
}
puts "scan order: $total flops in $chains chains by clock group, $removed dead buffers removed"
