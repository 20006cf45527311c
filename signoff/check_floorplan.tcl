source [file join [file dirname [info script]] .. flow setup.tcl]

set db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(PLACE_DIR)/$::env(DESIGN_NAME).odb"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}

# TARGETS
# The floorplan and scan targets of the specification, independent of the flow's settings.
set target_utilization 0.54
# The 1.25 GHz grade takes release 1.2's core, so its starting utilization is a result, bounded
# from above so that placement stays routable (see the grade's plan).
set target_core {330.048 66.420}
set target_utilization_max 0.57
set target_aspect 5.0
set target_halo 2.0
set target_channel 5.0
set target_band 18.0
set target_chains 16
set target_top_layer M7
# Each macro lies within its span of the width, or has its centre there where it stands at about one place.
set target_macros {
  FWD_DLY fakeregfile_128x64 *u_fwd_fft*u_dly128*  south west centre 0.05 0.11
  SPEC0   fakeram7_256x32    *u_store*u_spec0*     south east span   0.34 0.58
  SPEC1   fakeram7_256x32    *u_store*u_spec1*     south west span   0.34 0.58
  SPEC2   fakeram7_256x32    *u_store*u_spec2*     south east span   0.34 0.58
  WGT0    fakeram7_256x32    *u_store*u_wgt0*      south west span   0.34 0.58
  WGT1    fakeram7_256x32    *u_store*u_wgt1*      south east span   0.34 0.58
  INV_DLY fakeregfile_128x64 *u_inv_fft*u_dly128*  north west centre 0.61 0.67
  OUT0    fakeram7_256x32    *u_output*u_out0*     north east span   0.88 1.00
  OUT1    fakeram7_256x32    *u_output*u_out1*     north west span   0.88 1.00
}
# The 2:1 derivative fills the compact top's slot, so its die is fixed and its macros take their own
# places. Its starting utilization is a result, within a point of the strip's.
set derivative [expr {$::env(LEVEL) eq "fde_slice_2to1"}]
if {$derivative} {
  set target_die {216.000 108.000}
  set target_core {211.680 103.680}
  set target_die_aspect 2.0                    ;# width over height
  set target_utilization_tolerance 0.01
  set target_macros {
    FWD_DLY fakeregfile_128x64 *u_fwd_fft*u_dly128*  south west centre 0.05 0.11
    SPEC0   fakeram7_256x32    *u_store*u_spec0*     south east span   0.28 0.65
    SPEC1   fakeram7_256x32    *u_store*u_spec1*     south west span   0.28 0.65
    SPEC2   fakeram7_256x32    *u_store*u_spec2*     south east span   0.28 0.65
    WGT0    fakeram7_256x32    *u_store*u_wgt0*      south west span   0.28 0.65
    WGT1    fakeram7_256x32    *u_store*u_wgt1*      south east span   0.28 0.65
    INV_DLY fakeregfile_128x64 *u_inv_fft*u_dly128*  north west centre 0.67 0.73
    OUT0    fakeram7_256x32    *u_output*u_out0*     north east span   0.86 1.00
    OUT1    fakeram7_256x32    *u_output*u_out1*     north west span   0.86 1.00
  }
}

# The parity derivative drops into the strip's slot: the strip's die and core, and the strip's macro
# places, lower-left corners in um, but for the 34-bit weight tables, of which only WGT1 moves, by
# WGT0's extra 0.57 um. Its starting utilization is a result, within a point of the strip's.
set parity [expr {$::env(LEVEL) eq "fde_slice_par"}]
if {$parity} {
  set target_die {334.368 70.740}
  set target_utilization_tolerance 0.01
  set target_macros [string map {"WGT0    fakeram7_256x32" "WGT0    fakeram7_256x34" "WGT1    fakeram7_256x32"
    "WGT1    fakeram7_256x34"} $target_macros]
  set target_places {
    FWD_DLY  24.354  2.160
    SPEC0   119.070  2.160
    SPEC1   137.430  2.160
    SPEC2   149.790  2.160
    WGT0    168.150  2.160
    WGT1    181.080  2.160
    INV_DLY 209.196 34.944
    OUT0    305.478 26.544
    OUT1    323.838 26.544
  }
}

read_physical
read_db $db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# SETTINGS
set grade [expr {$::env(LEVEL) eq "fde_slice_1g25"}]
if {$grade || $derivative || $parity} {
  if {![info exists ::env(CORE_SIZE)] || $::env(CORE_SIZE) ne $target_core} {
    fail "flow core [expr {[info exists ::env(CORE_SIZE)] ? $::env(CORE_SIZE) : "from utilization"}], target $target_core"
  }
} elseif {$::env(CORE_UTILIZATION) != $target_utilization} {
  fail "flow utilization $::env(CORE_UTILIZATION), target $target_utilization"
}
if {$::env(MAX_ROUTING_LAYER) ne $target_top_layer} {
  fail "flow top routing layer $::env(MAX_ROUTING_LAYER), target $target_top_layer"
}
if {$macro_halo < $target_halo || $macro_channel < $target_channel} {
  fail "flow macro halo $macro_halo and channel $macro_channel, targets $target_halo and $target_channel"
}
if {$::env(SCAN_CHAINS) != $target_chains} {
  fail "flow scan chains $::env(SCAN_CHAINS), target $target_chains"
}

# OUTLINE
set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$property eq "NULL"} {
  fail "the database records no starting utilization"
} elseif {$grade} {
  if {[$property getValue] > $target_utilization_max} {
    fail "starting utilization [format %.4f [$property getValue]], at most $target_utilization_max"
  }
  lassign $target_core width height
  if {![near $core_width $width 0.001] || ![near $core_height $height 0.001]} {
    fail "core [format "%.3f x %.3f" $core_width $core_height] um, target $width x $height um"
  }
} elseif {$derivative || $parity} {
  if {![near [$property getValue] $target_utilization $target_utilization_tolerance]} {
    fail "starting utilization [format %.4f [$property getValue]], target $target_utilization within $target_utilization_tolerance"
  }
} elseif {![near [$property getValue] $target_utilization 0.005]} {
  fail "starting utilization [format %.4f [$property getValue]], target $target_utilization"
}
if {$derivative || $parity} {
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  lassign $target_die width height
  if {![near $die_width $width 0.001] || ![near $die_height $height 0.001]} {
    fail "die [format "%.3f x %.3f" $die_width $die_height] um, target $width x $height um"
  }
  lassign $target_core width height
  if {![near $core_width $width 0.001] || ![near $core_height $height 0.001]} {
    fail "core [format "%.3f x %.3f" $core_width $core_height] um, target $width x $height um"
  }
  if {$derivative && ![near [expr {$die_width / $die_height}] $target_die_aspect 0.001]} {
    fail "die aspect [format %.3f [expr {$die_width / $die_height}]], target $target_die_aspect"
  }
}
if {!$derivative && ![near [expr {$core_width / $core_height}] $target_aspect [expr {0.02 * $target_aspect}]]} {
  fail "core aspect [format %.3f [expr {$core_width / $core_height}]], target $target_aspect"
}

# MACROS
foreach {name master pattern edge pins rule from to} $target_macros {
  set insts [find_insts $master $pattern]
  if {[llength $insts] != 1} {
    fail "macro $name: [llength $insts] instances of $master match $pattern"
    continue
  }
  set inst [lindex $insts 0]
  set box [$inst getBBox]
  set macro($name) $inst
  set macro_side($name) $pins
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  set orientation [expr {$pins eq "west" ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], its pins must face $pins ($orientation)"
  }
  # Flush means within one M4 pitch, which keeps the macro pins on their tracks.
  if {$edge eq "south" && ![near $bottom $core_bottom 0.048]} {
    fail "macro $name is not flush with the south core edge"
  }
  if {$edge eq "north" && ![near $top $core_top 0.048]} {
    fail "macro $name is not flush with the north core edge"
  }
  set low [expr {($left - $core_left) / $core_width}]
  set high [expr {($right - $core_left) / $core_width}]
  set centre [expr {($low + $high) / 2}]
  if {$rule eq "span" && ($low < $from - 0.0001 || $high > $to + 0.0001)} {
    fail "macro $name spans [format %.3f-%.3f $low $high] of the width, target $from-$to"
  }
  if {$rule eq "centre" && ($centre < $from || $centre > $to)} {
    fail "macro $name is centred at [format %.3f $centre] of the width, target $from-$to"
  }
  if {[info exists target_places]} {
    foreach {place_name x y} $target_places {
      if {$place_name eq $name && (![near $left $x 0.001] || ![near $bottom $y 0.001])} {
        fail "macro $name at ([format "%.3f %.3f" $left $bottom]) um, target ($x $y) um"
      }
    }
  }
  set band [expr {$edge eq "south" ? $core_top - $top : $bottom - $core_bottom}]
  if {$band < $target_band} {
    fail "macro $name leaves a band of [format %.1f $band] um, target $target_band"
  }
}

# KEEP-OUTS
# No cell within a halo of a macro's edges, and no other macro in the channel on its pin side.
foreach {name master pattern edge pins rule from to} $target_macros {
  if {![info exists macro($name)]} {
    continue
  }
  set box [$macro($name) getBBox]
  set halo [dbu $target_halo]
  set keep_left [expr {[$box xMin] - $halo}]
  set keep_right [expr {[$box xMax] + $halo}]
  set keep_bottom [expr {[$box yMin] - $halo}]
  set keep_top [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $keep_right && [$cell xMax] > $keep_left && [$cell yMin] < $keep_top && [$cell yMax] > $keep_bottom} {
      fail "cell [$inst getName] lies within the halo of $name"
    }
  }
  set channel [dbu $target_channel]
  foreach {other_name other} [array get macro] {
    if {$other_name eq $name} {
      continue
    }
    set far [$other getBBox]
    if {[$far yMin] >= [$box yMax] || [$far yMax] <= [$box yMin]} {
      continue
    }
    if {$pins eq "west" && [$far xMax] <= [$box xMin] && [$far xMax] > [$box xMin] - $channel} {
      fail "macro $other_name lies in the pin channel of $name"
    }
    if {$pins eq "east" && [$far xMin] >= [$box xMax] && [$far xMin] < [$box xMax] + $channel} {
      fail "macro $other_name lies in the pin channel of $name"
    }
  }
}

# MACRO SPACING
# Macros in one row stand two halos apart, with a channel in place of the halo on each pin edge that
# faces the other macro. Macros on opposite edges that overlap in x leave the band between them.
set names [lsort [array names macro]]
foreach first_name $names {
  foreach second_name $names {
    if {$first_name eq $second_name} {
      continue
    }
    set first [$macro($first_name) getBBox]
    set second [$macro($second_name) getBBox]
    if {[$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      if {[$first xMin] > [$second xMin] || ([$first xMin] == [$second xMin] && [string compare $first_name $second_name] > 0)} {
        continue
      }
      set need [expr {($macro_side($first_name) eq "east" ? $target_channel : $target_halo) \
        + ($macro_side($second_name) eq "west" ? $target_channel : $target_halo)}]
      set gap [um [expr {[$second xMin] - [$first xMax]}]]
      if {$gap < $need - 0.001} {
        fail "macros $first_name and $second_name stand [format %.3f $gap] um apart, target $need um"
      }
    } elseif {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMax] <= [$second yMin]} {
      set gap [um [expr {[$second yMin] - [$first yMax]}]]
      if {$gap < $target_band} {
        fail "macros $first_name and $second_name leave [format %.1f $gap] um between them, target $target_band um"
      }
    }
  }
}

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {box} {
  lassign $box x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {[near $y1 [um [$die yMax]]]} { return north }
  if {[near $y0 [um [$die yMin]]]} { return south }
  if {[near $x0 [um [$die xMin]]]} { return west }
  if {[near $x1 [um [$die xMax]]]} { return east }
  return inside
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc check_pin_row {names edge from to} {
  global core_left core_width
  set previous -1e9
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} {
      fail "pin $name is missing or not placed"
      continue
    }
    if {[pin_edge $box] ne $edge} {
      fail "pin $name is on the [pin_edge $box] edge, target $edge"
    }
    set along [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set share [expr {($along - $core_left) / $core_width}]
    if {$share < $from || $share > $to} {
      fail "pin $name at [format %.3f $share] of the width, target $from-$to"
    }
    if {$along <= $previous} {
      fail "pin $name is out of order"
    }
    set previous $along
  }
}

check_pin_row [concat [bits s_axis_tdata 32] s_axis_tvalid [bits s_axis_tuser 2]] north 0.0 [expr {1.0 / 3}]
check_pin_row [concat [bits m_axis_tdata 32] m_axis_tvalid m_axis_tuser m_axis_tlast m_status_drop m_status_reject \
  [expr {$parity ? "m_status_parity" : ""}]] south [expr {2.0 / 3}] 1.0
foreach name [concat clk rst_n scan_en [bits scan_in 16] [bits scan_out 16]] {
  set box [pin_box $name]
  if {$box eq "" || [pin_edge $box] ne "west"} {
    fail "pin $name is not on the west edge"
  }
}
foreach name {clk rst_n} {
  set box [pin_box $name]
  if {$box ne ""} {
    set height [expr {([lindex $box 1] + [lindex $box 3]) / 2 - $core_bottom}]
    if {abs($height / $core_height - 0.5) > 0.1} {
      fail "pin $name at [format %.2f [expr {$height / $core_height}]] of the height, target mid-height"
    }
  }
}

# SCAN CHAINS
# A chain is followed from its input pin through SI and QN, across buffers and inverters that
# repair may have put on the way, to its output pin.
proc next_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[$current getId] in $seen} {
      continue
    }
    lappend seen [$current getId]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# Spare flops are on no chain by design.
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match SDFH* $cell]} {
    lappend scan_flops [$inst getId]
  } elseif {[string match DFF* $cell]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

set lengths {}
set chained {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain splits or ends after $length flops at [$net getName]: [lmap load $loads {expr {[string match scan_out* $load] ? $load : [$load getName]}}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      if {$load ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $load"
      }
      break
    }
    if {[$load getId] in $chained} {
      fail "chain $chain loops at [$load getName]"
      break
    }
    lappend chained [$load getId]
    incr length
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$load getName]"
      break
    }
  }
  lappend lengths $length
}
if {[llength $chained] != [llength $scan_flops]} {
  fail "[llength $chained] of [llength $scan_flops] scan flops are on a chain"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chain lengths run from $shortest to $longest"
  }
  puts "scan chains: [llength $lengths] of $shortest to $longest flops"
}

# LAYERS
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $target_top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName], above $target_top_layer"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $target_top_layer} {
        fail "$name pin on [[$box getTechLayer] getName], target $target_top_layer"
        break
      }
    }
  }
}

if {$failures} {
  error "floorplan check: $failures failures on $db"
}
puts "floorplan check: passed on $db"
