set block [ord::get_db_block]
set core [$block getCoreArea]

foreach {name units left right bottom top} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {[$core xMin] + round($left * [$core dx])}] [expr {[$core yMin] + round($bottom * [$core dy])}] \
    [expr {[$core xMin] + round($right * [$core dx])}] [expr {[$core yMin] + round($top * [$core dy])}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    set free 0
    foreach pattern $region_free_cells {
      if {[string match $pattern [$inst getName]]} {
        set free 1
      }
    }
    if {$unit in $units && !$free && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name: $members cells of $units"
}
