# Chains are stitched by location. The scan flops are split by height into twice as many bands as
# chains, each holding the same number of flops; chain c runs east through band 2c and back west
# through band 2c+1, so that it starts and ends at its pins on the west edge. QN feeds the next SI,
# so every stage inverts.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set bands [expr {2 * $chains}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $bands} {
  error "scan stitch: $count scan flops for $chains chains"
}

proc band {flops count bands index} {
  lrange $flops [expr {$index * $count / $bands}] [expr {($index + 1) * $count / $bands - 1}]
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

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Cells left driving nothing once a scan output is taken off its tie are removed, back to the tie.
proc remove_dead_drivers {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

set report [open $::env(PLACE_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set east [lsort -integer -index 1 [band $flops $count $bands [expr {2 * $chain}]]]
  set west [lsort -integer -decreasing -index 1 [band $flops $count $bands [expr {2 * $chain + 1}]]]
  set order [lmap flop [concat $east $west] {lindex $flop 0}]

  set net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL"} {
    remove_dead_drivers $tie
  }
  puts $report [format "chain %2d %6d flops  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
