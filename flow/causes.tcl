# CAUSES OF HOLD REPAIR, CLOCK INSERTION AND SCAN ORDER
# Reads a final database and writes, as tab-separated tables in CAUSES_DIR:
#   insertion.tsv  each register's clock arrival at both corners, split into trunk, tap tree, local
#                  tree, clock gates and delay chains, and the arrival before the chains
#   chains.tsv     each scan chain's flops in order with the clock split between neighbours
#   hold.tsv       each hold-repair cell with the endpoint that it serves, that endpoint's worst hold
#                  path before repair in each mode with and without derates, and where the launch
#                  and capture clocks split
# flow/causes_tables.py turns them into the tables of the record.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set out $::env(CAUSES_DIR)
load_stage $::env(CAUSES_DB) 1
set block [ord::get_db_block]

# CLOCK PATHS
# The cells from a clock pin up to the port, nearest first.
proc clock_path {iterm} {
  set cells {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $cells
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return $cells
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } else {
      return $cells
    }
  }
}

# A clock cell's part of the network. Below a clock gate every buffer is local tree.
proc clock_part {inst below_gate} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clock_(trunk|branch|tap)_} $name] && ![string match *_delay_* $name]} {
    return trunk
  } elseif {[string match *_delay_* $name]} {
    return delay
  } elseif {[string match ICG* $master]} {
    return gate
  } elseif {$below_gate} {
    return local
  }
  return tap_tree
}

proc tap_of {cells} {
  foreach cell $cells {
    if {[regexp {^clock_tap_(\d+)$} [$cell getName] -> tap]} {
      return $tap
    }
  }
  return -
}

# Where two clock paths part: same leaf, same gate, same tap or different taps, and how many cells
# each path has below the last cell that they share.
proc split_of {launch capture} {
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    return [list none 0 0]
  }
  set shared [lsearch -exact $capture [lindex $launch end]]
  set common ""
  set i [llength $launch]
  set j [llength $capture]
  while {$i > 0 && $j > 0 && [lindex $launch [expr {$i - 1}]] eq [lindex $capture [expr {$j - 1}]]} {
    set common [lindex $launch [expr {$i - 1}]]
    incr i -1
    incr j -1
  }
  if {$common eq ""} {
    return [list taps $i $j]
  }
  if {$i == 0 && $j == 0} {
    return [list leaf 0 0]
  }
  # the shared part is launch[i..end]; a gate in it means both are below one gate
  set shared_cells [lrange $launch $i end]
  foreach cell $shared_cells {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list gate $i $j]
    }
  }
  foreach cell $shared_cells {
    if {[string match clock_tap_* [$cell getName]]} {
      return [list tap $i $j]
    }
  }
  return [list taps $i $j]
}

# ARRIVALS
# Taken midway between early and late, which the derates move by equal shares. A database that is
# not routed yet is read with the placement estimates.
set routed [expr {![info exists ::env(CAUSES_ESTIMATE)] || !$::env(CAUSES_ESTIMATE)}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

proc arrival_at {pin scene} {
  global arrival_cache
  if {[info exists arrival_cache($scene,$pin)]} {
    return $arrival_cache($scene,$pin)
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "causes: no rising arrival at $pin in: $text"
  }
  set arrival_cache($scene,$pin) [expr {($early + $late) / 2}]
}

proc output_pin {inst} {
  set master [[$inst getMaster] getName]
  return "[$inst getName]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]"
}

# INSERTION
set file [open $out/insertion.tsv w]
puts $file [join {register corner total trunk tap_tree local gate delay before_chains tap gates stages} \t]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend registers $inst
  }
}
foreach inst $registers {
  set iterm [$inst findITerm CLK]
  set cells [clock_path $iterm]
  set path($inst) $cells
  set gates [llength [lsearch -all -glob [lmap cell $cells {[$cell getMaster] getName}] ICG*]]
  foreach scene {slow fast} {
    foreach part {trunk tap_tree local gate delay} {
      set sum($part) 0.0
    }
    set previous 0.0
    set below_gate 0
    set parts {}
    # from the port down
    foreach cell [lreverse $cells] {
      set part [clock_part $cell $below_gate]
      if {$part eq "gate"} {
        set below_gate 1
      }
      set time [arrival_at [output_pin $cell] $scene]
      set sum($part) [expr {$sum($part) + $time - $previous}]
      set previous $time
      lappend parts $part
    }
    set total [arrival_at "[$inst getName]/CLK" $scene]
    # the wire to the register counts with the cell that drives it
    set last [expr {[llength $parts] ? [lindex $parts end] : "trunk"}]
    set sum($last) [expr {$sum($last) + $total - $previous}]
    puts $file [join [list [$inst getName] $scene [format %.2f $total] {*}[lmap part {trunk tap_tree local gate delay} \
      {format %.2f $sum($part)}] [format %.2f [expr {$total - $sum(delay)}]] [tap_of $cells] $gates [llength $cells]] \t]
  }
}
close $file
puts "causes: insertion of [llength $registers] registers"

# SCAN CHAINS
# Each chain is followed from its scan_in port, through any buffers that repair put on the way,
# to the next SI pin, until it reaches its scan_out port. Repair may have made buffers of inverter pairs.
proc next_scan_pins {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName],$inverted]} {
      continue
    }
    dict set seen [$net getName],$inverted 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set file [open $out/chains.tsv w]
puts $file [join {chain position flop x_um y_um tap split launch_below capture_below hop_um} \t]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set pin [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set previous ""
  set position 0
  while 1 {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      error "causes: chain $chain after position $position has [llength $next] successors"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set box [[lindex [[$block findBTerm $object] getBPins] 0] getBBox]
      set nx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set ny [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      puts $file [join [list $chain [incr position] $object [format %.2f $nx] [format %.2f $ny] - port 0 0 \
        [format %.2f [expr {abs($nx - $x) + abs($ny - $y)}]]] \t]
      break
    }
    lassign [[$object findITerm SI] getAvgXY] - nx ny
    set nx [um $nx]
    set ny [um $ny]
    if {$previous eq ""} {
      set split [list port 0 0]
    } else {
      set split [split_of $path($previous) $path($object)]
    }
    puts $file [join [list $chain [incr position] [$object getName] [format %.2f $nx] [format %.2f $ny] \
      [tap_of $path($object)] {*}$split [format %.2f [expr {abs($nx - $x) + abs($ny - $y)}]]] \t]
    set previous $object
    set net [[$object findITerm QN] getNet]
    lassign [[$object findITerm QN] getAvgXY] - x y
    set x [um $x]
    set y [um $y]
  }
}
close $file
puts "causes: scan chains traced"

# HOLD ON EXTRACTED WIRES
# The flow's own hold slack at the fast corner of each mode, on the extracted wires as the ECO
# stage measures it, for every endpoint within 50 ps; sign-off's figures for the same endpoints
# give the difference that the flow's hold margin has to cover.
# The same on the placement estimates, with which the clock-tree stage repairs hold.
proc write_flow_hold {path} {
  set file [open $path w]
  puts $file [join {mode endpoint slack} \t]
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 50 -scenes $scene] {
      puts $file [join [list $mode [get_full_name [get_property $end endpoint]] [format %.3f [get_property $end slack]]] \t]
    }
  }
  set_mode func
  close $file
}
if {$routed} {
  write_flow_hold $out/flow_hold.tsv
  estimate_parasitics -placement
  write_flow_hold $out/flow_hold_estimate.tsv
}

# HOLD REPAIR
# The cells that hold repair added, and the pins that each of them feeds at the end of its chain.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
proc end_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^hold\d+$} [[$iterm getInst] getName]]} {
      lappend loads {*}[end_loads [$iterm getInst]]
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}
foreach inst $hold_cells {
  set serves([$inst getName]) [end_loads $inst]
}

# Repair is taken out: each hold cell's loads return to its input net. The wires are estimated
# from placement with the extraction rules' values for every net, since the changed nets have none.
foreach inst $hold_cells {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      # A load may be kept from repair, as the scan-enable buffers are; it is joined again all the same.
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "causes: [llength $hold_cells] hold cells taken out"

proc endpoints_of {pin} {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    return [get_ports $pin]
  }
  if {[regexp {^(SDF|DFF|fakeram|fakeregfile)} [get_property [get_cells -of_objects $object] ref_name]]} {
    return $object
  }
  return [get_fanout -from $object -endpoints_only -flat]
}

# The clock pin that times a data pin: a register's CLK, the register file's write or read clock.
proc clock_iterm {inst pin} {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} {
    return [$inst findITerm [expr {[string match w* $pin] ? "wclk" : "rclk"}]]
  } elseif {[string match fakeram* $master]} {
    return [$inst findITerm clk]
  }
  return [$inst findITerm CLK]
}

proc worst_hold {to scene} {
  set ends [find_timing_paths -to $to -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes $scene]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  list [get_property $end slack] [get_full_name $start] [get_full_name [get_property $end endpoint]]
}

set file [open $out/hold.tsv w]
puts $file [join {cell load endpoint pin startpoint func_derated shift_derated func_nominal shift_nominal split launch_below capture_below launch_tap capture_tap} \t]
# The constraints' derates stand in the first pass and are taken off for the second.
estimate_parasitics -placement
foreach {derates} {derated nominal} {
  if {$derates eq "nominal"} {
    foreach mode {func shift} {
      set_mode $mode
      unset_timing_derate
    }
  }
  foreach name [array names serves] {
    foreach load $serves($name) {
      set best {}
      foreach endpoint [endpoints_of $load] {
        set endpoint_name [get_full_name $endpoint]
        foreach {mode scene} {func fast shift shift_fast} {
          if {![info exists hold_path($derates,$mode,$endpoint_name)]} {
            set_mode $mode
            set hold_path($derates,$mode,$endpoint_name) [worst_hold $endpoint $scene]
            set found $hold_path($derates,$mode,$endpoint_name)
            set slack($derates,$mode,$endpoint_name) [expr {[llength $found] ? [lindex $found 0] : "-"}]
          }
          set found $hold_path($derates,$mode,$endpoint_name)
          if {[llength $found] && ([llength $best] == 0 || [lindex $found 0] < [lindex $best 0])} {
            set best $found
          }
        }
      }
      if {[llength $best]} {
        set worst($derates,$name,$load) $best
      }
    }
  }
  set_mode func
}
foreach name [lsort -dictionary [array names serves]] {
  foreach load $serves($name) {
    if {![info exists worst(derated,$name,$load)]} {
      puts $file [join [list $name $load - - - - - - - none 0 0 - -] \t]
      continue
    }
    lassign $worst(derated,$name,$load) - start endpoint
    set pin [lindex [split $endpoint /] end]
    set split {none 0 0}
    set taps {- -}
    set start_object [get_pins -quiet $start]
    set end_object [get_pins -quiet $endpoint]
    if {$start_object ne "" && $end_object ne ""} {
      set launch_inst [$block findInst [get_full_name [get_cells -of_objects $start_object]]]
      set capture_inst [$block findInst [get_full_name [get_cells -of_objects $end_object]]]
      set launch_clock [clock_iterm $launch_inst [get_property $start_object lib_pin_name]]
      set capture_clock [clock_iterm $capture_inst $pin]
      if {$launch_clock ne "NULL" && $capture_clock ne "NULL"} {
        set launch_path [clock_path $launch_clock]
        set capture_path [clock_path $capture_clock]
        set split [split_of $launch_path $capture_path]
        set taps [list [tap_of $launch_path] [tap_of $capture_path]]
      }
    }
    set values {}
    foreach key {derated,func derated,shift nominal,func nominal,shift} {
      lappend values [expr {[info exists slack($key,$endpoint)] && $slack($key,$endpoint) ne "-" ? [format %.2f $slack($key,$endpoint)] : "-"}]
    }
    puts $file [join [list $name $load $endpoint $pin $start {*}$values {*}$split {*}$taps] \t]
  }
}
close $file
puts "causes: hold cells classified"
