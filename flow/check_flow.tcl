source [file join [file dirname [info script]] setup.tcl]

set db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(PLACE_DIR)/$::env(DESIGN_NAME).odb"}]
set sdc $::env(CHECK_SDC)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_physical
read_corners
read_db $db
set block [ord::get_db_block]

# CONSTRAINTS
# Every name in the SDC must match an object, and every endpoint and port must be constrained.
tee -quiet -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "$sdc: $line"
  }
}
proc check_constrained {} {
  set ::constrained [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -loops -generated_clocks]
}
tee -quiet -variable setup_log check_constrained

# The spare flops' clocks are tied on purpose, so they are the only unclocked registers allowed.
proc unexpected {log} {
  set found {}
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins} $line]} {
      set section unclocked
    } elseif {[regexp {^Warning:} $line]} {
      set section other
      lappend found $line
    } elseif {[regexp {^\s+(\S+)} $line -> pin] && ($section ne "unclocked" || ![string match spare_* $pin])} {
      lappend found $line
    }
  }
  return $found
}
if {!$::constrained && [llength [unexpected $setup_log]]} {
  fail "$sdc: check_setup\n$setup_log"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned ([$inst getOrient])"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {[$other getId] > [$inst getId] && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not 9"
}

# MEMORY DERATE
# The memories have a typical view only, so every one of them must take the SDC's cell derate on its
# library cell, both early and late.
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
foreach sense {early late} {
  set derated_masters {}
  foreach {line pattern} [regexp -all -inline -line "^set_timing_derate -$sense \\S+ -cell_delay \\\[get_lib_cells (\\S+)\\\]" $sdc_text] {
    foreach cell [get_lib_cells -quiet $pattern] {
      lappend derated_masters [get_name $cell]
    }
  }
  set derated {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $derated_masters} {
      lappend derated [$inst getName]
    } else {
      fail "$sdc: memory [$inst getName] ([[$inst getMaster] getName]) takes no $sense cell derate"
    }
  }
  puts "memories with the $sense cell derate: [llength $derated] of [llength $macros]"
  foreach name [lsort $derated] {
    puts "  $name"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  error "flow check: $failures failures on $db with $sdc"
}
puts "flow check: passed on $db with $sdc"
