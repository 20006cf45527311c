source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set out $::env(ECO_UW2_DIR)
load_stage $::env(ECO_UW2_BASE) 1
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage_timing $out released

# The synthesized insertion: insert_ports, insert_cells and insert_registers.
source $::env(ECO_UW2_INSERT)

proc find {kind name} {
  set found [[ord::get_db_block] find$kind $name]
  if {$found eq "NULL"} {
    error "eco_uw2: no [string tolower $kind] $name"
  }
  return $found
}

# A register of release 1.2 by its name before the inferred type, which synthesis appends, with
# the clones that repair made of it.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco_uw2: no register $name"
  }
  dict get $::registers $name
}

# Scan-enable and tie nets are dont_touch, which a moved pin must pass.
proc join_net {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_uw2: [$inst getName]/$pin is not connected"
  }
  return $net
}

# PORTS OF THE INSERTION
# Each port bit joins release 1.2 as one of:
#   net N          the named net, found by its function in release 1.2's netlist
#   tap N          the named net through a buffer of the edit's own, so that the net gains one load
#   qn R           register R's inverted output
#   d R            the net on register R's data pin
#   new R          the new register R: its data pin for an output, its inverted output for an input
#   to_d R         output that takes over register R's data pin, clones included
#   loads N        output that takes over every load of net N
#   to_loads R     output that takes over the loads of R's inverted output but the scan chain's
# The named nets are the tag compare (header bits 31:24 equal to 0xA5), the set's completion on the
# last beat (word taken and last word), the last word itself and the scheduler's accept of a start.
# The accept of a start already drives 17 loads, among them logic on the paths from s_axis_tvalid
# and s_axis_tuser[0]; the insertion's seven loads of it hang behind one buffer, since on the net
# itself they slowed its edges and, through them, those ports' setup arcs in the views.
set joins {
  tag_a5_old       {net u_config._0247_}
  tag_a5_new       {loads u_config._0247_}
  tag_n[0]         {qn u_input.port_data[24]}
  tag_n[1]         {qn u_input.port_data[25]}
  tag_n[2]         {qn u_input.port_data[26]}
  tag_n[3]         {qn u_input.port_data[27]}
  tag_n[4]         {qn u_input.port_data[28]}
  tag_n[5]         {qn u_input.port_data[29]}
  tag_n[6]         {qn u_input.port_data[30]}
  tag_n[7]         {qn u_input.port_data[31]}
  port_valid_n     {qn u_input.port_valid}
  port_user_n[0]   {qn u_input.port_user[0]}
  port_user_n[1]   {qn u_input.port_user[1]}
  set_done         {net u_config._0393_}
  last_word        {net u_config._0390_}
  active_set_n     {qn u_config.active_set}
  packet_uw_b_n    {new u_config.packet_uw_b}
  packet_uw_b_d    {new u_config.packet_uw_b}
  set_uw_b_n[0]    {new u_config.set_uw_b[0]}
  set_uw_b_n[1]    {new u_config.set_uw_b[1]}
  set_uw_b_d[0]    {new u_config.set_uw_b[0]}
  set_uw_b_d[1]    {new u_config.set_uw_b[1]}
  data31_old       {d u_config.g_cfg_stage[0].data_q[31]}
  data31_new       {to_d u_config.g_cfg_stage[0].data_q[31]}
  start_accept     {tap _441_}
  block_uw_b_n     {new u_input.block_uw_b}
  block_uw_b_d     {new u_input.block_uw_b}
  beat_count_n[0]  {qn u_input.beat_count[0]}
  beat_count_n[1]  {qn u_input.beat_count[1]}
  beat_count_n[2]  {qn u_input.beat_count[2]}
  beat_count_n[3]  {qn u_input.beat_count[3]}
  beat_count_n[4]  {qn u_input.beat_count[4]}
  sign_b_i_n       {new u_input.sign_b_i}
  sign_b_q_n       {new u_input.sign_b_q}
  sign_b_i_d       {new u_input.sign_b_i}
  sign_b_q_d       {new u_input.sign_b_q}
  sign_i_n_old     {qn u_input.sign_i}
  sign_q_n_old     {qn u_input.sign_q}
  sign_i_n_new     {to_loads u_input.sign_i}
  sign_q_n_new     {to_loads u_input.sign_q}
  write_index_n[0] {qn u_phase.u_cfg.write_index[0]}
  write_index_n[1] {qn u_phase.u_cfg.write_index[1]}
  write_index_n[2] {qn u_phase.u_cfg.write_index[2]}
  write_index_n[3] {qn u_phase.u_cfg.write_index[3]}
  write_data31_n   {qn u_phase.u_cfg.write_data[31]}
  bank_uw_b_n[0]   {new u_phase.u_cfg.g_bank[0].bank_uw_b}
  bank_uw_b_n[1]   {new u_phase.u_cfg.g_bank[1].bank_uw_b}
  bank_uw_b_d[0]   {new u_phase.u_cfg.g_bank[0].bank_uw_b}
  bank_uw_b_d[1]   {new u_phase.u_cfg.g_bank[1].bank_uw_b}
  frame_tag_set_n  {qn u_phase.u_slicer.frame_tag_set}
  sample_index_n[0] {qn u_phase.u_slicer.sample_index[0]}
  sample_index_n[1] {qn u_phase.u_slicer.sample_index[1]}
  sample_index_n[2] {qn u_phase.u_slicer.sample_index[2]}
  sample_index_n[3] {qn u_phase.u_slicer.sample_index[3]}
  sample_index_n[4] {qn u_phase.u_slicer.sample_index[4]}
  sample_index_n[5] {qn u_phase.u_slicer.sample_index[5]}
  sample_index_n[6] {qn u_phase.u_slicer.sample_index[6]}
  sample_index_n[7] {qn u_phase.u_slicer.sample_index[7]}
  ref_re_d_old[1]  {d u_phase.u_slicer.corr_ref_re[1]}
  ref_re_d_old[2]  {d u_phase.u_slicer.corr_ref_re[2]}
  ref_re_d_old[3]  {d u_phase.u_slicer.corr_ref_re[3]}
  ref_re_d_old[4]  {d u_phase.u_slicer.corr_ref_re[4]}
  ref_im_d_old[1]  {d u_phase.u_slicer.corr_ref_im[1]}
  ref_im_d_old[2]  {d u_phase.u_slicer.corr_ref_im[2]}
  ref_im_d_old[3]  {d u_phase.u_slicer.corr_ref_im[3]}
  ref_im_d_old[4]  {d u_phase.u_slicer.corr_ref_im[4]}
  ref_re_d_new[1]  {to_d u_phase.u_slicer.corr_ref_re[1]}
  ref_re_d_new[2]  {to_d u_phase.u_slicer.corr_ref_re[2]}
  ref_re_d_new[3]  {to_d u_phase.u_slicer.corr_ref_re[3]}
  ref_re_d_new[4]  {to_d u_phase.u_slicer.corr_ref_re[4]}
  ref_im_d_new[1]  {to_d u_phase.u_slicer.corr_ref_im[1]}
  ref_im_d_new[2]  {to_d u_phase.u_slicer.corr_ref_im[2]}
  ref_im_d_new[3]  {to_d u_phase.u_slicer.corr_ref_im[3]}
  ref_im_d_new[4]  {to_d u_phase.u_slicer.corr_ref_im[4]}
}
if {[lsort [dict keys $joins]] ne [lsort [dict keys $insert_ports]]} {
  error "eco_uw2: the joins and the insertion's ports differ"
}

# FREE ROOM
# Sites held by filler and decap beside each unit's anchor registers, before anything is placed.
proc fill_master {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc site_count {inst} {
  expr {[[$inst getMaster] getWidth] / [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}
}

set rooms {
  u_config  u_config.packet_open
  u_input   u_input.sign_i
  u_phase   u_phase.u_slicer.frame_tag_set
}
set room_radius [dbu 10]
set file [open $out/room.rpt w]
puts $file [format "%-9s %-40s %12s %12s" unit anchor "fill sites" "cell sites"]
foreach {unit anchor} $rooms {
  lassign [[lindex [register $anchor] 0] getLocation] x y
  set fill 0
  set cells 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) <= $room_radius && abs($iy - $y) <= $room_radius} {
      if {[fill_master $inst]} {
        incr fill [site_count $inst]
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        incr cells [site_count $inst]
      }
    }
  }
  puts $file [format "%-9s %-40s %12d %12d" $unit $anchor $fill $cells]
}
close $file

# EDITS
note_layout
set new_cells {}

# New registers are scan flops like every other, placed later beside their logic.
set flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set new_registers {}
foreach {name gate} $insert_registers {
  set inst [odb::dbInst_create $block $flop [string map {[ \\[ ] \\]} $name]]
  set qn [odb::dbNet_create $block "uw2_[regsub -all {[^A-Za-z0-9]+} [lindex [split $name \$] 0] _]_n"]
  [$inst findITerm QN] connect $qn
  dict set new_registers [lindex [split $name \$] 0] [list $inst $gate]
  lappend new_cells $inst
}

proc new_register {name} {
  if {![dict exists $::new_registers $name]} {
    error "eco_uw2: no new register $name"
  }
  lindex [dict get $::new_registers $name] 0
}

# Nets inside the insertion, then its cells.
set port_nets {}
set taps {}
set own_pins {}
foreach {port direction} $insert_ports {
  lassign [dict get $joins $port] kind name
  switch -- $kind {
    net { dict set port_nets $port [find Net $name] }
    tap {
      set net [odb::dbNet_create $block "uw2_[regsub -all {[^A-Za-z0-9]+} $port _]"]
      set unit [lindex [lsort [lmap {cell_name master pins} $insert_cells {
        expr {[string match "*port:$port*" $pins] ? [regsub {^uw2_(u_[a-z]+)_.*$} $cell_name {\1}] : [continue]}
      }]] 0]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] uw2_${unit}_tap_$port]
      join_net [$buffer findITerm A] [find Net $name]
      join_net [$buffer findITerm Y] $net
      lappend own_pins [$buffer findITerm A]
      lappend new_cells $buffer
      lappend taps $buffer
      dict set port_nets $port $net
    }
    qn { dict set port_nets $port [pin_net [lindex [register $name] 0] QN] }
    d { dict set port_nets $port [pin_net [lindex [register $name] 0] D] }
    new {
      if {$direction eq "input"} {
        dict set port_nets $port [pin_net [new_register $name] QN]
      } else {
        set net [odb::dbNet_create $block "uw2_[regsub -all {[^A-Za-z0-9]+} $name _]_d"]
        [[new_register $name] findITerm D] connect $net
        dict set port_nets $port $net
      }
    }
    to_d - loads - to_loads {
      dict set port_nets $port [odb::dbNet_create $block "uw2_[regsub -all {[^A-Za-z0-9]+} $port _]"]
    }
    default { error "eco_uw2: unknown join $kind" }
  }
}

set inner_nets {}
foreach {name master pins} $insert_cells {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco_uw2: cannot make $name of $master"
  }
  lappend new_cells $inst
  foreach {pin target} $pins {
    lassign [split $target :] kind net_name
    if {$kind eq "port"} {
      set net [dict get $port_nets $net_name]
    } else {
      if {![dict exists $inner_nets $net_name]} {
        dict set inner_nets $net_name [odb::dbNet_create $block $net_name]
      }
      set net [dict get $inner_nets $net_name]
    }
    set iterm [$inst findITerm $pin]
    join_net $iterm $net
    lappend own_pins $iterm
  }
}

# Loads move to the insertion's outputs last, so that its own inputs stay on the old nets.
set moved 0
foreach {port direction} $insert_ports {
  if {$direction ne "output"} {
    continue
  }
  lassign [dict get $joins $port] kind name
  set target [dict get $port_nets $port]
  switch -- $kind {
    to_d {
      foreach inst [register $name] {
        join_net [$inst findITerm D] $target
        incr moved
      }
    }
    loads - to_loads {
      set source [expr {$kind eq "loads" ? [find Net $name] : [pin_net [lindex [register $name] 0] QN]}]
      foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal] || $iterm in $own_pins} {
          continue
        }
        if {$kind eq "to_loads" && [[$iterm getMTerm] getName] eq "SI"} {
          continue
        }
        join_net $iterm $target
        incr moved
      }
    }
  }
}
puts "eco_uw2: [llength $new_cells] cells, [dict size $new_registers] of them registers, $moved pins moved"

# PLACEMENT
# Each new cell goes to the middle of the cells it joins, those of release 1.2 first, then those
# placed in an earlier round. Filler and decap are taken out around the targets only, the new cells
# are legalized with every other cell locked, and the fill that no new cell covers comes back.
proc centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $placed [$peer getName]]} {
        lassign [dict get $placed [$peer getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set placed {}
set new_names [lmap inst $new_cells {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && ![fill_master $inst]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
# A tap buffer goes last, to the middle of the loads that it drives, so that the net that it taps
# reaches out to the new logic once.
set waiting [lmap inst $new_cells {expr {$inst in $taps ? [continue] : $inst}}]
while {[llength $waiting]} {
  set round {}
  set left {}
  foreach inst $waiting {
    set target [centre $inst $placed]
    if {$target eq ""} {
      lappend left $inst
    } else {
      lappend round [list $inst $target]
    }
  }
  if {[llength $round] == 0} {
    error "eco_uw2: [llength $left] new cells join no placed cell"
  }
  foreach item $round {
    lassign $item inst target
    dict set placed [$inst getName] $target
    $inst setLocation {*}$target
  }
  set waiting $left
}
foreach inst $taps {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [dict get $placed [[$iterm getInst] getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set target [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                   [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  dict set placed [$inst getName] $target
  $inst setLocation {*}$target
}

# Group membership follows the unit, so that the unit's region takes its new cells.
foreach inst $new_cells {
  regexp {^(?:uw2_)?(u_[a-z]+)} [$inst getName] -> unit
  set anchor [lindex [register [lindex [dict get $rooms $unit] 0]] 0]
  set group [$anchor getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# Filler and decap around the targets are taken out, the cells are legalized with every other cell
# locked, and the fill that no new cell covers comes back. Fill of release 1.2 that stays out is
# noted with its master.
set removed {}
proc legalize_cells {cells} {
  set block [ord::get_db_block]
  set window_x [dbu 8]
  set window_y [dbu 1.62]
  set targets [lmap cell $cells {$cell getLocation}]
  set names [lmap cell $cells {$cell getName}]
  set taken_out {}
  foreach inst [$block getInsts] {
    if {![fill_master $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach target $targets {
      lassign $target cx cy
      if {abs($x - $cx) <= $window_x && abs($y - $cy) <= $window_y} {
        lappend taken_out [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $names && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set covered_count 0
  foreach item $taken_out {
    lassign $item name master x y orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    set fill_box [$inst getBBox]
    set covered 0
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$fill_box xMin] < [$cell_box xMax] && [$cell_box xMin] < [$fill_box xMax]
          && [$fill_box yMin] < [$cell_box yMax] && [$cell_box yMin] < [$fill_box yMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      odb::dbInst_destroy $inst
      incr covered_count
      if {![string match uw2_fill_* $name]} {
        lappend ::removed $item
      }
    }
  }
  puts "eco_uw2: [llength $cells] cells placed, [llength $taken_out] fill cells taken out, $covered_count of them under new cells"
}

legalize_cells $new_cells

# CLOCKS
# Each new register hangs on the leaf nearest to it of the clock that the resynthesized netlist
# gives it: the free-running clock or one gate's output. A leaf is a net driven by a clock buffer
# below that root and no other gate that clocks flip-flops, never the gate's output or the port
# itself, nor a net that only feeds clock gates. Leaves that clock
# a register next to a data port are passed over, since a new sink there would move the port's
# timing in the hand-off views.
set port_registers {}
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk scan_en} ? [continue] : $port}}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
puts "eco_uw2: [dict size $port_registers] registers next to data ports"

proc clock_leaves {root_net} {
  set leaves {}
  set front [list $root_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
          if {[dict exists $::port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
            set ports 1
          }
        }
      }
      if {$sinks > 0 && $net ne $root_net && ![info exists ports]} {
        lappend leaves $net
      }
      unset -nocomplain ports
    }
    set front $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco_uw2: [$net getName] has no driver"
}

set file [open $out/new_sinks.rpt w]
puts $file [format "%-44s %-36s %-34s %8s" register gate leaf "um away"]
dict for {name item} $new_registers {
  lassign $item inst gate
  set root [expr {$gate eq "clk" ? [find Net clk] : [pin_net [find Inst $gate] GCLK]}]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [clock_leaves $root] {
    lassign [driver_location $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_uw2: $gate has no leaf for $name"
  }
  join_net [$inst findITerm CLK] $best
  puts $file [format "%-44s %-36s %-34s %8.1f" [$inst getName] $gate [$best getName] [um $best_distance]]
}
close $file

# SCAN
# A new register follows the nearest chain flop on its own clock leaf, whose shift output it takes
# over, and shares its scan enable. On one leaf the shift path sees no skew.
set file [open $out/scan_inserts.txt w]
dict for {name item} $new_registers {
  lassign $item inst gate
  lassign [$inst getLocation] x y
  set leaf [pin_net $inst CLK]
  set best ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$other findITerm SI] eq "NULL"
        || $other eq $inst || [string match spare_* [$other getName]] || [$other getName] in $new_names} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_uw2: no chain flop on the leaf of $name"
  }
  set shift_out [pin_net $best QN]
  set next {}
  foreach iterm [$shift_out getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  set ports [$shift_out getBTerms]
  if {[llength $next] + [llength $ports] != 1} {
    error "eco_uw2: [$best getName] does not shift into one flop or port"
  }
  foreach iterm $next {
    join_net $iterm [pin_net $inst QN]
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect [pin_net $inst QN]
  }
  join_net [$inst findITerm SI] $shift_out
  join_net [$inst findITerm SE] [pin_net $best SE]
  puts $file "[string map {\\ {}} [$inst getName]] after [string map {\\ {}} [$best getName]]"
}
close $file

# ROUTING
# Only nets whose pins changed lose their wires. The router may move wires beside them.
# New nets keep to M2 and M3 below the long port and trunk wires, which they would otherwise run
# beside: the views' port timing must stay within 1 ps of release 1.2's. The two term selects, which
# reach 14 loads each across the input stage, go on M4 and M5, so that they cross start_next's net
# rather than run beside it. Nets of release 1.2 that lost their wires take any layer, as before.
proc route_edits {} {
  global_connect
  global_route -start_incremental
  set unwired [unwire_edits]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match uw2_* [$net getName]] && [$net getWire] eq "NULL"} {
      lappend held [get_nets [$net getName]]
    }
  }
  set_net_routing -layers M2-M3 $held
  set across {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match uw2_sign_*_n_new [$net getName]] && [$net getWire] eq "NULL"} {
      lappend across [get_nets [$net getName]]
    }
  }
  if {[llength $across]} {
    set_net_routing -layers M4-M5 $across
  }
  global_route -end_incremental -congestion_report_file $::out/congestion.rpt
  detailed_route -output_drc $::out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  puts "eco_uw2: $unwired nets routed again"
}

route_edits

# REPAIR
# Only paths through the new logic, or into the new registers, are repaired. A hold miss under the
# flow's margin at the fast corner, in either mode, gets a buffer ahead of its endpoint, and the
# buffers are placed and routed like the rest.
set repairs 0
set new_outputs {}
set new_inputs {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [string map {\\ {} [ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      lappend new_outputs $pin
    } elseif {[dict exists $new_registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]]
              && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend new_inputs $pin
    }
  }
}

proc new_path_ends {delay scene limit} {
  set ends {}
  foreach paths [list [find_timing_paths -through $::new_outputs -path_delay $delay -scenes $scene \
                         -group_path_count 10000 -endpoint_path_count 1 -slack_max $limit] \
                      [find_timing_paths -to $::new_inputs -path_delay $delay -scenes $scene \
                         -group_path_count 10000 -endpoint_path_count 1 -slack_max $limit]] {
    foreach end $paths {
      set pin [[$end vertex] pin]
      dict set ends [get_full_name $pin] [list $pin [ps [$end slack]]]
    }
  }
  return $ends
}

# Setup: the timer's repair may resize and buffer only what the ECO added, since every cell of
# release 1.2 is dont_touch meanwhile. Its buffers take the ECO's repair names.
proc changed_cells {} {
  global noted_master
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists noted_master($name)] || $noted_master($name) ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set setup_worst [ps [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_worst < $::env(ECO_SETUP_MARGIN)} {
  note_layout
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni [lmap cell $new_cells {$cell getName}] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set changed [changed_cells]
  foreach inst $changed {
    if {[$inst getName] ni [lmap cell $new_cells {$cell getName}]} {
      $inst rename uw2_repair_$repairs
      incr repairs
      lappend new_cells $inst
    }
  }
  puts "eco_uw2: setup [format %.1f $setup_worst] ps, [llength $changed] cells new or resized by its repair"
  legalize_cells $changed
  route_edits
}

set hold_margin $::env(ECO_HOLD_MARGIN)                ;# ps, the unit of the commands
set hold_buffer BUFx2_ASAP7_75t_R
for {set round 1} {$round <= 5} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set misses {}
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    dict for {name item} [new_path_ends min $scene $hold_margin] {
      if {![dict exists $misses $name] || [lindex $item 1] < [lindex [dict get $misses $name] 1]} {
        dict set misses $name $item
      }
    }
  }
  set_mode func
  if {[dict size $misses] == 0} {
    break
  }
  if {$round == 5} {
    error "eco_uw2: [dict size $misses] hold misses on new paths after four rounds of repair"
  }
  note_layout
  set buffers {}
  dict for {pin_name item} $misses {
    lassign $item pin slack
    set name uw2_repair_$repairs
    set load [get_full_name [get_cells -of_objects $pin]]
    set location {}
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq $load} {
        set location [lmap value [$inst getLocation] {um $value}]
      }
    }
    set buffer [find Inst [get_full_name [insert_buffer -load_pins $pin -buffer_cell $hold_buffer -buffer_name $name \
      -net_name uw2_repair_net_$repairs -location $location]]]
    lappend buffers $buffer
    lappend new_cells $buffer
    puts "eco_uw2: round $round, hold [format %.1f $slack] ps at $pin_name, $name ahead of it"
    incr repairs
  }
  legalize_cells $buffers
  route_edits
}

# A new cell that a later round resized or moved may leave the place of fill that an earlier round
# took out. Such fill comes back under its old name.
proc overlaps_cell {inst} {
  set box [$inst getBBox]
  foreach other $::new_cells {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set kept {}
set restored 0
foreach item $removed {
  lassign $item name master x y orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {[overlaps_cell $inst]} {
    odb::dbInst_destroy $inst
    lappend kept $item
  } else {
    incr restored
  }
}
set removed $kept
puts "eco_uw2: $restored fill cells put back where no new cell stands any more"

set file [open $out/removed_fill.txt w]
foreach item [lsort -index 0 $removed] {
  puts $file "[lindex $item 0] [lindex $item 1]"
}
close $file

filler_placement -prefix uw2_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "eco_uw2: $faults wiring faults"
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage_timing $out patched

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME).spef
save_stage $out $::env(DESIGN_NAME)

# The new cells and nets by name, for the pictures of the edit.
set file [open $out/new_cells.txt w]
puts $file [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $file
set file [open $out/new_nets.txt w]
puts $file [join [lsort [lmap net [$block getNets] {expr {[string match uw2_* [$net getName]] ? [$net getName] : [continue]}}]] \n]
close $file
