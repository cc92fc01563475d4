# placement guide: a fence around the instances under the given hierarchy
# prefixes. Guides steer global placement only and are dropped before
# detailed placement (place_unguide.tcl).
proc ::place_guide { name box prefixes } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach prefix $prefixes {
      if { [string first $prefix [$inst getName]] == 0 } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 981 [format "guide %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name $members {*}$box]
}
