source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set out $::env(METAL_ECO_DIR)
load_stage $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb 1
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage_timing $out released

# Worst setup slack at the slow corner and hold slack at the fast one, in both modes, through
# each named net or into each named pin. Paths come one for each group, so the worst is taken.
proc report_slacks {file stage kind names} {
  foreach name $names {
    set row [list $stage $name]
    foreach mode {func shift} {
      set_mode $mode
      foreach {scene delay} [list [expr {$mode eq "func" ? "slow" : "shift_slow"}] max \
                                 [expr {$mode eq "func" ? "fast" : "shift_fast"}] min] {
        if {$kind eq "net"} {
          set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene -group_path_count 1]
        } else {
          set paths [find_timing_paths -to [get_pins $name] -path_delay $delay -scenes $scene -group_path_count 1]
        }
        set slacks [lmap path $paths {ps [$path slack]}]
        lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
      }
    }
    set_mode func
    puts $file [format "%-9s %-42s %10s %10s %10s %10s" {*}$row]
  }
}

# EDITS
# Every clock gate above registers that the reset clears is forced open while its unit's reset is
# asserted, so that one reset edge reaches them from any power-up state. The gate's enable goes
# through a spare OR gate, whose other input is the unit's reset turned active high by a spare
# inverter of the same group. The reset is taken from a net near the group that runs on M2 and
# M3 only, and the group's tie net also keeps to those layers, so that no wire above M3 changes.
# Group 19, beside the forward gate, is passed over because its tie net climbs to M4.
#   gate                                group  reset net  reset register
set edits {
  u_fwd_fft.u_control_gate.u_icg        18     net40      u_reset.unit_rst_n[3]$_DFF_P_
  u_inv_fft.u_control_gate.u_icg        26     net60      u_reset.unit_rst_n[6]$_DFF_P_
}

# The reset net must carry the register's value, which is its inverted output through buffers and
# an odd number of inverters.
proc reset_source {net} {
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "metal_eco: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[[$driver getMTerm] getName] eq "QN"} {
      return [list [string map {\\ {}} [$inst getName]] [expr {!$inverted}]]
    } else {
      error "metal_eco: [$net getName] is driven by $master"
    }
  }
}

# Spares and the nets that they leave are released from dont_touch only where they are used.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

proc find {kind name} {
  set found [[ord::get_db_block] find$kind $name]
  if {$found eq "NULL"} {
    error "metal_eco: no [string tolower $kind] $name"
  }
  return $found
}

set timed {}
foreach {gate group reset register} $edits {
  lappend timed [[[find Inst $gate] findITerm ENA] getNet] [find Net $reset]
}
set timed [lmap net $timed {$net getName}]
set enables [lmap {gate group reset register} $edits {format %s/ENA $gate}]
set paths [open $out/touched_paths.rpt w]
puts $paths [format "%-9s %-42s %10s %10s %10s %10s" layout "net or pin" "func setup" "func hold" "shift setup" "shift hold"]
report_slacks $paths released pin $enables
report_slacks $paths released net $timed

set touched {}
set count 0
global_route -start_incremental
foreach {gate group reset register} $edits {
  if {[reset_source [find Net $reset]] ne [list $register 0]} {
    error "metal_eco: $reset is not the value of $register"
  }
  set icg [find Inst $gate]
  set enable [[$icg findITerm ENA] getNet]
  set inverter [find Inst spare_${group}_INVx2]
  set or [find Inst spare_${group}_OR2x2]
  $inverter setDoNotTouch 0
  $or setDoNotTouch 0

  set reset_high [odb::dbNet_create $block eco_reset_high_$count]
  set gate_enable [odb::dbNet_create $block eco_gate_enable_$count]
  rewire $inverter A [find Net $reset]
  rewire $inverter Y $reset_high
  rewire $or A $enable
  rewire $or B $reset_high
  rewire $or Y $gate_enable
  rewire $icg ENA $gate_enable

  $inverter setDoNotTouch 1
  $or setDoNotTouch 1
  puts "metal_eco: $gate enable [$enable getName] through [$or getName], reset $reset through [$inverter getName]"
  incr count
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ROUTING
# Every touched net, the tie nets that lost pins among them, already keeps to M3 and below, and is
# held to M2 and M3 for its new wire. Every other wire is left as it is.
set touched [lsort -unique $touched]
set held {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}]
      if {$layer ni {M1 M2 M3}} {
        error "metal_eco: [$net getName] has wire on $layer"
      }
    }
  }
  lappend held [get_nets [$net getName]]
}
set_net_routing -layers M2-M3 $held
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
set faults [check_wiring]
if {$faults > 0} {
  error "metal_eco: $faults wiring faults"
}
puts "metal_eco: $count gates, [llength $touched] nets routed again"
set file [open $out/touched_nets.txt w]
puts $file [join [lmap net $touched {$net getName}] \n]
close $file

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage_timing $out patched
set signal_nets [lmap net $touched {expr {[string match spare_*_low [$net getName]] ? [continue] : [$net getName]}}]
report_slacks $paths patched pin $enables
report_slacks $paths patched net [lsort -unique [concat $timed $signal_nets]]
close $paths

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME).spef
save_stage $out $::env(DESIGN_NAME)

# SPARE CELLS
# A spare is in use once its output drives a net.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> group kind] && $kind ne "tie"} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    dict lappend groups $group [list $kind $used]
  }
}
set file [open $out/spares.rpt w]
puts $file [format "%-6s %-24s %s" group used free]
foreach group [lsort -integer [dict keys $groups]] {
  set cells [lsort -index 0 [dict get $groups $group]]
  set used [lmap cell $cells {expr {[lindex $cell 1] ? [lindex $cell 0] : [continue]}}]
  set free [lmap cell $cells {expr {[lindex $cell 1] ? [continue] : [lindex $cell 0]}}]
  puts $file [format "%-6d %-24s %s" $group [expr {[llength $used] ? [join $used ,] : "-"}] [join $free " "]]
}
close $file
