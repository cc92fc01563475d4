source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
sta::redirect_file_begin $report

# worst and total negative slack by clock and corner, then over all paths.
# the clock groups leave out the set_max_delay bounds of the crossings and
# the resets, which only the whole count holds.
set groups [lmap clock [all_clocks] { get_name $clock }]
foreach scene {slow fast} {
  foreach group [concat $groups all] {
    set filter [expr {$group == "all" ? {} : [list -path_group $group]}]
    foreach kind {max min} {
      # path objects live only until the next search
      set total 0.0
      set failing 0
      foreach path [find_timing_paths {*}$filter -path_delay $kind -scenes $scene \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      set worst [find_timing_paths {*}$filter -path_delay $kind -scenes $scene \
        -group_path_count 1]
      if { [llength $worst] == 0 } {
        continue
      }
      puts [format "%-5s %-13s %-4s worst %8.1f ps  total %10.1f ps  failing endpoints %d" \
        $scene $group $kind [get_property [lindex $worst 0] slack] $total $failing]
    }
  }
}

# worst setup paths at the slow corner, five per clock and five overall
foreach group [concat $groups all] {
  set filter [expr {$group == "all" ? {} : [list -path_group $group]}]
  report_checks -path_delay max -scenes slow {*}$filter \
    -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_design_area
sta::redirect_file_end
puts [exec cat $report]
