source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] report_causes.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set out $::env(CTS_DIR)
load_stage $::env(PLACE_DIR)/$::env(DESIGN_NAME).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [um [$core dx]]

# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well ahead of their
# registers. Their clock pins come off the clock net here and join the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

# TRUNK GEOMETRY
# Trunk buffers and taps stand in the band that no macro covers at their x: above a south macro,
# below a north one, and at mid-height elsewhere.
proc band_centre {x} {
  global block core_bottom core_top macro_halo
  set low $core_bottom
  set high $core_top
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [um [$box xMin]] - $macro_halo || $x > [um [$box xMax]] + $macro_halo} {
      continue
    }
    if {[um [$box yMin]] - $core_bottom < $core_top - [um [$box yMax]]} {
      set low [expr {max($low, [um [$box yMax]] + $macro_halo)}]
    } else {
      set high [expr {min($high, [um [$box yMin]] - $macro_halo)}]
    }
  }
  expr {($low + $high) / 2}
}

# A buffer stands at x in the free band, or at x and y where the level gives its places.
proc add_clock_buffer {name x input {y ""}} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu [expr {$y eq "" ? [band_centre $x] : $y}]]
  $inst setPlacementStatus PLACED
  if {$y ne ""} {
    set ::given_place($name) [list $x $y]
  }
  return $output
}

# No trunk, branch or tap buffer may stand within a macro's halo or in the channel on its pin
# side, where the memory's signal wires run, nor more than 2 um from a place that the level gives.
# The stage stops if one does.
proc check_clock_places {when} {
  global block macro_halo macro_channel
  set halo [dbu $macro_halo]
  set channel [dbu $macro_channel]
  set faults {}
  foreach {name place} [array get ::given_place] {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set moved [expr {abs([um $placed_x] - $x) + abs([um $placed_y] - $y)}]
    if {$moved > 2.0} {
      lappend faults "$name at [format {%.3f %.3f} [um $placed_x] [um $placed_y]] um, [format %.1f $moved] um from its place"
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk|branch|tap)_} [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set box [$macro getBBox]
      set left [expr {[$box xMin] - $halo}]
      set right [expr {[$box xMax] + $halo}]
      # The pins face west in R0 and east in MY.
      if {[$macro getOrient] eq "MY"} {
        set right [expr {max($right, [$box xMax] + $channel)}]
      } else {
        set left [expr {min($left, [$box xMin] - $channel)}]
      }
      if {[$cell xMin] < $right && [$cell xMax] > $left
          && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
        lappend faults "[$inst getName] at [format {%.3f %.3f} [um [$cell xMin]] [um [$cell yMin]]] um within the halo or pin channel of [$macro getName]"
      }
    }
  }
  foreach fault $faults {
    puts "clock tree: $fault ($when)"
  }
  if {[llength $faults]} {
    error "clock tree: [llength $faults] trunk, branch or tap buffers within a macro's halo or pin channel or off their places ($when)"
  }
  puts "clock tree: no trunk, branch or tap buffer within a macro's halo or pin channel or off its place ($when)"
}

# TRUNK
# A buffered wire runs from the pin at mid-height to the centre of the strip, its first buffer at
# the pin, so that the port's driver sees one input and no wire, and its last at the centre, where
# it feeds a branch buffer in the middle of each half. Each branch buffer drives the four taps of its half
# on one wire, a tap in the middle of each eighth of the length. The branch wires reach 3/16 of the
# length either way; the taps' arrivals differ by their wire and are balanced with the rest below.
# A level whose core is not a strip gives every place instead: CTS_TRUNK_PLACES, x and y of each
# trunk buffer from the pin on, and CTS_TAPS, for each branch its x and y and the x and y of its
# taps, all in um from the die's origin. Every sink then joins its nearest tap.
set net $clock_net
set tap_places {}
if {[info exists ::env(CTS_TAPS)]} {
  set step 0
  foreach {x y} $::env(CTS_TRUNK_PLACES) {
    incr step
    set net [add_clock_buffer clock_trunk_$step $x $net $y]
  }
  set level_nets {}
  set branch_index 0
  foreach {x y taps} $::env(CTS_TAPS) {
    set branch [add_clock_buffer clock_branch_1_$branch_index $x $net $y]
    foreach {tap_x tap_y} $taps {
      lappend level_nets [add_clock_buffer clock_tap_[llength $level_nets] $tap_x $branch $tap_y]
      lappend tap_places $tap_x $tap_y
    }
    incr branch_index
  }
} else {
  set steps $::env(CTS_TRUNK_STAGES)
  for {set step 1} {$step <= $steps} {incr step} {
    set net [add_clock_buffer clock_trunk_$step [expr {$core_left + 0.5 * $core_width * ($step - 1) / ($steps - 1)}] $net]
  }
  set level_nets {}
  foreach half {0 1} {
    set branch [add_clock_buffer clock_branch_1_$half [expr {$core_left + (0.25 + 0.5 * $half) * $core_width}] $net]
    foreach quarter {0 1 2 3} {
      set tap [expr {4 * $half + $quarter}]
      lappend level_nets [add_clock_buffer clock_tap_$tap [expr {$core_left + (2 * $tap + 1) / 16.0 * $core_width}] $branch]
    }
  }
}
set tap_nets $level_nets
check_clock_places "as placed"

# SINKS TO TAPS
# Every register and clock gate on the pin's net moves to the tap of its eighth of the length, or
# to the nearest tap where the places are given.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[llength $tap_places]} {
    set index 0
    set distance 1e30
    set tap 0
    foreach {tap_x tap_y} $tap_places {
      set d [expr {abs([um $x] - $tap_x) + abs([um $y] - $tap_y)}]
      if {$d < $distance} {
        set index $tap
        set distance $d
      }
      incr tap
    }
  } else {
    set index [expr {min(7, max(0, int(([um $x] - $core_left) / ($core_width / 8))))}]
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $index]
}

# TREES BELOW THE TAPS
# Gated clocks get their trees first, then the taps' trees are built over the gates and registers.
# A gate behind another gate that clocks only a few registers (a register-file word) gets no tree
# but a single leaf buffer beside its registers. Those registers are the latest group otherwise,
# two gates and two trees deep, and they set the target to which every other register is delayed.
set gated_nets {}
set direct_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set parent [clock_driver [[$inst findITerm CLK] getNet]]
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$parent ne "" && [string match ICG* [[$parent getMaster] getName]] && $others == 0
      && $registers <= $::env(CTS_DIRECT_GATE_SINKS)} {
    lappend direct_gates $inst
  } else {
    lappend gated_nets [$net getName]
  }
}
puts "clock tree: [llength $direct_gates] gates with a single leaf buffer"
detailed_placement
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] {*}$tree_options

# The tree builder sizes every gate up as a tree driver. A word gate drives one buffer, so it
# keeps a small size, whose clock pin a delay buffer above it can drive in one step. Its leaf
# buffer stands at the centre of its registers and takes the leaf trims like any other.
set index 0
foreach inst $direct_gates {
  $inst swapMaster [[ord::get_db] findMaster $::env(CTS_WORD_GATE)]
  set net [[$inst findITerm GCLK] getNet]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_WORD_LEAF)] word_leaf_$index]
  set leaf_net [odb::dbNet_create $block word_leaf_${index}_clk]
  $leaf_net setSigType CLOCK
  set sx 0
  set sy 0
  set registers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $leaf_net
  }
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  incr index
}

# ONE FLAVOUR
# The tree builder may pick other flavours than the list's for the cells that drive sink clusters.
# Delay falls from the slow corner to the fast one by 0.56 for LVT buffers, 0.51 for RVT and 0.60
# to 0.62 for SLVT, so a tree that mixes them cannot be balanced at both corners at once. The early
# and late clock paths also part by 5.2% of an SLVT buffer's delay against 6.5% of an LVT one's,
# and that part of the skew below the point where two registers' clocks split cannot be balanced
# away. Every buffer below the taps is therefore made SLVT, as the trunk is, and the trims
# below are the only other flavours.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] && ![string match clock_* [$inst getName]] && [regexp {_ASAP7_75t_(L|R)$} $master]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]]
    }
  }
}

# MACROS ONTO THE REGISTER TREE
# Each memory's clock pin gets a buffer of its own, a twin of the nearest leaf buffer of the
# ungated tree and fed from the same net, so that the memory is clocked with the registers in
# its channel without loading their leaf. A leaf is ungated when the buffers above it lead back to
# a tap without passing a clock gate.
proc ungated {net} {
  while 1 {
    if {[string match clock_tap_* [$net getName]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [ungated $net]} {
    lappend leaves $inst
  }
}
set index 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_$index]
  set net [odb::dbNet_create $block macro_clock_${index}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_latency $out cts_built

# ARRIVAL BALANCE
# The tree builder balances each tree on its own, so registers one or two clock gates deep arrive
# up to 45 ps after their ungated neighbours, and the taps' trees differ as much. Every register
# and memory is brought up to the latest arrival by chains of delay buffers, each chain as high in
# the tree as all the sinks below it allow. A chain changes the load on the net above it, so the
# arrivals are measured again after each round and the chains corrected.

# Registers on a leaf beside clock gates move to a twin of the leaf buffer, fed from the same
# net, so that they can be delayed apart from the gates' trees.
foreach inst [$block getInsts] {
  set net [clock_output $inst]
  if {$net eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  set gates 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers $iterm
    } elseif {[string match ICG* $master] && ![$iterm isOutputSignal]} {
      incr gates
    }
  }
  if {$gates == 0 || [llength $registers] == 0} {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_registers]
  set twin_net [odb::dbNet_create $block [$inst getName]_registers_clk]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
}
detailed_placement

measure_arrivals {estimate_parasitics -placement}
set target 0.0
set delay_index 0
foreach pass {1 2} {
  for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set target [expr {max($target, [latest_undelayed])}]
    set added 0
    set removed 0
    balance_below $clock_net 0.0 0
    detailed_placement
    measure_arrivals {estimate_parasitics -placement}
    report_balance [format "pass %d round %d to %.1f ps, %d delay buffers added, %d removed" $pass $round $target $added $removed]
    if {$added + $removed == 0} {
      break
    }
  }
  foreach round {1 2 3} {
    set trimmed 0
    set masters [clock_buffer_masters]
    set before [arrival_spread]
    balance_below $clock_net 0.0 1
    measure_arrivals {}
    if {[arrival_spread] > $before} {
      restore_masters $masters
      measure_arrivals {}
      report_balance "pass $pass trim $round, $trimmed chains changed and taken back"
      break
    }
    report_balance "pass $pass trim $round, $trimmed chains changed"
  }
}

# LEAF TRIM
# The chains leave the leaves within about a step of each other at the slow corner. Each leaf buffer
# then takes the flavour that brings its sinks nearest the median arrivals at both corners.
foreach round {1 2 3} {
  set kept [leaf_trim $::env(CTS_LEAF_TRIM_THRESHOLD)]
  report_balance "leaf trim $round, $kept leaf buffers changed"
  if {$kept == 0} {
    break
  }
}
detailed_placement

# MEAN ARRIVAL
# Where the level gives a mean arrival at the registers for the slow corner (the arrival to which
# the top balances its tree and from which the port budgets count), delay buffers at the pin,
# ahead of the first trunk buffer, shift every sink alike. Each drives only the next buffer's input
# beside it.
proc register_mean {table} {
  upvar #0 $table arrivals
  set sum 0.0
  set count 0
  foreach pin [array names arrivals] {
    if {[string match SDF* [[[$pin getInst] getMaster] getName]]} {
      set sum [expr {$sum + $arrivals($pin)}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}
# Each round adds one delay buffer and keeps the flavour that brings the slow mean nearest the
# target, and the rounds stop at the first that does not come nearer. A tree that is already late
# is left as it is: the own figures check then fails the layout.
proc root_delay_add {index} {
  global block
  set trunk [$block findInst clock_trunk_1]
  set input [[$trunk findITerm A] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] clock_root_delay_$index]
  set delay_net [odb::dbNet_create $block clock_root_delay_${index}_clk]
  $delay_net setSigType CLOCK
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $delay_net
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $delay_net
  lassign [$trunk getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}

proc root_delay_remove {delay} {
  global block
  set trunk [$block findInst clock_trunk_1]
  set input [[$delay findITerm A] getNet]
  set delay_net [[$delay findITerm Y] getNet]
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect $input
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
}

if {[info exists ::env(CTS_MEAN_ARRIVAL)]} {
  set target $::env(CTS_MEAN_ARRIVAL)
  measure_arrivals {estimate_parasitics -placement}
  set miss [expr {abs($target - [register_mean arrival])}]
  puts [format "clock tree: mean arrival %.1f ps slow and %.1f ps fast, no root delay" \
    [register_mean arrival] [register_mean arrival_fast]]
  set root_delays 0
  while {[register_mean arrival] < $target} {
    set delay [root_delay_add $root_delays]
    detailed_placement
    set best ""
    set best_miss $miss
    foreach master [concat $::env(CTS_DELAY_BUFFER) [dict keys $::env(CTS_DELAY_TRIM)]] {
      $delay swapMaster [[ord::get_db] findMaster $master]
      measure_arrivals {estimate_parasitics -placement}
      puts [format "clock tree: mean arrival %.1f ps slow and %.1f ps fast with %d root delay buffers, the last %s" \
        [register_mean arrival] [register_mean arrival_fast] [expr {$root_delays + 1}] $master]
      if {abs($target - [register_mean arrival]) < $best_miss} {
        set best $master
        set best_miss [expr {abs($target - [register_mean arrival])}]
      }
    }
    if {$best eq ""} {
      root_delay_remove $delay
      detailed_placement
      measure_arrivals {estimate_parasitics -placement}
      break
    }
    $delay swapMaster [[ord::get_db] findMaster $best]
    measure_arrivals {estimate_parasitics -placement}
    set miss $best_miss
    incr root_delays
  }
  puts [format "clock tree: %d root delay buffers, mean arrival %.1f ps slow and %.1f ps fast" \
    $root_delays [register_mean arrival] [register_mean arrival_fast]]
}

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
report_clock_skew > $out/clock_skew.rpt
report_stage_timing $out cts_built
report_causes $out cts_built

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $out/clock_skew_repaired.rpt
report_stage_timing $out cts_repaired
report_clock_latency $out cts_repaired
report_stage_cells $out cts_repaired
check_clock_places "legalized"

save_stage $out $::env(DESIGN_NAME)
