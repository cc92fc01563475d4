add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5 and M6 straps feed the cells of the spine, the ends and
# the channels, and stop at the tiles. M7 crosses the tiles north to south
# and picks up their M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# The deck allows M7 up to 0.64 um wide, and 0.544 um is the widest strap in
# the layer's width table. Each 5.4 um pitch therefore carries two straps of
# each rail, as two VSS VDD pairs half a pitch apart. The drop analysis feeds
# each tile at the middle of its M6 pins, so the pairs are spread to keep
# every point of a pin within about 1 um of a strap of its rail.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 1.8
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 4.5

# bump straps
# VDD pads of 16 um sit on a 50 um grid centred at 25 um from the die's
# corner, and VSS pads on the same grid offset by 25 um in both axes. The
# deck allows M8 and M9 straps up to 2 um wide with 1 um between them. Under
# every pad column M9 runs seven 2 um straps of the pad's rail at a 3 um
# pitch, so that the feed points 6 um either side of the pad centre lie on a
# strap. M8 alternates VSS and VDD straps at the deck's limits, 2 um wide and
# 1 um apart, so that every pad has two or three M8 straps of its own rail
# under it, and the last strap ends inside the core. pdngen centres the
# first strap of a set at the core's corner plus its offset.
set core [[ord::get_db_block] getCoreArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]

# One stripe set holds each column's seven straps, and one both rails of M8.
# As separate sets, pdngen cuts away every strap closer than about 2 um to a
# strap of another set.
add_pdn_stripe -grid top -layer M9 -nets [lrepeat 7 VDD] -width 2.0 -spacing 1.0 -pitch 50.0 \
  -offset [expr {25.0 - 9.0 - $core_x}]
add_pdn_stripe -grid top -layer M9 -nets [lrepeat 7 VSS] -width 2.0 -spacing 1.0 -pitch 50.0 \
  -offset [expr {50.0 - 9.0 - $core_x}]
add_pdn_stripe -grid top -layer M8 -nets {VSS VDD} -width 2.0 -spacing 1.0 -pitch 6.0 \
  -offset [expr {3.0 - $core_y}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile pins on M6 under the M7 straps
# No halo below the tiles, so that the spine's straps reach the rail of its
# top row, which otherwise had no via to M5 under any tile.
define_pdn_grid -name tiles -macro -cells sxt_tile -voltage_domains CORE \
  -halo {1.0 0 1.0 0.54}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08
