# a broken copy of a placed or final top: the east tile moved east, which
# leaves a 13.5 um channel west of it
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sxt_tile" } {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set west [lindex $tiles end-1 1]
set east [lindex $tiles end 1]
set shift [expr {[[$west getBBox] xMax] + round(13.5 * [$block getDbUnitsPerMicron]) - [[$east getBBox] xMin]}]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + $shift}] $y
write_db $::env(BAD_ODB)
