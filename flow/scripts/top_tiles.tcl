# tiles stand in the order of their instance names. Left free, the placer
# pulled the ingress and egress logic into the spine, away from the edge
# pins, so both ends are guided.

source $::env(FLOW_SCRIPTS)/guides.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sxt_tile" } {
    lappend tiles [list [$inst getName] $inst]
  }
}
if { [llength $tiles] != 8 } {
  utl::error FLW 951 "expected 8 sxt_tile instances, found [llength $tiles]"
}

set tile_width [expr {[[[lindex $tiles 0 1] getMaster] getWidth] / double($dbu)}]
set x [expr {$core_west + $::env(TOP_WEST_END)}]
set y [expr {$core_south + $::env(TOP_SPINE)}]
set index 0
foreach entry [lsort -dictionary -index 0 $tiles] {
  lassign $entry name inst
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tile %d  %-24s at (%.3f, %.3f)" $index $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set x [expr {$x + $tile_width + $::env(TILE_CHANNEL)}]
  incr index
}

# each tile's record chain stage in the upper half of the spine under it,
# next to the tile's pins
# The global placer keeps every cell outside a guide out of all guides, and
# with these guides over the whole spine the top's other cells (reset and
# drain registers, glue gates) and later their repair buffers could only go
# into the channels between the tiles. They stood up to 120 um above the
# spine, its nets ran up and down the channels, and global route overflowed
# in the channel between tiles 0 and 1 (run r27). The lower half of the spine
# is therefore left to them.
set index 0
foreach entry [lsort -dictionary -index 0 $tiles] {
  set box [[lindex $entry 1] getBBox]
  set tile_south [expr {[$box yMin] / double($dbu)}]
  ::place_guide spine_$index [list [expr {[$box xMin] / double($dbu)}] \
    [expr {($core_south + $tile_south) / 2}] [expr {[$box xMax] / double($dbu)}] $tile_south] \
    [list "g_tile\\\[$index\\\]."]
  incr index
}

# the broadcast's, the stall's and the egress ready level's mid-strip stages
# at the middle of the strip, which halves each run along it. Under their
# tiles, the stall registers of the east tiles missed the west collector by up
# to 378 ps. A stage is centred between the pins that it serves on its first
# and last tile, since the broadcast pins lie at the tiles' east edge: centred
# on the tiles, the stage missed tile 7 by 107 ps and met tile 0 (run r15).
# Each half of the strip has a configuration stage of its own at its centre.
# Placed freely, the east stage stood at x = 560 um and missed tile 7 by
# 168 ps (run r15). The configuration bus's middle stage shares the mid-strip
# guide, so the 660 um between the two half stages, which missed by 57.9 ps
# in one cycle (run r24), becomes hops of about 390 and 270 um.
# The stall relay shares the west stage's guide, which
# splits the 730 um from mid-strip to the west collector that missed by
# 202.6 ps in one cycle (run r22).
proc ::spine_guide { name tiles first last pin prefixes } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west [[[[lindex $tiles $first 1] findITerm $pin] getBBox] xMin]
  set east [[[[lindex $tiles $last 1] findITerm $pin] getBBox] xMax]
  set centre [expr {($west + $east) / 2.0 / $dbu}]
  set south [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
  set north [expr {[[[lindex $tiles 0 1] getBBox] yMin] / double($dbu)}]
  ::place_guide $name [list [expr {$centre - 40}] $south [expr {$centre + 40}] $north] $prefixes
}
set ordered [lsort -dictionary -index 0 $tiles]
::spine_guide spine_mid $ordered 0 7 bcast_valid \
  {u_bcast_valid/ u_bcast_symbol/ u_stall/spine_stall u_ack_mid/ u_pass_end_mid/ u_egress_ready_mid/ u_fabric_reset_mid/
   u_cfg_mid_valid/ u_cfg_mid_bus/ u_reset_mid/}
::spine_guide config_west $ordered 0 3 cfg_valid {u_cfg_west_valid/ u_cfg_west_bus/ u_stall/relay_stall}
::spine_guide config_east $ordered 4 7 cfg_valid {u_cfg_east_valid/ u_cfg_east_bus/}

# ingress and egress ends
# the egress ready level is synchronized into clk_core beside its source and
# enters the core reset control from a register of its own at the west end
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
::place_guide ingress [list $core_west $core_south [expr {$core_west + $::env(TOP_WEST_END)}] $core_north] \
  {u_ingress_port/ u_ingress_fifo/ u_ingress_reset/ u_core_reset/ u_egress_ready_west/ u_decode/ u_source/ u_stall/stall}
::place_guide egress [list [expr {$core_east - $::env(TOP_EAST_END)}] $core_south $core_east $core_north] \
  {u_egress_fifo/ u_pack/ u_egress_reset/ u_egress_ready_sync/}
