# Scan enable reaches every scan flop and clock gate. Its loads are split by recursive bisection
# into groups of at most SCAN_ENABLE_FANOUT, each driven by a buffer at its centre, and the buffers
# are grouped the same way, level by level, until the port drives a single group. The tree is kept
# from repair, which would otherwise rebuild it as a chain some twenty buffers deep.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
}

set tree {}
set level 0
while {[llength $loads] > $::env(SCAN_ENABLE_FANOUT)} {
  incr level
  set next {}
  set index 0
  foreach group [split_loads $loads $::env(SCAN_ENABLE_FANOUT)] {
    set name scan_enable_${level}_[incr index]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
  }
  puts "scan enable: level $level, [llength $next] buffers"
  set loads $next
}
global_connect

foreach object $tree {
  $object setDoNotTouch 1
}
