# views of a placed level, for a placement of the level above it in CI. The
# outline and pins are those of the final views, since the floorplan and its
# pin script fix them. The timing model rests on the placement's wire
# estimates and ideal clocks. One corner per session, as in
# abstract_views.tcl.
source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 903 "the placed views need exactly one corner, got '$corner'"
}
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# placed SDC without set_driving_cell, which the timing model would count
# into every arc
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set views_sdc views_$corner.sdc
set sdc [open $::env(RESULTS_DIR)/$views_sdc w]
foreach line [split $text \n] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $sdc $line
  }
}
close $sdc

load_design 3_place.odb $views_sdc
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
set view_name $views_dir/${name}_$corner.lib
write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $view_name

# input transition limit of the final views
set transition $::env(ABSTRACT_INPUT_TRANSITION)
set view [open $view_name]
set text [read $view]
close $view
set limited [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $transition;"]
if { $limited eq $text } {
  utl::error FLW 904 "no input pins in $view_name"
}
set view [open $view_name w]
puts -nonewline $view $limited
close $view

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef
}
