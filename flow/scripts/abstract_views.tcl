# run once for each corner, in its own session: with both corners loaded the
# fast view takes the slow clock-to-output. Write_timing_model also counts
# the clock port's driving cell into every arc, so the placed SDC is read
# without set_driving_cell.
source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 941 "the abstract needs exactly one corner, got '$corner'"
}
set abstract_dir [file dirname $::env(RESULTS_DIR)]/abstract
file mkdir $abstract_dir

set source [open $::env(RESULTS_DIR)/3_place.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc [open $abstract_dir/sxt_tile_abstract.sdc w]
foreach line [split $text \n] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc $line
  }
}
close $sdc

load_design 3_place.odb ../abstract/sxt_tile_abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name sxt_tile_$corner -cell_name sxt_tile \
  $abstract_dir/sxt_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $abstract_dir/sxt_tile.lef
