read_db $::env(LAYOUT_ODB)

# cells, macros and pins; the nets would hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# the whole die, or the window given in microns
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
if { [info exists ::env(LAYOUT_AREA)] && $::env(LAYOUT_AREA) != "" } {
  set area $::env(LAYOUT_AREA)
} else {
  set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
}
lassign $area x0 y0 x1 y1
save_image -area $area -resolution [expr {double($x1 - $x0) / $::env(LAYOUT_PIXELS)}] $::env(LAYOUT_PNG)
