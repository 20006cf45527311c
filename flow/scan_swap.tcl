# Every flop becomes its scan twin of the same drive, with SE on scan_en and SI left open for the
# stitch. The kit's scan flops have extra pins, so the database cannot swap masters in place: a
# new instance takes over the nets and then the name of the old one.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set left [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}
